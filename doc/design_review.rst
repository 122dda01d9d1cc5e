Design review
=============

The plan was reviewed against the requirements and the specification's
limits before any design work, by working concrete cases through it:
ordinary operation, limits, errors and mode changes, and the budgets. The
table keeps each fault that was shown with a failing case, the fix now in the
plan and the test or run that covers it. A bench run is named as
``+test=NAME`` (Sunbird-CEQ testbench), a flow run by its record in
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R1
     - The merge ran after all 1,024 taps of a guard had drained, but no
       memory could hold them (32,768 bits, about 2 mm2 as flops).
     - high
     - Each tap is merged as it drains, one a cycle, against the previous
       frame's noise level. Iteration 1 keeps its 32 kept taps in a
       1,088-flop store and the second merge leaves a 320-flop index list.
     - Trial synthesis reports the store's cells (``runs/``); runs
       ``kept_cap`` (more than 32 taps) and the case with exactly 32.
   * - R2
     - The history stored a dropped tap as zero and the average started from
       zero, so a steady echo at 2T with a weight of 1/4 averaged to 0.5T
       every frame and was never kept.
     - high
     - A tap whose history entry is zero restarts its average from the new
       estimate.
     - Case ``steady_echo``: the echo's tap is nonzero from the second body
       on.
   * - R3
     - The cancel steps left out the drain, so at 24 lanes the body stream
       started after its head was overwritten, and at 32 lanes one competing
       transform used up the margin.
     - high
     - ``K_MAX`` is 32, cancel 2 runs group by group while the body streams,
       and the hold-off margin is stated in the interface. A late stream
       marks its samples with kind 2 and sets ``STREAM_LATE``.
     - The ring-overwrite assertion in every run; runs ``holdoff_margin``
       and ``holdoff_past``; the ``frame_cycles`` goal.
   * - R4
     - With a registered ``tfm_req_ready`` the request registers load the
       next sample while the engine holds off, so one sample is lost and the
       next sent twice. A registered ``dmp_ready`` drops a symbol alike.
     - high
     - Each outgoing stream's ready drives its output registers' load enable
       directly, with a two-entry skid buffer behind them.
     - Run ``stalls`` with random hold-off on both readies and a scoreboard
       that counts every word once.
   * - R5
     - An APB reset alone returned the write toggle to 0, so the core took
       the held word's reset value in mid-frame, and a core reset alone
       replayed the last write when the write count was odd.
     - high
     - Each reset clears both ends of every crossing (replaced by the scheme
       of R15). Core-register accesses during a core reset end with
       ``apb_pslverr`` and no effect. An ``SFI`` load takes effect at the
       next frame start.
     - Runs that reset each domain alone in mid-traffic after an odd and an
       even number of writes, with an access in the first cycle after each
       reset ends.
   * - R6
     - The history macros keep their contents through a reset, so the first
       merge after it read stale or random taps, and gate simulation from all
       ones disagreed with RTL.
     - high
     - Two history-valid flops cleared by ``rst_n`` force history reads to
       zero until a merge has written the whole macro. The first frame after
       a reset waits for a full ring.
     - Gate simulation from random and all-ones starts (sign-off
       ``gatesim``), the four-state reset simulation, and the core-reset
       runs.
   * - R7
     - The hysteresis change built from two-input spares needs 47 gates,
       over the limit of 30.
     - high
     - Spare clusters hold NAND4 and NOR4, a group beside the merge
       comparator holds at least 16 MUX2 and 12 four-input gates, and the
       threshold is 14 bits, so the change takes 27 gates.
     - The spare-cell map and the respin's gate count.
   * - R8
     - With utilization read as cells over the core less the macros, the
       centre column was 401 um wide while the lanes alone need about
       0.42 mm2 of cells.
     - high
     - Utilization is read as OpenROAD reports it, macros included, which
       gives a core near 2,380 by 1,590 um and a centre column of about
       770 um. Each region is sized at no more than 65% local density.
     - The first placement's per-region density and layout picture
       (``runs/``).
   * - R9
     - The frame and latency goals were on the workload's figures, so a worse
       run could exceed the limit and still pass.
     - medium
     - The goals are on the worst value over all runs
       (``bench_max_frame_cycles`` and ``bench_max_eq_latency_cycles``).
     - The goals check of every sign-off run.
   * - R10
     - The specification's cell ceiling of 62,000 lets synthesis hold twice
       the planned 31,000 cells.
     - medium
     - Not changed, because the ceiling bounds synthesis, which settings
       alone move by half. The planned size is met by choosing
       ``NUM_LANES``, and the count is reported from the trial synthesis on.
     - The cell count in the README and ``runs/``.

