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

Estimator revision 2 of the reference model fixes R11 to R13 and R17, and
``make review-cases`` runs it. The RTL follows the revision bit for bit, and
the bench runs the review's channels against it (``single_path``,
``head_echo``, ``off_grid``, ``full_scale`` and ``weak_echo``).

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
     - Fixed in estimator revision 2, in the model and the RTL. Iteration 2
       runs its passes in pairs 511 apart and removes the coupling before the
       merge (about 2,200 cells and 260 cycles, estimated).
     - ``make review-cases``, case 1. Tap 0 goes from 0.824 to 1.004 of the
       path, tap 511 from 0.239 to 0.000 and the body from +0.2 dB to
       -34.4 dB (bound -25 dB).
   * - R12
     - Cancel 1 leaves the head of body k+1 raw, so iteration 2 measures an
       echo at delay 800 again and adds its stored value: the tap is sent at
       twice its size. The guard residual keeps iteration 1's errors, which
       cancel 2 adds to the body as spill.
     - high
     - Fixed in estimator revision 2, in the model and the RTL. Cancel 1 writes
       the residual over the whole window, cancel 2 adds the residual of the
       final taps, and the head of body k+1 gets its raw samples back after
       the stream (about 250 cells and 1,850 cycles before iteration 2). The
       hold-off margin shrank to 6,613 cycles, and overlapping the drains
       brought it back to 7,820 (R19).
     - ``make review-cases``, case 2. Tap 800 goes from 1.942 to 0.960 of
       the echo, the spill error from -4.2 dB to -28.7 dB and the body from
       +0.5 dB to -25.9 dB.
   * - R13
     - With two equal band-limited paths at delays 10.5 and 900.5 and a
       threshold at 3% of a path, the first path's side taps fill the 32
       entries, so the main taps 900 and 901 are not cancelled. The taps
       are still sent to the engine from ``u_hist[1]`` (0.98 of the path),
       so the equalizer does see the echo.
     - high
     - Fixed in estimator revision 2, in the model and the RTL. The store and
       the index list keep the 32 taps of largest magnitude, the lower index
       first on a tie (about 2,900 cells, estimated). The body still reads
       -11.5 dB against -25 dB, which is a stated limit of 32 kept taps. Even
       the 32 largest true taps leave -16.5 dB, and about 76 taps would be
       needed, more than the die limit allows.
     - ``make review-cases``, case 3. The main taps kept go from 2 to all 4
       in the store and the list. The body figure is a listed miss (from
       -1.0 dB to -11.5 dB).
   * - R14
     - With paths at delays 0 and 1,000 the last 55 samples of body k-1
       reach body k through the echo, and nothing removes them. The spill
       added to body k also holds the head of body k+1. This leaves
       -18 dB of interference even with exact taps.
     - high
     - Open. The block never holds body k-1 as time samples, because the
       engine returns subcarriers, so removing it needs a decision-feedback
       path through the shared engine. The limit is stated in the plan.
     - ``make review-cases``, case 4. The body reads -18.3 dB with the true
       taps and -17.4 dB with the model's, each held within 1 dB of
       -18.3 dB. Against -25 dB it is a listed miss.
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
     - Fixed in estimator revision 2, in the model and the RTL. The store takes
       the frame threshold ``T_f = max(T, P >>> 4)`` from the largest
       magnitude ``P`` of iteration 1 (about 200 cells). Iteration 2 keeps
       from ``max(T, P >>> 5)`` since R18.
     - ``make review-cases``, case 5 (one full-scale path at delay 0,
       ``THR_MIN`` 64). Taps over the threshold in iteration 1 go from 193 to
       2 and the body from -6.1 dB to -41.5 dB.

Third review
------------