Second review
-------------

A second reading of the plan against the requirements raised six more
cases. Each was run on the design as it stood, the four estimator cases in
the reference model against the true channel (``make review-cases``) and the
two reset cases in the testbench. The model study also found R17. Cases that
are still open keep their failing check, and the misses are listed in
``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R11
     - The guard's cyclic extensions make a path at delay 0 show a tap of
       217/511 at delay 511. Cancel 1 removes a sequence for that tap that
       was never received, and iteration 2 then reads tap 0 at 0.82 of the
       path in every frame, so averaging cannot remove it.
     - high
     - Open. Iteration 2 must remove the coupling of taps 511 apart before
       the merge, with its passes run in pairs 511 apart (about 2,200 cells
       and 300 cycles, from the model study). It only works together with
       R12.
     - ``make review-cases``, case 1: tap 0 at 0.824, tap 511 sent at 0.239,
       body interference +0.2 dB against a bound of -25 dB.
   * - R12
     - Cancel 1 leaves the head of body k+1 raw, so iteration 2 measures an
       echo at delay 800 again and adds its stored value: the tap is sent at
       twice its size. The guard residual keeps iteration 1's errors, which
       cancel 2 adds to the body as spill.
     - high
     - Open. Cancel 1 must write the residual over the whole window, and
       after iteration 2 the guard gets the final taps' sequence and the
       body head its raw samples back (about 200 cells, 1,850 cycles before
       iteration 2, and a hold-off margin near 6,900 cycles).
     - ``make review-cases``, case 2: tap 800 sent at 1.942 of the echo,
       spill error -4.2 dB.
   * - R13
     - With two equal band-limited paths at delays 10.5 and 900.5 and a
       threshold at 3% of a path, the first path's side taps fill the 32
       entries, so the main taps 900 and 901 are not cancelled. The taps
       are still sent to the engine from ``u_hist[1]`` (0.98 of the path),
       so the equalizer does see the echo.
     - high
     - Open. The store and the index list must keep the 32 taps of largest
       magnitude. Alone this makes the echo's doubling of R12 worse, so it
       goes in with R12 (about 1,900 cells).
     - ``make review-cases``, case 3: 2 of the 4 main taps kept.
   * - R14
     - With paths at delays 0 and 1,000 the last 55 samples of body k-1
       reach body k through the echo, and nothing removes them. The spill
       added to body k also holds the head of body k+1. This leaves
       -18 dB of interference even with exact taps.
     - high
     - Open. The block never holds body k-1 as time samples, because the
       engine returns subcarriers, so removing it needs a decision-feedback
       path through the shared engine. The limit must be stated in the plan.
     - ``make review-cases``, case 4: -18.3 dB with the true taps.
   * - R15
     - An APB reset alone cleared the held word inside the setup window of
       the core register, and a reset copy asserted without synchronization,
       or a toggle racing a synchronized one, could make a core register
       store a mixture or a write of 0.
     - high
     - Held words have no reset. The far end of each crossing is cleared by a
       copy of the sender's reset that is synchronized in the receiving
       domain, and the toggle synchronizer has two stages more, so the copy
       always blocks the strobe first. Drains after each reset keep a
       request from being lost or replayed.
     - Bench run ``reset_sweep`` (each reset alone swept across a write,
       after odd and even write counts), four assertions in ``ceq_regs``, and
       the sign-off crossings check.
   * - R16
     - A core reset in mid-body left the shared transform engine with a
       partial body and no start mark, and let the rest of an old frame's
       pairs reach the demapper.
     - high
     - After every core reset the first request word is a restart (kind 3),
       on which the engine drops this client's partial input and output.
       The equalizer drops response pairs up to index 0.
     - Bench run ``reset_core`` (reset after 2,005 body samples) and the
       engine model of every run, which requires the restart first.
   * - R17
     - A full-scale path's correlation side lobes over delays 218 to 510
       reach 5% of its size, above ``THR_MIN`` at its reset value, so 181
       taps pass the threshold and fill the kept-tap store.
     - high
     - Open. The threshold must follow the largest tap as well as the noise.
     - No committed check yet. The model study that found it ran one
       full-scale path at delay 0 with ``THR_MIN`` at 64 and read -7 dB of
       body interference even with the fixes of R11 to R13.