Estimator revision 2 (R11 to R13 and R17) was reviewed in the reference
model before any RTL, together with its schedule and cell estimates. Two
estimator cases were added to ``make review-cases`` (6 and 7), and the
schedule case was worked from the schedule table of the plan. The fix of R18
is in the model. The other three items are stated limits or rules of the
plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R18
     - One path at delay 0 and an echo of 0.06 at delay 800, just under the
       peak term of ``T_f`` (1/16 of the main tap). The echo was dropped in
       both iterations and every body read -15.4 dB of interference (seven
       bodies), or -11.7 dB with four such echoes. The plan said that a
       dropped echo costs about its own power (-24.4 dB), but its tail
       carries the guard's power, which is 15.8 dB over the body's in these
       signals. The cost is about the echo's power times the guard-to-body
       power ratio times ``min(d, 945) / 3780``, so at delay 800 an echo must
       be under about 0.02 of the path.
     - high
     - Iteration 2 now keeps taps from ``T_k = max(T, P >>> 5)``, while the
       store still admits them from ``T_f = max(T, P >>> 4)``. This costs a
       second 14-bit maximum and leaves cases 1 to 5 unchanged. The echo
       stays out of the store and is read at 0.70 of its size in the first
       frame, so the first body reads -19.8 dB and the second -26.1 dB. The
       case stays a listed miss. Echoes near the body's leak into the
       correlation (about 3% of a full-scale tap) stay out of reach, for
       example 0.03 at delay 400 read -17.7 dB. The plan states the weakest
       echo that is cancelled and the guard-to-body ratio it assumes. Since
       iteration 1 decouples its taps against the store and a new tap must
       pass in two guards (specification, Merge), the case reads -31.2 dB at
       the worst of nine seeds and is no longer a miss.
     - ``make review-cases``, case 6 at its own seed and seeds 1 to 8.
   * - R19
     - The engine serves three clients, so a body can wait behind two other
       3,780-sample transforms, 7,560 cycles at one sample a cycle. The
       revised stream starts at 42,445 + 2,228 = 44,673 cycles after
       ``G(k+1)``, which leaves 51,537 - 44,673 = 6,864 cycles of hold-off,
       696 short. The first estimator's 9,092 cycles covered it. The
       integration notes also called 9,000 cycles a little under two
       transforms, which is 2.4 at 3,780 cycles each.
     - high
     - Fixed in the RTL without more lanes. Cancel 1 and iteration 2 share
       the lanes and cannot overlap each other, but each pass and group
       carried about 8 cycles of pipeline fill and drain start, and the last
       pass of iteration 1 waited for its whole window. The next pass now
       starts while the lanes drain, the next cancel group is fed during the
       drain and held at the lanes, and the passes of iteration 1 read each
       word once it is written. The stream starts at 43,898 cycles, which
       leaves 7,820 cycles of hold-off. The plan, the interface and the
       integration notes state 7,800 cycles, which covers two transforms.
     - Bench runs ``holdoff_margin`` (7,800 cycles, no stale sample) and
       ``holdoff_past`` (8,400 cycles, 48 stale samples).
   * - R20
     - One path at delay 0 and an echo of 0.5 half a sample off the grid at
       300.5. The revision cancelled 7 taps, because the echo's side taps
       fall under ``T_f``, and the body read -15.0 dB. The 32 largest true
       taps give -25.3 dB, so the miss is not the size of the store. The plan
       gave the off-grid limit only for two 0 dB paths (case 3). A single
       half-sample path at 300.5 reads -14.0 dB, and -20.3 dB even with its
       32 largest true taps (48 are needed).
     - high
     - A stated limit. The peak term cannot go under the body's leak, so no
       threshold alone fixes it. With the change of R18 the case reads
       -12.5 dB in the first body and -14.8 dB in the second. The plan states
       that the -25 dB bound holds for paths on the sample grid and gives the
       off-grid figures. Raising ``K_MAX`` to the 76 taps that case 3 needs
       would add about 2,700 flops, which takes the die to about 6.0 mm2, and
       about 3,300 cycles before the stream, which leaves about 3,500 cycles
       of hold-off.
     - ``make review-cases``, case 7 (listed miss) and case 3.
   * - R21
     - The respin's half threshold for a tap with nonzero history was said
       to select half of ``T_f`` with the same 27 gates. In iteration 1,
       however, ``T_f`` is known only after the last tap, and the prune sweep
       compares the stored magnitudes without the history bit. A tap with
       nonzero history and a magnitude between ``T_f / 2`` and ``T_f`` is
       then dropped from the store but kept in iteration 2. Carrying the bit
       into the sweep needs 32 more flops, which spares cannot give.
     - low
     - The half threshold acts on the drain comparator only, ``T / 2`` for
       the store's admission and ``T_k / 2`` for the keep of iteration 2, and
       the prune ignores it. The plan states this rule and the respin's model
       must follow it. The outcome is benign, because the decoupled
       iteration 2 measures a tap left out of the store in full.
     - The respin's equivalence check against the patched model.
