Sunbird-CEQ specification
=========================

Sunbird-CEQ is the channel estimator and equalizer of a DTMB demodulator in
the PN945 variable-phase frame mode. It stores the incoming samples in a
frame buffer, estimates the channel from the guard on each side of a body by
correlating against the local m-sequence, merges and thresholds those
estimates, removes the sequence tail from the body and restores its cyclic
form for the chip's shared 3,780-point transform engine, and equalizes the
returned subcarriers for the demapper. The block is one flat level,
``ceq_top``, on IHP SG13G2 with nine ``RM_IHPSG13_1P_512x64_c2_bm_bist``
SRAMs. Ports and registers are specified in the interface document
(Sunbird-CEQ interface).

This document is the reference for the RTL, the reference model in
``model/`` and the testbench. Every arithmetic rule below is bit-exact. Where
a rule leaves the order or timing free, it says so.

The RTL is frozen at commit ``a391a81``. It was first frozen at ``1f1dfc3``
(the reset changes of design review R15 and R16) and reopened for reasons
from reviews and reports: the estimator's second revision (design review R11
to R13 and R17 to R19, see Estimator limits), the frame-buffer read path and
two port registers, because the worst setup path and the worst slew of
``signoff_3`` came from the read select and enable (runs record "Whole
sign-off run on route_5") and ``make port-flops`` found a gate in front of
the ``tfm_rsp_valid`` register (see Frame-buffer reads and Port registers),
the respin's provisions (see Respin), and the pipelining of the decoupler
and the merge unit, which the second revision needed at 115 MHz (runs
records ``route_12`` and ``route_14``). That freeze, ``217a29d``, was
opened once more for two small changes. The merge unit's key compare and its
one-entry test were the worst paths of ``route_18`` at global route, and are
now written as three 9-bit ripples joined by their equality and as a tree of
pairs, which a SAT proof shows equal to the old forms (runs record
``route_17``, "The comparator in the RTL"). The equalizer's seed registers
no longer store bit 11, which is 1 in every table entry, because synthesis
removed that constant bit and the sign-off command's ``rtl`` check could not
pair it with the RTL (runs record ``logic_2``). A later RTL change needs a
reason from a report, a review or a failing test. Since that freeze,
top-level simulation has led to repairs of the correlator's merge adder, the
equalizer's skid buffer and ``KEPT``, and to three changes of the estimator:
guard 0 is estimated after a reset, iteration 1 decouples its taps against
the store, and a tap without history enters the index list only when two
guards show it (see Frame schedule, Merge and Estimator limits).

Rates and frame
---------------

The core clock ``clk`` runs at 115 MHz, and every file uses a period of
8.695 ns. Samples arrive at 7.56 Msps, one every 15.21 core cycles on
average. A frame is 945 guard samples followed by 3,780 body samples, 4,725
samples or exactly 71,875 core cycles.

.. list-table:: Main constants
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``GUARD_LEN``
     - 945
     - guard samples per frame
   * - ``BODY_LEN``
     - 3,780
     - body samples per frame
   * - ``FRAME_LEN``
     - 4,725
     - samples per frame
   * - ``SEQ_LEN``
     - 511
     - chips of the m-sequence
   * - ``EXT_LEN``
     - 217
     - cyclic extension on each side of the sequence
   * - ``NUM_TAPS``
     - 1,024
     - tap delays 0 to 1,023
   * - ``RING_LEN``
     - 7,168
     - samples held in the frame buffer
   * - ``K_MAX``
     - 32
     - kept taps per merge
   * - ``NUM_LANES``
     - 24
     - correlator lanes (24 to 48 accepted)
   * - ``SUPERFRAME_LEN``
     - 200
     - frames per superframe

Local sequence
--------------

The m-sequence comes from a 9-bit Fibonacci LFSR with the polynomial
x^9 + x^5 + 1. Starting from the state ``s = 9'h001``, chip ``m[n]`` for
``n = 0, 1, ...`` is ``s[8]``, after which the state becomes
``{s[7:0], s[8] ^ s[4]}``. The sequence repeats every 511 chips and begins
``0 0 0 0 0 0 0 0 1 0 0 0 0 1 0 0 0 1 1 0``. A chip value of 0 stands for +1
and 1 for -1, on both rails.

The frame with superframe index ``f`` (0 to 199) has the phase ``f``. Its
guard sample at guard position ``q`` (0 to 944) carries the chip

    ``g_f(q) = m[(q - 217 + f) mod 511]``

so positions 217 to 727 hold the sequence ``m[(c + f) mod 511]``,
``c = 0 .. 510``, and positions 0 to 216 and 728 to 944 are its cyclic
extensions. Outside the guard, ``g_f(q)`` is 0 (no sequence), which is the
case for ``q < 0`` and ``q > 944``.

The block counts the superframe index itself. The first frame after a reset
of the core has index 0, and each frame start adds one, modulo 200. A value
written to ``SFI`` replaces the count at the next frame start, which then
carries that index. A value written before the first frame start after a
reset loads there, so frame 0 carries it.

Sample capture and the ring
---------------------------

A sample is taken when ``smp_valid`` is high. The sample with
``smp_frame_start`` high is the first guard sample of a frame. Samples before
the first marker after a reset are dropped. From that marker on, every sample
gets a global number ``n`` (the marker's sample is 0) and its frame position
``n mod 4725``. A marker at a frame position other than 0 sets the sticky
status bit ``MARK_ERR`` and is otherwise ignored, so the frame count runs on
unchanged.

A 12-bit sample is sign-extended to 14 bits and stored in ring slot
``n mod 7168``. Slot ``s`` is held in word ``(s mod 1024) / 2`` of frame-buffer
macro ``s / 1024`` (``u_fb[0]`` to ``u_fb[6]``). The even slot of a word sits
in bits 27:0 and the odd slot in bits 55:28, each as I in the low 14 bits
and Q in the high 14 bits. Bits 63:56 are written as zero. A word is written
when its odd sample arrives, one word about every 30 cycles.

Frame k starts with the guard at global sample ``G(k) = 4725 k``. The body
of frame k is ``r[G(k) + 945 + j]``, ``j = 0 .. 3779``. Because 4,725 is odd,
frames alternate between an even and an odd first slot, so every rule below
works on slots and not on words.

Frame schedule
--------------

Body k is processed once the correlation window of guard k+1 is in the ring.
The window holds guard k+1 positions 0 to 1,750, that is
``w = G(k+1) + q`` for ``q = 0 .. 1750``. Its last sample arrives at about
``G(k+1) + 26,620`` cycles and the first sample of body k is overwritten at
about ``G(k+1) + 51,537`` cycles, so the body must start streaming before
then.

After a reset of the core, guard 0 is processed first, as a frame without a
body. It runs iteration 1, cancel 1 and iteration 2 on the window of guard 0
and then the restore of the head of body 0, but no cancel 2 and no stream,
and ``FRAMES`` does not count it. Its history lets frame 0 align two guards,
as every later frame does (see Merge). By the table below it starts at about
``G(0) + 11,400`` and ends by about ``G(0) + 46,000``, well before frame 0
is due at ``G(1) + 11,413``. Frame 0 is the first frame that streams,
because the ring then holds guard 0, body 0 and the window of guard 1, all
written since the reset.

Per frame the scheduler runs five steps. Iteration 1 correlates the window,
merges each tap, decoupled against the store where its partner is there,
against the threshold of the previous frame and then lifts the frame's
thresholds with the peak tap. Cancel 1 rebuilds the sequence of the
kept taps and writes the residual back over the whole window. Iteration 2
correlates the residual in pairs of passes 511 taps apart, removes the
coupling between them, adds the kept taps back, merges again and writes both
history macros and the index list. Cancel 2 removes the tail of sequence k
from the body head and adds the residual of the final taps over guard k+1,
group by group while the body streams, after which the 1,024 taps are sent.
Last, the head of body k+1 gets its raw samples back.

.. list-table:: Schedule at 24 lanes with 32 store and list entries (cycles after ``G(k+1)``, without hold-off)
   :header-rows: 1

   * - Step
     - Start
     - Cycles
   * - Iteration 1 (43 passes, the first once window positions 217 to 750
       are in)
     - 11,413
     - 15,329, up to the end of the prune
   * - Cancel 1 (73 groups of at most 56, positions 0 to 1,751)
     - 26,742
     - 4,137
   * - Iteration 2 (22 pairs of passes)
     - 30,879
     - 12,909
   * - Cancel 2 and body stream, first word offered at 43,898
     - 43,788
     - 9,564, taps included
   * - Restore of the body k+1 head (34 groups of at most 56)
     - 53,352
     - 1,935

``NUM_LANES`` is 24. The first synthesis at 32 lanes gave 53,800 cells
against the planned 31,000, so the lane count was set to the low end of its
range (runs record "Trial synthesis"). ``frame_cycles`` counts from the first
pass of a frame to the last tap that the engine accepts, and must stay within
71,875 in every run. The worst bench figure is 61,546 cycles in
``holdoff_past``, within 71,875. The restore starts once the last tap has
left the emitter, because it shares the emitter and the sum queue with the
stream, which keeps the canceller to one of each. The restore is not part of
``frame_cycles``, and it must end before ``G(k+2) + 11,400``, so a hold-off
of over about 26,000 cycles is outside the operating range. A frame whose
processing is still running when the next frame's first pass is due delays
that frame. The equalizer is not touched and keeps its latency of 12 cycles.

The lanes are the resource that every step shares, so we keep them busy.
A pass or a group holds the lanes while it accumulates and for the
``NUM_LANES`` cycles of its drain, and the next one fills the step pipeline
in the meantime.

- A pass of iteration 1 or 2 is started seven cycles before the drain of the
  previous pass ends, so its first word meets empty lanes. A drain in
  correlate mode never stalls, so the timing is exact, and an assertion
  checks that no pass meets a drain in the lanes.
- In iteration 1 only the first pass waits until its window is in the ring.
  Every later pass starts as the lanes free up and reads each ring word once
  capture has written it, so the iteration ends about one drain after the
  window's last sample arrives.
- In cancel 1 and the restore the next group is fed as soon as the drain of
  the previous one has begun. Its first step waits at the lanes, and with it
  every stage back to the feeder (``step_hold``), until the drain ends. The
  drain can stall when the emitter falls behind, so a fixed lead would not
  be safe here.
- The groups of cancel 2 still wait for idle lanes, because their history
  values come back from ``u_hist[1]`` at a fixed latency and cannot be held.

A group of cancel 1 therefore takes ``K1 + NUM_LANES`` cycles, and a pair of
iteration 2 two passes of about 267 reads and a drain each, 582 cycles. The
table below shows where the cycles went before the overlap and after it, in
the same run.

.. list-table:: Cycles of each step before and after the overlap (``holdoff_margin``, K = 32)
   :header-rows: 1

   * - Step
     - Before
     - After
     - Cause of the difference
   * - Iteration 1, from its first pass to the start of cancel 1
     - 15,612
     - 15,329
     - the last pass no longer waits for its whole window
   * - Cancel 1
     - 4,714
     - 4,139
     - 65 to 57 cycles a group, which is 56 and 38 drain stalls over the step
   * - Iteration 2
     - 13,254
     - 12,909
     - 298 to 291 cycles a pass
   * - Stream start to the first body word
     - 110
     - 109
     - the drain starts a cycle earlier
   * - Restore
     - 2,196
     - 1,933
     - as cancel 1

The body stream now starts 43,898 cycles after ``G(k+1)`` when 32 taps are
kept (45,103 before the overlap, 42,490 with the first estimator). The first
overwrite of body k comes at ``G(k+1) + 51,537`` and the stream then runs
ahead of capture, so the schedule tolerates a hold-off of ``tfm_req_ready``
of 7,820 cycles before a body (found with ``+holdoff_cycles``, 7,821 fails).
The interface states 7,800. That covers the two other clients' transforms
of 3,780 cycles each (7,560 cycles) that a body can wait behind in the worst
case (design review R19), with 260 cycles to spare. The bench's
``holdoff_margin`` runs a channel of a path and 39 echoes of half its size
(``full_store``), which keeps 32 store and 32 list entries. Fewer entries
start the stream earlier.

These figures hold at the nominal sample rate. Samples that come faster
overwrite body k sooner, while every step after iteration 1 takes as many
cycles as before, so the margin shrinks. In trials of ``holdoff_margin``
with the feed changed to other sustained rates from frame 1 on, the longest
hold-off was:

.. list-table:: Longest hold-off without a stale sample (K = 32)
   :header-rows: 1

   * - Sample rate
     - Passes
     - Fails
   * - 500 ppm under nominal
     - 7,832
     - 7,833
   * - nominal
     - 7,820
     - 7,821
   * - 500 ppm over nominal
     - 7,811
     - 7,812
   * - 1,000 ppm over nominal
     - 7,800
     - 7,801
   * - one sample every 15 cycles
     - 7,494
     - 7,495
   * - one sample every 12 cycles
     - 1,754
     - 1,755

The interface therefore gives the 7,800 cycles for the nominal rate within
500 ppm, and lower budgets for faster rates.

The canceller's emitter takes one position a cycle from the sum queue and
the drained lane values, and a result stage (``result_*`` in
``u_canceller``) adds and saturates them in the next cycle. The residual
write-back and the skid buffer of the request port load from that stage.
With the queue head select, the 20-bit sum and the saturation in one cycle
the emitter missed the clock by 4.3 ns in the first placement of the second
estimator. A result waits in its stage while the skid buffer is full or the
write-back word is still pending, and the emitter waits with it, so the
stage adds a cycle to each cancel and to the stream and costs no throughput.
The write-back then comes a cycle later and takes the macro in the cycle in
which the fill would read the next queue word. The fill therefore counts a
queue word popped in the same cycle as free, which keeps the fill as far
ahead as before. Against the overlap figures above, cancel 1 takes 4,137
cycles instead of 4,139, the stream 79 cycles less and the restore 1,935
cycles instead of 1,933.

We derived the growth of each step of the second estimator from its group
and pass counts. Cancel 1 covers 1,751 positions instead of 945, which is 33
groups more (1,848 cycles). In iteration 2 the pairs need two 9-tap passes
where the first estimator had one 16-tap pass (260 cycles), the last pair
merges 48 taps after its drain (24), and the prune takes 32. In cancel 2 the
40 groups on guard positions feed the index list twice and the store once,
``K1 + 2 K2 + 24`` cycles a group instead of ``K2 + 24`` (2,560).

A pass computes ``NUM_LANES`` adjacent taps over the 511 chips in about 267
cycles, reading one ring word (two samples) a cycle, and then drains the
taps one a cycle into the merge unit. A read that loses the frame-buffer
port to a capture write retries in the next cycle.

Correlation
-----------

For tap delay ``d`` (0 to 1,023) of frame k, iteration ``i`` computes for each
rail

    ``acc[d] = sum over c = 0 .. 510 of x[G(k+1) + 217 + d + c] * s(c)``

where ``s(c)`` is +1 for chip ``m[(c + f) mod 511] = 0`` and -1 otherwise,
``f`` is the superframe index of frame k+1, and ``x`` is the ring content at
the time of the iteration (raw samples in iteration 1, the cancel-1 residual
in iteration 2). The sum fits 24 bits and cannot overflow. The tap is

    ``c[d] = (acc[d] + 256) >>> 9``

as a 16-bit signed value on each rail (``>>>`` is an arithmetic shift, which
floors). A pure echo of amplitude ``h`` gives a tap of about ``h``.

The 217-chip extensions couple taps 511 apart. A path at delay ``d`` also
shows a tap of exactly 217/511 of its size (``a = 0.4247``) at ``d + 511``
and ``d - 511``. For example a path at delay 0 shows 0.42 of itself at 511,
and a path at 511 shows at 0 and at 1,022. Over delays 218 to 510 from a path
its partial correlation reaches 4.9% of its size (worst of the 200 phases).
Iteration 1 decouples each tap from 511 on against its lower partner in the
store, and iteration 2 decouples every tap before the merge (see Merge).

Decoupling in iteration 2
~~~~~~~~~~~~~~~~~~~~~~~~~

Each decoupled tap is ``sat16((sum of w * c + 2048) >>> 12)`` over the taps
and integer weights below, on each rail. The weights are the inverse of the
coupling in steps of 1/4,096. Taps 0, 1, 511, 512, 1,022 and 1,023 form two
chains of three (for example 0, 511 and 1,022), and every other tap forms a
pair with the tap 511 away.

.. list-table::
   :header-rows: 1

   * - Tap ``d``
     - Taps combined
     - Weights
   * - 2 to 510
     - ``c[d]``, ``c[d + 511]``
     - 4,997, -2,122
   * - 513 to 1,021
     - ``c[d]``, ``c[d - 511]``
     - 4,997, -2,122
   * - 0 and 1
     - ``c[d]``, ``c[d + 511]``, ``c[d + 1022]``
     - 5,251, -2,721, 1,155
   * - 511 and 512
     - ``c[d]``, ``c[d - 511]``, ``c[d + 511]``
     - 6,407, -2,721, -2,721
   * - 1,022 and 1,023
     - ``c[d]``, ``c[d - 511]``, ``c[d - 1022]``
     - 5,251, -2,721, 1,155

For example ``c[100] = 1000`` and ``c[611] = 425`` give 1,000 and 0.

Iteration 2 runs its passes in 22 pairs. Pair ``p`` has the taps
``24p .. 24p + 23`` (A) and the same plus 511 (B), clipped to 0 to 512 and
511 to 1,023. Pair 21 comes first, with 9 taps in each pass. Its A taps 511
and 512 and its B taps 1,022 and 1,023 are not merged there but held in four
registers (128 flops). The A pass drains into a 24-entry pair buffer, and as
the B pass drains, lane ``j`` of each is decoupled at once (``ceq_decoupler``
in the merge unit). The A result goes straight to the merge, and the B result
takes the place of the A tap in the buffer. Once the merge pipeline is empty,
the B results follow from the buffer one every other cycle, so that every
history read leaves the next cycle free for a write. The order of the taps
does not change the result.

The pair weights are applied to the sum ``s = a + b`` and the difference
``d = a - b`` of the A and B taps. Twice the A sum is ``2,875 s + 7,119 d``
and twice the B sum is ``2,875 s - 7,119 d``, so each rail needs two
constant products a cycle instead of four. With ``2,875 = 23 * 125`` and
``7,119 = 63 * 113`` they take seven adders, and the rounding constant
becomes 4,096 with a shift of 13.

The pair path is split so that no stage needs more than about 6 ns of logic
at the slow corner. The lane of the next drain cycle and the slot of the next
replay cycle are known a cycle early, so the pair buffer is read a cycle ahead
into a register, and its 24:1 select of 32 bits stays out of the adders. Only
bits 13 and up of the two sums are used, so stage 2 keeps the upper parts of
the two products and reduces their low 13 bits to a carry for the A sum and a
borrow for the B sum. The sums are finished and saturated in the cycle after,
ahead of the output register and the buffer write. With ``t`` the cycle in
which lane ``j`` of the B pass arrives, the stages are:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
     - Registers (flops)
   * - ``t - 1``
     - buffer read at the next lane or replay slot
     - ``read_tap`` (32)
   * - ``t``
     - ``23 s`` and ``63 d``
     - ``sum_23``, ``difference_63`` (90)
   * - ``t + 1``
     - ``125 (23 s) + 4,096`` and ``113 (63 d)``, upper parts, low carry and
       borrow
     - ``sum_high``, ``difference_high``, ``low_carry``, ``low_borrow`` (70)
   * - ``t + 2``
     - A and B sums, saturation
     - output register, buffer slot ``j``

The A result thus reaches the merge on ``tap_valid`` three cycles after the B
tap, as before the split. No slot may be written in the cycle before its
read is used, and assertions in the RTL check that every read taken a cycle
ahead finds what a direct read would.

The six chain outputs go through a serial path instead. It forms each output
as a sum over the 13 weight bits, one bit a cycle from the bottom, of
``wn n - wm m + wf f`` on one rail (negated for the middle output). The term
is registered, and a cycle later it is added to a partial sum, which is then
halved by an arithmetic shift. The shift floors, and flooring twice in a row
gives the same as flooring once by the product, so after the step of bit
``k`` the partial sum is the floor of the sum so far over ``2^(k+1)``. It fits
18 bits, where a total built from the top needs 30. The rounding 2,048 goes
in with bit 11, and the step of bit 12 adds without halving, which leaves
``(sum + 2,048) >>> 12``. For example, a near tap of 1,000 alone gives the
terms 1,000 at the set bits 0, 1, 7, 10 and 12 of 5,251, and the path ends
at 1,282, the floor of 5,253,048 / 4,096. The path starts when the A pass of
pair 0 has drained ``c[0]`` and ``c[1]``, reads the held taps and buffer
slots 0 and 1, and takes 2 chains x 2 rails x 3 outputs x 13 = 156 steps,
with the last result written a cycle after the last step. The B pass of
pair 0 drains about 270 cycles later, and an assertion in the RTL checks that
the path is idle by then. The results
replace the raw taps: the middle result in buffer slot ``j`` (replayed with
the B results), the near result in the held register of 1,022 (merged in
place of the A result of lane ``j``) and the far result in the held register
of 511 (merged after the B results). The path finishes the three outputs of
one rail before it starts the other rail, so it holds only two results (32
flops) and writes each rail of the three registers as soon as that rail is
done. Those registers have a clock gate for each rail.

A B pass starts on an odd tap, so its first and last history words are shared
with the neighbouring pair. The RTL writes such a word one tap at a time with
the macro's bit mask, which leaves the other half as it is. An odd tap that
directly follows its even partner shares the partner's read and is written
with it as one word. This needs no read of the other half before the write,
and a tap that is read before its partner's half is written still finds its
own half unchanged.

The two macros are written at different stages, each with its own staging
registers, address and write strobe. ``h0[d] = c[d]`` is final in stage 2 and
goes to ``u_hist[0]`` from there, so the raw tap does not travel down the
pipeline with the average, and ``h1[d]`` follows from stage 6. Both stages
are even, so each macro sees the same spacing of reads and writes, and an
assertion in the RTL checks that a write has been done before the next one
is made. The reads stay shared, and cancel 2 reads ``u_hist[1]`` only.

Merge
-----

The merge unit takes one tap a cycle. It uses the threshold ``T`` of the
previous frame, and reads the history macros ``u_hist[0]`` (raw estimate
``h0[d]`` of guard k) and ``u_hist[1]`` (average ``h1[d]`` after the
threshold). A history macro reads as zero until its history-valid flop is
set, which happens when the iteration 2 of guard 0 ends after a reset, so
frame 0 is the first frame that averages with an earlier guard. Each rail is computed
alone unless stated.

1. Iteration 2 only: ``c[d] = c[d] + v1[d]`` on the decoupled tap, where
   ``v1[d]`` is the value of a valid store entry with index ``d``
   (sign-extended), or 0. This sum is saturated to 16 bits.
2. Iteration 2 only, alignment of the two guards: ``e = (h0[d] + c[d]) >>> 1``
   when ``u_hist[0]`` is valid, else ``e = c[d]``.
3. Iteration 2 only, cross-frame average: if ``h1[d]`` is zero on both rails,
   ``a = e``. Otherwise ``a = sat16(h1[d] + ((e - h1[d]) >>> W))`` with the
   weight shift ``W`` from ``CONFIG.AVG_SHIFT``. A tap whose history is zero
   therefore restarts from the new estimate, so a steady echo between ``T``
   and ``T`` over the averaging weight is still kept.
4. Magnitude ``mag = |a_i| + |a_q|``, a 17-bit unsigned value.
5. The tap is kept when ``mag >= T_f`` in iteration 1 and
   ``mag >= T_k`` in iteration 2, the frame thresholds below. In iteration 2
   a tap whose ``h1[d]`` is zero on both rails must also have
   ``|h0_i| + |h0_q| >= T_k``.

Iteration 1 takes ``a = e = c[d]``, the correlation of this window after the
partner decoupling below, because the store must hold what cancel 1 will
find in this window. The history is not averaged in there.

The second condition of step 5 holds a new tap to two guards. The leak of
body k+1 into a window that reaches it is independent from guard to guard,
and with ``THR_MIN`` at 64 it passes ``P / 32`` in a single guard (review
case 2's channel kept such a tap at 0.031 to 0.040 of the path in body 0,
where the average then held it for body 1). Both guards rarely pass at the
same tap. A new echo under ``T_f`` is therefore cancelled from the second
guard that carries it, and a reset leaves guard 0's estimate as the previous
guard of frame 0 (see Frame schedule). Note that ``h0`` reads as zero while
the history is invalid, so guard 0 itself keeps no tap in iteration 2.

Iteration 1 also keeps the largest ``mag`` of all 1,024 taps as ``P``. After
its last tap the two frame thresholds become

    ``T_f = max(T, P >>> 4)`` and ``T_k = max(T, P >>> 5)``

which fit 14 bits. A full-scale path at delay 0 lifts ``T_f`` above its own
side taps (4.9%) with its peak over 16 (6.25%), so they stay out of the
store. Cancel 1 removes those side taps, and iteration 2 can then keep echoes
down to 1/32 of the peak tap. An echo between the two thresholds stays out
of the store and is cancelled in the body through the index list.

The kept-tap store holds the 32 taps of largest ``mag`` that are at or over
``T``, ranked by ``mag`` and then by the lower index: the index, ``mag`` and
``v1 = sat12(a)`` on each rail, until the partner decoupling replaces it. Once ``T_f`` is known, the prune drops the
entries under it and the marked partners (see below), and packs the others
into slots 0 to ``K1 - 1``, which
cancel 1, cancel 2 and the restore read in order. The slot order is not the
rank order, and no result depends on it. Iteration 2
writes ``h0[d] = c[d]`` (the value of step 1) and ``h1[d] = a`` if kept, else
zero, and keeps the 32 kept taps of largest ``mag`` in the index list by the
same rule (``K2`` entries, in slots 0 to ``K2 - 1``). The store and the list
share one bank of magnitudes, because they are never built at once.

An entry of the bank stays in the slot where it was written, and only its
rank moves. The key of a tap is ``mag`` over its inverted index, so that of
equal ``mag`` the lower index ranks higher, and no two keys are equal. Each
slot compares the key of the arriving tap with its own key, all 32 in the
same cycle, and the number of filled slots that the tap does not outrank is
its rank. A kept tap is written into the next free slot, or in a full bank
into the slot of the weakest entry, which falls out. A tap under every entry
of a full bank is refused. A separate order of 32 five-bit slot numbers
(``ranked_slot``) names the slot of each rank, and the ranks from the new
one down move one place in it. For example, with entries of ``mag`` 900, 700
and 400 in slots 0 to 2, a tap of ``mag`` 500 is written into slot 3 with
rank 2, and the order reads slots 0, 1, 3 and 2. Counting the 32 compare
results does not fit in the cycle of the compare, so the results are held
and the order is written a cycle later. A tap in that cycle takes the
weakest slot past the pending write, which is the slot of the held tap if it
ranked last and otherwise the slot one rank up.

The prune puts ``T_f`` over a zero index on the same comparators, and an
entry passes when that key does not outrank it. The passing slots are held
as a mask in the first cycle of the prune. In every later cycle the entry in
the highest passing slot moves into the lowest free slot, through the
store's read multiplexer and a register, so that each write lands a cycle
after its read and the store's write data comes from registers alone, until
the mask covers slots 0 to ``K1 - 1``. The next move never reads the slot
still being written, because that slot is the highest kept one. A
store of n entries needs at most n / 2 moves. The prune still takes a cycle
for every stored entry, because the schedule above is built on its length.
The index list needs no packing, because a list entry leaves only when a
stronger tap takes its slot. The index list and the store are read through
32-way multiplexers.

The correlation of iteration 1 still holds the coupling of taps 511 apart,
so a path at ``d`` also shows 217/511 of itself on ``d + 511`` and
``d - 511``. Cancel 1 must rebuild each path at its own size and never an
image, which was never received as a sequence of its own. Iteration 1
therefore decouples as the taps drain. When tap ``u`` of 511 or more reaches
the merge and the store holds its lower partner ``p = u - 511``, the pair
path of iteration 2 forms, on each rail, from the partner's stored value
``v_p`` and the tap's correlation ``c[u]``:

    ``lower = sat16((4,997 v_p - 2,122 c[u] + 2,048) >>> 12)`` and
    ``upper = sat16((4,997 c[u] - 2,122 v_p + 2,048) >>> 12)``

Tap ``u`` is merged with ``upper``, and the stored value of ``p`` becomes
``sat12(lower)``. When the new value keeps under a quarter of the old one's
magnitude (``4 m_new < m_old``, with ``m = |v_i| + |v_q|`` of the 12-bit
values), ``p`` was the image of ``u``, and the entry is marked. The prune's
mask leaves out every marked entry, and its key still counts for the
ranking. A tap whose partner is not in the store is merged with its own
correlation, because a partner under the store's threshold couples less than
0.42 ``T`` into it. Taps 511 and 512 are uppers against taps 0 and 1 when
they drain, and lowers for 1,022 and 1,023 later, without the chain weights.
This is exact while no path sits at 1,022 or 1,023. A path there leaves up
to about 0.11 of itself on tap 511 (derived from the pair weights).

For example, a path at delay 0 of amplitude 1,000 reads (998, 0) on tap 0
and (424, 0) on tap 511. The pair gives tap 511 a value of (0, 0) and leaves
tap 0 at (998, 0), so the store holds tap 0 alone. With an echo of -300 at
delay 511 added, the taps read (871, 0), (124, 0) and (-127, 0) at 0, 511 and
1,022. Tap 511 is merged as (-300, 0) and tap 0 is stored as (998, 0), and
tap 1,022 decouples against the new value of 511 to about zero. An echo of
0.05 of the path on tap 511 stays under ``T_f`` and is measured in iteration
2.

The correlator counts the partner index of the tap after next in a
register, so the store's index comparators match it two cycles before that
tap arrives, and the matched slot is read through the store's read
multiplexer a cycle later. A hit is dropped when the ranking write of the
cycle in between takes that slot, so the lookup sees exactly the store of
its read cycle, and no path runs from the comparators into the read. The
tap and the value then go
through the pair path, which iteration 1 does not otherwise use, and the
upper result takes the place of the raw tap at merge stage 1, so the
pipeline of iteration 1 keeps its length and the decoupling costs no cycle.
The lower result waits in the pair buffer. Once the pass has been ranked,
the rewrites follow one a cycle, each finding its slot by index and
writing the index it already holds, and the mark is decided a cycle after
its rewrite. The lookup is made 9
cycles before ``u`` is ranked (``LOOKUP_LEAD`` in the model), so it does not
see the ranking of up to 9 taps of ``u``'s own pass: ``u`` is decoupled
whenever ``p`` was in the store before them. If one of them, or a later tap
of the pass, pushes ``p`` out of the store, the rewrite finds no slot and is
left out. Pass p of iteration 1 holds taps 24p to 24p + 23 (the last pass
1,008 to 1,023) and drains them in index order, one a cycle. Passes drain
far apart, so the outcome depends on the tap indices alone.

The prune compares ``T_f`` with each entry's key, the magnitude at which it
was ranked. For a lower partner that is its coupled magnitude, so a partner
that keeps a quarter or more of it stays in the store at its decoupled
value even when that value is under ``T_f``. Such an entry is small and
harmless to cancel 1, but it takes a slot and counts in ``K1`` (``workload``
keeps tap 191 as (-11, -19) in body 0, the partner of a path of 0.2 at 702).

In either iteration more than 32 taps at or over the iteration's threshold
(``T_f`` or ``T_k``) set the sticky status bit ``KEPT_OVERFLOW``, marked
partners included, and in iteration 2 only taps that meet both conditions
of step 5 count. In the respin a tap kept from half the threshold counts
toward the 32. A kept tap outside the 32 is otherwise treated as kept: its
history entry is still written and it is left out of the noise sum, but it
is not cancelled and adds nothing back in iteration 2. ``KEPT.COUNT`` shows ``K2`` of the last
iteration 2 (0 to 32).

The respin's half threshold for a tap with nonzero history acts on the
comparator of the drain only. It halves ``T`` for the store's admission in
iteration 1 and ``T_k`` for the keep of iteration 2. The prune to ``T_f``
ignores it, because the store holds no history bit, so such a tap between
``T_f / 2`` and ``T_f`` leaves the store and iteration 2 measures it in full.
The respin's model must follow this rule.

History words hold two taps: tap ``2w`` in bits 31:0 and tap ``2w + 1`` in bits
63:32 of word ``w``, each with I in the low 16 bits and Q in the high 16
bits.

Noise tracker and threshold
---------------------------

During iteration 2 the merge unit adds up ``mag`` of every tap that is not
kept, in a 27-bit sum ``S``. After the last tap the noise level ``N``
(16 bits, unsigned, 0 after reset) is updated as

    ``N = clamp(N + ((min(S >> 10, 65535) - N) >>> 2), 0, 65535)``

and the threshold for the next frame becomes

    ``T = min(max((N * THR_MULT) >> 3, THR_MIN), 16383)``

with ``THR_MULT`` (8 bits) and ``THR_MIN`` (14 bits) as sampled for the frame
whose iteration 2 computes ``T``. Until the first iteration 2 after a reset,
``T`` is ``THR_MIN`` as sampled for the frame. ``NOISE`` shows ``T`` in bits
29:16, without the peak term. Both the average and the noise level saturate, which
keeps the recursions stable ("Implementation of a Combined Interpolator and
Decimator for an OFDM System Demonstrator", section 3).

Cancel 1
--------

Let the valid store entries be ``(d_j, v_j)``, ``j < K1``. The rebuilt
sequence at window position ``q`` is, on each rail,

    ``y[q] = sum over j of v_j * s_f(q - d_j)``

with ``s_f(q) = +1, -1`` or 0 from ``g_f(q)`` of frame k+1. The residual
``x[q] = sat14(r[G(k+1) + q] - y[q])`` is written back into the ring for the
whole window, ``q = 0 .. 1750``, using the bit mask to write one slot of a
word at the two ends. The store holds decoupled values and no coupled image
(see Merge), so each rebuilt sequence is one that the guard carries, at its
own size. Positions 945 to 1,750 are
the head of body k+1, and they get their raw samples back after cancel 2
(see Restore). The lanes run in convolve mode: each kept tap is broadcast and
each lane takes a window of consecutive chips. A group of ``NUM_LANES``
positions takes ``K1 + NUM_LANES`` cycles.

Cancel 2 and the body stream
----------------------------

Let the index list of iteration 2 be ``d_l``, ``l < K2``, with
``u_l = sat12(h1[d_l])`` read from ``u_hist[1]``. For body sample ``j``
(0 to 3,779), on each rail, the lanes form

    ``s[j] = t[j] + z[j] - y[j]``

where ``t[j] = sum over l of u_l * s_f'(945 + j - d_l)`` is the tail of
sequence k (``f'`` is the superframe index of frame k), and
``z[j] = sum over l of u_l * s_f(j - d_l)`` and ``y[j]`` (as in cancel 1) are
the list's and the store's sequences over guard k+1, both taken only for
``j <= 944``. ``s`` fits 19 bits. The sample is

    ``b[j] = sat14(r[G(k) + 945 + j] + x[G(k+1) + j] - s[j])``

with the residual term for ``j <= 944`` only and a 20-bit sum before the
saturation. The last two terms together are the residual of the final taps
over guard k+1, which carries the spill of body k. The tail is nonzero only
for ``j < d_l``, so positions from 1,024 on pass unchanged. A group on guard
positions takes ``K1 + 2 K2 + NUM_LANES`` cycles and one beyond them
``K2 + NUM_LANES``.

The stream sends ``b[0]`` to ``b[3779]`` with ``tfm_req_kind = 0``, then the
1,024 taps ``sat14(h1[d])`` with ``tfm_req_kind = 1``. ``tfm_req_last`` marks
body sample 3,779 and tap 1,023. A body sample whose ring slot was
overwritten by a newer sample before it was read is sent with
``tfm_req_kind = 2``, and sets the sticky status bit ``STREAM_LATE``. Its
value is then not specified. A bench assertion fails on any read of a ring
word that was overwritten since the sample it should hold arrived, unless
the word is sent with kind 2.

Restore
~~~~~~~

Once the last tap has left the emitter, the lanes rebuild ``y[q]`` for
``q = 945 .. 1750`` from the same store entries and write
``x[q] = sat14(x[q] + y[q])`` back into the ring. Frame k+1 reads these
samples as the head of its own body. The store is not written again before
iteration 1 of frame k+1. Note that the sample comes back exactly only if
cancel 1 did not saturate it, which needs ``|y[q]|`` of at most 6,143. With
12-bit samples this takes a grossly wrong store. The saturated outcome is
still defined by the rule above.

Estimator limits
----------------

The estimator is measured in the reference model against the true channel
(``model/test_review.py``, run by ``make review-cases``) for the cases of the
design review. The first estimator failed four of them (R11 to R13 and R17),
which the decoupling, the whole-window cancel with its restore, the ranking
by magnitude and the frame thresholds above fix. Case 8 and case 2 at
``THR_MIN`` 64 failed the second estimator until iteration 1 decoupled its
taps against the store, guard 0 was estimated after a reset and new taps
were held to two guards. Cases 1 to 7 run on a noise-free signal. Cases 1,
2, 5, 6 and 8 depend on how the body leaks into the correlation, so they run
at their own seed and at seeds 1 to 8, and the table gives the worst of the
nine. Case 8 and case 2 at ``THR_MIN`` 64 run three bodies with noise of rms
1 and the reset values of ``CONFIG`` and ``THR_MIN``. A listed miss is a
bound that this estimator cannot meet. It is still checked, and the target
fails if it starts to pass, so that the list stays true.

.. list-table::
   :header-rows: 1

   * - Case
     - Figure
     - Bound
   * - 1, one path at delay 0, ``THR_MIN`` at 10% of the path and at 64
     - tap 0 at 1.006, no other tap sent, body -37.9 dB, with either
       ``THR_MIN``
     - 1 +- 0.03, at most 0.03, -25 dB
   * - 2, an echo of 0.5 at delay 800
     - tap 800 sent at 1.008 of the echo, spill error -37.6 dB, body -36.8 dB,
       and -31.1 dB in every body with ``THR_MIN`` 64
     - 1 +- 0.05, -25 dB, -25 dB, -25 dB
   * - 3, paths at 10.5 and 900.5
     - all 4 main taps kept, taps 900 and 901 sent at 1.030 at worst, body
       -14.8 dB (listed miss)
     - all 4, 1 +- 0.05, -25 dB
   * - 4, paths at 0 and 1,000
     - body -18.2 dB, -18.3 dB with exact taps, -18.2 dB against -25 dB
       (listed miss)
     - -18.3 dB +- 1 dB (limit), -25 dB
   * - 5, one full-scale path at delay 0, ``THR_MIN`` 64
     - 1 tap over ``T_f`` and 1 store entry, tap 0 at 1.005, no other tap
       sent, body -39.2 dB (at the case's own seed)
     - at most 32, 1 +- 0.03, at most 0.03, -25 dB
   * - 6, a path at 0 and an echo of 0.06 at delay 800
     - body -31.2 dB
     - -25 dB in every body
   * - 7, a path at 0 and an echo of 0.5 off the grid at 300.5
     - body -17.5 dB, then -17.6 dB, -25.3 dB with the 32 largest true taps
       (listed miss)
     - -25 dB in every body
   * - 8, a path at 0 and an echo of 0.3 at delay 511 (``g`` = -0.3, +0.3 and
       0.3j)
     - -28.7, -30.5 and -29.4 dB in every body
     - -25 dB in every body

The -25 dB bound therefore holds for echoes on the sample grid, within the
guard and within the 32 kept taps. We state four limits.

Echoes beyond the guard (R14, case 4). With paths at 0 and 1,000 the last 55
samples of body k-1 reach body k through the echo, and the spill added to
body k also holds the head of body k+1. This leaves about -18 dB of
interference even with exact taps. The block never holds body k-1 as time
samples, because the engine returns subcarriers, so removing it would need
decision feedback through the shared engine.

Kept taps (case 3). A path half a sample off the grid spreads over about 60
taps, so two such paths leave -13.4 dB in the body, and even the 32 largest
true taps leave -16.5 dB. Reaching -25 dB would take about 76 kept taps,
which the die limit of 5.6 mm2 does not allow.

Weak echoes (R18, case 6). Iteration 2 keeps and cancels an echo of at least
1/32 of the peak tap (-30 dB), or of ``T`` if that is higher. A weaker echo is
dropped, and its tail carries the guard's power into the body. It then costs
about ``h^2 * R * min(d, 945) / 3780`` of the body's power, for an echo of
amplitude ``h`` (relative to the peak path) at delay ``d`` and a guard-to-body
power ratio ``R``. We assume ``R`` = 15.8 dB, as in the model cases (guard
peak 1,850 against a body rms of 300). An echo just under 1/32 at delay 800
thus costs about -21 dB, and a dropped echo stays under -25 dB only below
about 0.02 of the path. An echo between 1/32 and 1/16 of the peak stays out of
the store and is cancelled through the index list once two guards show it,
which after a reset is from the first body on (case 6 sends the echo at
0.88 to 1.05 of its size over its nine seeds). A false tap kept from the
body's leak costs as much as a dropped echo of its size, which is why a new
tap must pass ``T_k`` in two guards (see Merge).

Off-grid echoes (R20, case 7). The side taps of a path half a sample off the
grid fall under the thresholds, and the peak term cannot go under the body's
leak into the correlation, so no threshold alone fixes this. A single
half-sample path at 300.5 reads -14.7 dB (seed 50, reset registers), and
-20.3 dB even with its 32 largest true taps (48 are needed). Case 7 reads -17.5 dB in the first body,
although its 32 largest true taps would give -25.3 dB.

The RTL implements this estimator, and it is the reference model's default
(``ESTIMATOR_REVISION``), from which the bench cases are generated. The first
estimator (cancel 1 on the guard only, no decoupling, the first 32 taps in
index order, no peak term) stays in the model for the review cases.

Equalizer
---------

Each pair from the engine carries ``X`` and ``H`` (16-bit signed on each
rail), an index and a last flag. The equalizer computes ``X / H`` as ``X``
times the conjugate of ``H`` over ``|H|^2``, with ``H`` first scaled to 12 bits
so that the products stay narrow:

1. ``p = h_i^2 + h_q^2``, 32 bits unsigned. If ``p = 0``, the symbol and
   ``csi`` are 0.
2. ``e = floor(log2 p)`` (0 to 31) and the mantissa
   ``m = (p << (31 - e)) >> 16``, 16 bits with bit 15 set.
3. ``csi = 8 e + m[14:12]``, 8 bits unsigned (a log2 of ``p`` in 5.3 form).
4. Reciprocal of the 12-bit mantissa ``n = m >> 4``: a 64-entry seed table on
   ``n[10:5]``, ``y0 = round(2^19 / (129 + 2 idx))`` (12 fraction bits), then
   one Newton step ``t = (n * y0) >> 11`` and ``y1 = (y0 * (2^13 - t)) >> 12``.
   ``y1`` lies between 2,048 and 4,095.
5. ``H`` scaled by ``s = floor(e / 2) - 10``: ``g = H >>> s`` for ``s >= 0``,
   else ``g = H << -s``. Both rails then fit 12 bits signed.
6. The inverse ``v_i = (g_i * y1) >>> 10`` and ``v_q = (-g_q * y1) >>> 10``,
   each within 14 bits signed.
7. ``w_i = x_i v_i - x_q v_q`` and ``w_q = x_i v_q + x_q v_i``, then with
   ``r = ceil(e / 2) + 4``,
   ``sym = sat12((w + 2^(r - 1)) >>> r)`` on each rail. The symbol has 8
   fraction bits, so 1.0 is 256.

Three truncations make the symbol inexact, and together they cost at most
0.26% of ``|256 X / H|``. The scaled ``H`` has a magnitude of at least 1,024
and loses less than one on each rail, which costs up to 0.14%, the
reciprocal ``y1`` costs up to 0.07% and the inverse up to 0.05%. With the
rounding of the symbol, every symbol that does not saturate lies within half
a step plus 0.26% of ``|256 X / H|`` of the exact ``256 X / H`` on each
rail. For example, ``X = (-4492, 22220)`` and ``H = (-4122, -1500)`` give
(-197, -1310) against (-197.10, -1308.27), and ``X = (-30092, -14538)`` with
``H = (-3981, -1045)`` gives (2044, 399) against (2039.92, 399.40), 4.1 steps
off. The model's self-check holds 20,000 random pairs from four
distributions and both examples to this bound.

The index and last flag pass through. The latency from a pair accepted on
``tfm_rsp_`` to its symbol on ``dmp_`` is at most 13 cycles with
``dmp_ready`` high. The planned stages are the port register, two for
``p``, four for the reciprocal, two for the complex multiply, two for scaling
and saturation, and the output register, 12 in all. A stall stops the
pipeline through its clock gates.

A symbol that the demapper refuses waits in a two-entry skid buffer ahead of
the output register. While a pair arrives every cycle that entry would delay
every later symbol by a cycle, so ``tfm_rsp_ready`` drops for one cycle for
each skid entry that no gap already in the pipeline will drain. The count
is taken from flops and sees a refusal a cycle late, because ``dmp_ready``
arrives late from its port, so the pair that moves in that cycle takes 13
cycles and the pairs after the gap take 12. ``tfm_rsp_ready`` is never low
for more edges than ``dmp_ready`` refused.

Arithmetic widths
-----------------

Each lane holds one complex accumulator in carry-save form, a sum and a carry
vector of 24 bits for I and for Q. Two samples a cycle enter through a 4:2
compressor, so the loop is two full-adder levels and no carry propagates in
it. The drain resolves each tap once in a pipelined adder outside the loop.
Its first stage adds the low 12 bits of the two vectors and the rounding
constant, which can reach 8,446, so that partial sum is 14 bits wide and both
of its top bits go into the high half in the second stage.
In convolve mode the lanes add one broadcast 12-bit tap a cycle.

.. list-table:: Widths
   :header-rows: 1

   * - Quantity
     - Bits
   * - stored sample and residual
     - 14 signed
   * - lane accumulator (sum and carry, each rail)
     - 24 + 24
   * - tap ``c``, ``e``, ``a``, history entries
     - 16 signed
   * - kept value, cancel tap
     - 12 signed, 13 when the store's value goes in negated (cancel 2, restore)
   * - decoupling weights, products
     - 13 unsigned, 29 signed
   * - cancel 2 lane sum ``s``, sample sum before saturation
     - 19 signed, 20 signed
   * - ``mag``, ``P``
     - 17 unsigned
   * - ``T``, ``T_f``, ``T_k``
     - 14 unsigned
   * - ``N``
     - 16 unsigned
   * - equalizer ``y1``, scaled ``H``, inverse
     - 12 unsigned, 12 signed, 14 signed
   * - symbol, ``csi``
     - 12 signed, 8 unsigned

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Count
     - Contents
   * - ``u_fb[0..6]``
     - 7
     - the ring, two samples a word
   * - ``u_hist[0]``
     - 1
     - raw estimate ``h0`` of the latest guard, two taps a word
   * - ``u_hist[1]``
     - 1
     - average ``h1`` after the threshold, zero for a dropped tap

Every macro is single-port, ``A_DLY`` is tied to 1 and the BIST inputs are
tied off in the wrapper ``ceq_sram_512x64``. A capture write has priority over
any read. Every ``A_DOUT`` bit that is used is registered by a flop in the
macro's pin channel with no logic ahead of it, because the clock-to-output
of about 6.5 ns at the slow corner leaves about 1.2 ns. No macro is reset.
The kept-tap store (32 entries of a 10-bit index and two 12-bit values,
1,088 flops), the index list (32 entries of 10 bits, 320 flops), their shared
bank of magnitudes (32 of 17 bits, 544 flops), the rank order and its held
compare (192 flops), the pair buffer of
iteration 2 (24 taps of two 16-bit values, 768 flops) and its four held chain
taps (128 flops) are flip-flops.

Frame-buffer reads
~~~~~~~~~~~~~~~~~~

A frame-buffer read delivers its word to the correlator or the canceller
four cycles after the grant. The seven macros stand in two stacks 2.7 mm
apart (see Floorplan), so the word crosses the die in a cycle of its own,
and every select and clock-gate enable on the path comes from a flop beside
the logic that it drives. Each channel decodes its own clock-gate enable
from the grant and keeps a copy of it a cycle later as its select. Each
stack has a register that picks among its own channels, and only then does
the word cross to ``read_data`` in the centre.

.. list-table:: Read pipeline of ``ceq_framebuf``
   :header-rows: 1

   * - Edge after the grant
     - Registers loaded
     - Logic ahead of them
   * - 1
     - the macro's address, ``g_channel[i].gate_enable`` (``read_grant`` and
       ``read_word[11:9] == i``), ``read1_*``
     - arbitration and decode in the centre
   * - 2
     - ``g_channel[i].held_data`` through ``u_channel_gate``, whose enable is
       ``gate_enable`` alone, ``g_channel[i].selected``,
       ``g_stack[s].enable``, ``read2_*``
     - none on the data, which is the macro's read
   * - 3
     - ``g_stack[s].data`` through ``u_stack_gate``, ``read3_*``
     - AND-OR of the stack's channel words with their selects
   * - 4
     - ``read_data``, ``corr_data_valid``, ``cancel_data_valid``,
       ``read_late``
     - choice of stack by ``read3_east`` and the hop to the centre
   * - 5
     - the correlator's broadcast and lane chips, the canceller's body hold
       and sum queue
     - the users' own logic

Stack 0 (west) holds ``u_fb[0]``, ``u_fb[1]``, ``u_fb[2]``, ``u_fb[3]`` and
``u_fb[6]``, stack 1 (east) ``u_fb[4]`` and ``u_fb[5]``. In correlate mode
the correlator enters a granted read into its chip pipeline one cycle after
the grant (``grant_valid``), so that the chips still meet the word at stage
4, and its assertion checks that ``corr_data_valid`` and stage 3 agree in
every cycle. Convolve steps are not ring reads and enter at once, with their
value three cycles behind. The canceller tags each read as a body word or a
residual word and takes the tag back four cycles later. The ring-overwrite
assertion is evaluated at the grant and is not moved by the latency.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 8.695 ns
     - everything but the APB slave
   * - ``apb_pclk``
     - 20 ns
     - the bus side of ``ceq_regs``, asynchronous to ``clk``
   * - shift
     - 40 ns
     - both clock ports in mode ``shift``

``rst_n`` resets the core domain and ``apb_presetn`` the APB domain. Each is
asserted asynchronously and released through ``ceq_reset_sync`` at the
second rising edge of its own clock. Both must be asserted together at
power-on, because each reset also clears the far end of the register
crossing. After a core reset the canceller's first word is the restart word,
and the equalizer drops response pairs up to the next index 0, because the
shared engine is not reset with the block. The outcome at the ports is given
in the interface document.

Clock tree
~~~~~~~~~~

The ``clk`` tree is built by the flow's tree builder from the west pin, with
root buffers every 200 um toward the centre, clusters of at most eight sinks,
and every buffer at a fanout of at most eight (the library's limit). A buffer
over that fanout is cloned at its own level. The targets at the slow corner
are a skew of about 0.3 ns over the registers and an SRAM clock 0.3 ns ahead
of the mean of the registers in its pin band, which launch its inputs and
catch its read data. The earlier SRAM clock eases the SRAM input hold of
0.28 ns and gives the 6.5 ns read more of the cycle, and the SRAM inputs have
about 5 ns of setup slack. The builder brings each SRAM clock to the
registers' mean through delay buffers, and the flow takes buffers out of that
chain until the lead is reached. The port budgets count from the mean arrival
at the port registers, which the constraints read on the built tree.
``make clock-report`` gives the skew, the insertion and the SRAM lead at each
corner.

The builder balances the subtrees behind the clock gates only coarsely. On the
tree of ``route_16`` the register groups behind the gates had means up to 0.7
ns apart at the slow corner, while each group spread by 0.2 ns at most, and
the skew over the registers was 0.755 ns. The tree stage therefore balances
the groups before its timing repair (``flow/balance.tcl``). It fixes a target
at the median register's group mean and moves every group one step toward it
in each pass, timing the tree again between passes. An early group gets a
delay cell ahead of its gate, chosen from the delays measured on this tree so
that it lands at most 0.05 ns past the target. A late gate has its clock pin
moved up the chain of delay buffers that the builder put above it, to the
first net with fewer than eight loads, but no further than the setup slack at
its enable allows, because the enable loses what the clock gains. The
registers on each leaf net are then balanced the same way. The SRAM clocks are
left where the lead step put them, and on ``route_16`` their lead grew. On
``route_16``'s tree the skew fell to 0.294 ns at the slow corner with about a
hundred delay cells and the same mean insertion (runs record "Clock group
balance"). An earlier trial that put delay cells in front of every early leaf
buffer, against a target that rose with them, overshot and made the skew worse
(runs record "Clock tree trials").

The tree builder also moves each clock gate to the centre of the bounding box
of its registers. The history write trees clock the write data registers in
the pin band under ``u_hist[1]`` and nine write-address registers near
(1,660, 1,340) um, so that centre lies inside the macro, and in ``route_20``
the write gates, their root buffers and most of their leaf buffers were
legalized on the row above it: the leaf nets crossed the macro, drew antenna
diodes at global route, and broke the clock slew limit at sign-off. Placement
therefore leaves every clock gate FIRM for the tree builder, and the tree
stage frees the gates after the tree (runs record "Clock gates and the tree
builder"). The builder still draws each tree from the centre of its
registers' box, so on ``route_21`` the write trees' root and most leaf
buffers stayed above the macro while the gates stayed in the pin band.

The timing ECO therefore rebuilds the two write trees below their gates
(``flow/clock_rebuild.tcl``). Their registers fall into islands (registers
closer than 150 um join one), each island is split at the median of its wider
spread until no part has more than eight registers, and each part gets an
``sg13g2_buf_8`` leaf at its centre, with a level of ``sg13g2_buf_16`` over
groups of leaves where an island has more than eight. A root buffer beside
the gate drives the island nearest it, and a chain of ``sg13g2_buf_16`` at
most 400 um apart, along the L-shaped path that crosses fewer macros,
carries the clock to the address registers. Delay cells then bring the
islands to one arrival and the tree to its old mean arrival, so that the
timing that the earlier stages repaired holds. On ``route_21`` this took the
spread of ``g_write[1]``'s registers at slow from 0.262 to 0.041 ns, with 30
cells for 36 and 816 um2 for 1,433 (runs record "Timing ECOs on route_21").
The tree stage should draw these trees so in the first place; until it does,
the ECO carries the fix.

The old mean is kept only within 0.15 ns, half the skew target, of the
median register arrival of ``clk`` at slow. On ``route_29`` the old tree of
``g_write[1]`` averaged 3.887 ns against a median of about 3.29 ns, and the
rebuild kept that lateness with 1.1 ns of delay cells, so its write-address
registers became the late end of the clock (3.857 ns on ``eco_20``). The
ECO also rebuilds the tree of any clock gate whose registers all stand more
than 400 um from it. On ``route_29`` that was ``g_write[1]``'s low-half gate,
placed 616 um from the nearest of its 32 registers: its
``sg13g2_slgcp_1`` drove a 950 um net, its registers were the early end of
the clock (2.911 ns), and the tree builder's leaf for the three registers
furthest out stood 430 um from them.

The ECO also sizes up the driver of any register clock net over the clock
slew limit; on ``route_21`` that was two ``sg13g2_buf_2`` that the balance had
put at the centre of registers up to 600 um apart. A driver that has no
larger size instead hands the register clock pins over 0.8 of the limit to
a new ``sg13g2_buf_8`` at their centre.

The skew target of 0.3 ns is not met: 0.805 ns at slow on ``eco_15``, the
signed-off database of ``signoff_12``. On the signed-off ECO database of
``route_21`` (``eco_8``) the registers spread over 0.804 ns at slow: the 402
registers behind ``u_merge/u_pipe_gate`` form the early end (3.056 to
3.261 ns), the write-address registers at the end of the ECO's chain the late
one (up to 3.860 ns), and ``u_fb[6]``'s clock led its pin band by only
0.199 ns. The tree stage's balance works on placement estimates of the clock
wires, and these miss the routed arrivals register by register: on
``route_23``, against its extracted database, the estimate was 0.56 ns late
on average with a standard deviation of 0.09 ns, and its error spread over
at least 0.37 ns from the 1st to the 99th percentile with any wire
resistance and capacitance tried (``signoff_10``, clock estimate probe). On
``route_24``'s routed database the registers spread from 3.052 to 3.860 ns
at slow (1st percentile 3.172, median 3.325, 99th percentile 3.573 ns), so
even without its tails the tree is wider than the target.

A balance on the routed arrivals (``flow/clock_skew.tcl``) was therefore
tried inside the timing ECO (runs records "Clock skew trial on the routed
database" in ``signoff_11`` and ``signoff_12``). It reads every register's
arrival at slow and the tree above it, places a window 0.24 ns wide where a
register above it counts four times one below it, moves the top cell of each
late subtree up past the buffer that drives it, and puts a delay cell in
front of each early subtree; each SRAM clock short of its lead loses the
buffers that serve it alone. A changed net loses its extracted parasitics in
the timer (one delay cell ahead of a gate took them off its driver's 650 um
net, and the timer then read that driver's eight subtrees 0.34 ns early), so
the balance predicts its effects from the arrivals read before its first
change and gives the changed nets lumped loads (``set_load``). On
``route_24`` it predicted 3.306 to 3.752 ns for its first round, and the
ECO's own reading after that round's route was 2.595 to 3.580 ns.

That reading was wrong, not the tree. OpenSTA lets a net's ``set_load``
stand in place of its parasitics even after the net is extracted again, and
has no command that takes it back; the lumped loads, set back to 0 once the
nets were routed, left every changed clock net with no wire at all. On
``eco_12``'s routed database the arrival at one moved buffer read 0.254 ns
from the extraction, 0.105 ns after ``set_load 0.05`` on its net and
0.041 ns after ``set_load 0``. The same round repeated on ``eco_12``, routed,
and read by ``scripts/clock_report.tcl`` in a session of its own gave 3.288
to 3.867 ns against a prediction of 3.299 to 3.837 ns: the registers lay
0.171 ns later than predicted on average, with a standard deviation of
0.047 ns, and every SRAM clock led its pin band by at least 0.42 ns (runs
record ``signoff_12``, "Clock skew probe on ``eco_12``"). The ECO's own
post-route reading of the rebuilt history write trees has the same fault,
since ``flow/clock_rebuild.tcl`` also sets their lumped loads back to 0: its
second round, where it runs, times those nets without their wires. Sign-off
reads its own extraction and is not affected.

Of the balance, the ECO keeps one step in its first round: each SRAM clock
short of the 0.25 ns lead loses the chain buffers that serve it alone,
nearest the pin first, with no lumped load (``u_fb[6]`` led by 0.199 ns on
``eco_12``, and by 0.424 ns on the probe with two buffers taken out; on
``eco_15`` of ``signoff_12`` every SRAM clock leads by 0.395 ns or more).
Where a leaf buffer clocks macros and nothing else, the leaf stays beside
them and its own input moves up the chain, and the step aims 0.1 ns past the
lead, since the moved input has a longer wire than the prediction counts.
On ``route_29`` the tree builder hung ``u_fb[1]`` and ``u_fb[2]`` together on
``clkbuf_leaf_55_clk`` behind seven delay buffers that served nothing else,
and the step, which then looked only for a chain serving one pin, left them
0.303 and 0.074 ns behind their pin bands. On ``route_30`` they share that
leaf again, and the step takes two buffers out above it, which leaves
``u_fb[2]`` 0.252 ns ahead and ``u_fb[1]`` only 0.029 ns ahead at slow,
with no cell left that serves ``u_fb[1]`` alone (runs record
``signoff_16``). The
register balance stays a trial, kept as ``flow/trials/eco_clock_skew.patch``
and not applied by the flow: with it, every ECO round balances, each
extraction gives every lumped clock net a load equal to its extracted
capacitance (1.12 times for setup, 0.88 times for hold), and each round
after the first reads its arrivals in a session of its own
(``flow/clock_arrivals.tcl``). On ``route_27`` (``eco_17``, runs record
``signoff_12``) its three rounds read 0.589, 0.339 and 0.379 ns at slow,
with setup and hold met after the second, but the hold repair inserted
1,051 buffers against 740 taken out, and the utilization ended at 54.08%
against the outline's 54%. The balance therefore stays out of the flow
until its hold cost fits the outline: fewer moves that pull launch and
capture apart, or hold buffers taken out again after each round (a trial of
that, ``eco_16``, stopped on a segmentation fault in OpenROAD in its second
round). The skew target stays open with its figures in
``signoff/pending``.

Register crossing
~~~~~~~~~~~~~~~~~

A core access crosses as a held word and a request toggle, and comes back as
a snapshot and an acknowledge toggle. Both words carry the whole 32 bits, so
a new register bit needs no new crossing. The slave loads the held word
(write flag, address and data) and flips the request toggle at the edge that
starts the access. The toggle passes a four-flop ``ceq_sync`` into the core,
where a change against its edge history is the strobe that applies the word,
or takes the snapshot, and flips the acknowledge toggle. In simulation the
core takes a request at the fifth rising edge of ``clk`` after the
``apb_pclk`` edge that launched it. The acknowledge passes four flops back,
and the slave completes the access at the edge after it leaves them, which
gives six or seven wait states at 115 and 50 MHz. Held words and the
snapshot have no reset and load only for an accepted access, so a word that
a strobe uses has been still for at least three edges of the far clock.

A reset of one domain alone must neither create nor repeat a write, and a
write must take effect whole or not at all. Zero-delay simulation and static
timing show neither hazard, so the crossing follows four rules, the same in
both directions:

- A toggle is cleared by its own domain's released reset (``apb_rst_n`` or
  ``core_rst_n``), never by the far one.
- The far end's synchronizer and edge history are cleared by a copy of that
  reset, taken through a two-flop ``ceq_sync`` in the far domain, so the copy
  asserts and releases only on the far domain's edges. It is asserted within
  three far edges, while the cleared toggle needs four to reach the edge
  detector, so the far end is always cleared first and sees no edge.
- A domain's own reset blocks its strobe but does not clear its own
  synchronizer or history, which keep following the far toggle. Nothing is
  therefore created or repeated when the reset ends, whatever the toggle's
  parity.
- After its reset the core keeps the strobe blocked for six more edges
  (``u_core_drain_sync``), and the slave launches no core access for five
  more edges (``u_apb_drain_sync``). The drains cover requests and
  acknowledgements that were already in flight when the reset began.

The bus state machine sees the core reset through its own reset synchronizer,
which asserts asynchronously, so ``BUS_STATUS.CORE_RESET`` reads 1 at once
and an access in progress ends with ``apb_pslverr``. While the core is in
reset, an APB access to a core register completes with ``apb_pslverr`` and
has no effect, and the APB-side registers stay accessible.

The copies and drains follow from the two periods, T = 8.695 ns and
P = 20 ns. Each case below is worked from the asynchronous assertion of a
reset, with one extra edge wherever a first synchronizer stage may resolve
late.

.. list-table:: Crossing margins
   :header-rows: 1

   * - Case
     - Worst case
     - Guard
     - Margin
   * - slave reset seen by the core
     - ``apb_rst_n`` low for more than P = 20 ns
     - two core edges, 2T = 17.4 ns
     - 2.6 ns
   * - core reset seen by the slave
     - drained core reset low for more than 7T = 60.9 ns
     - two APB edges, 2P = 40 ns
     - 20.9 ns
   * - request launched as the core reset asserts
     - strobe at most 6T = 52.2 ns after ``rst_n`` falls
     - strobe blocked for more than 7T = 60.9 ns
     - 8.7 ns
   * - first request after a core reset
     - strobe at least 2P + 4T = 74.8 ns after the core leaves reset
     - strobe free from 7T = 60.9 ns after
     - 13.9 ns
   * - acknowledgement in flight at a slave reset
     - taken at most 3T + 6P = 146.1 ns after ``apb_presetn`` falls
     - new access takes one more than 8P = 160 ns after
     - 13.9 ns

The first two rows bound the APB period. The core sees a slave reset only
if P exceeds 2T = 17.4 ns, and the slave sees a core reset only if 2P stays
under 7T = 60.9 ns, that is P under 30.4 ns. The last three rows hold over
that whole range.

The slave's internal reset releases at the second ``apb_pclk`` edge after
the pin rises, so even a short pulse keeps it low for more than one APB
period, which is more than two core periods. The core's internal reset can
be low for just over one core period, which may fall between two APB edges,
so the slave's copy is taken from the drained core reset instead.

The last request that the slave can launch after ``rst_n`` falls flips on
the edge where its view of the core reset asserts. It reaches the strobe at
most six core periods later: one to the first edge, one if the first stage
resolves late, three more stages and the edge that acts. The core leaves
reset more than one period after ``rst_n`` falls and keeps the strobe blocked
up to the sixth edge after that, so the request is dropped. Its access has
already ended with ``apb_pslverr``. The first request after the reset can be
launched at the third APB edge after the core leaves reset, since
``CORE_RESET`` clears at the second, and it needs at least four core periods.
A drain of five edges would leave no margin for the first case, and one of
eight would drop the new request, so that its access never ends.

After a slave reset the core can still take a request until its copy
asserts, up to 3T later, and the acknowledgement then needs up to six APB
periods. The slave leaves reset more than one period after ``apb_presetn``
falls and launches a core access six edges later at the earliest, then
accepts an acknowledgement from the following edge. A drain of four edges
would miss by 6.1 ns.

Four assertions in ``ceq_regs`` check the crossing in every simulation. A
strobe must use a held word that was still for the three ``clk`` edges
before it, and must answer a request that was launched since the previous
strobe or the last slave reset. On the bus side, a completion must read a
snapshot that was still for the three ``apb_pclk`` edges before it, and must
follow a strobe made since the access was launched.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_mode`` and
``scan_en`` are 1, clock gates are forced on through their test enable, and
the reset synchronizers, drains and reset copies are bypassed. Eight chains are stitched, seven on
``clk`` and one on ``apb_pclk``. Chains never mix clock domains and never end
on a synchronizer's first stage.

Port registers
--------------

Every data and valid input of the sample, transform and demapper links goes
straight into its port register, with only buffers between the pin and the D
input, so the whole input budget is left for the wire. An input register
that holds its word while ``ready`` is low does so on a gated clock, never
through a load mux, and a condition on an input is applied behind its
register. For example, ``tfm_rsp_valid`` is registered as it comes
(``port_offered``), and a pair counts only if ``tfm_rsp_ready`` was high in
the same cycle (``port_was_ready``), which takes the pair in the same cycle
as an AND in front of the register would.

Two kinds of input keep logic in front of their first register. The ready of
each outgoing stream drives the load of that port's output registers through
one mux a flop, because a registered ready loses or repeats a word (design
review R4). The APB control inputs pass the address decode into the bus state
machine, because ``ID`` and ``BUS_STATUS`` answer without wait states. The
APB budget leaves 9.7 ns for that decode. Only the held word of the register
crossing takes APB pins directly.

.. list-table:: First register of every input
   :header-rows: 1

   * - Input
     - First register
     - In front of it
   * - ``smp_valid``, ``smp_i``, ``smp_q``, ``smp_frame_start``
     - ``u_capture`` ``port_valid``, ``port_i``, ``port_q``,
       ``port_frame_start``
     - nothing
   * - ``tfm_rsp_valid``
     - ``u_equalizer.port_offered``
     - nothing
   * - ``tfm_rsp_x_i``, ``tfm_rsp_x_q``, ``tfm_rsp_h_i``, ``tfm_rsp_h_q``,
       ``tfm_rsp_index``, ``tfm_rsp_last``
     - ``u_equalizer.port_word``, clock gated by ``tfm_rsp_ready``
     - nothing
   * - ``tfm_req_ready``
     - ``u_canceller`` ``port_valid`` and ``port_word``, the skid pointer and
       count, ``body_done``
     - load mux and skid logic
   * - ``dmp_ready``
     - ``u_equalizer`` ``dmp_*`` output registers, ``go``, the output skid
       count and pointers
     - load mux and skid logic
   * - ``apb_pwrite``, ``apb_paddr[5:2]``, ``apb_pwdata[13:0]``
     - ``u_regs`` ``held_write``, ``held_address``, ``held_data``, clock
       gated by ``launch``
     - nothing
   * - ``apb_psel``, ``apb_penable``, ``apb_paddr``
     - ``u_regs`` ``bus_state``, ``ready``, ``error``, ``read_data``
     - address decode and bus state machine
   * - ``clk``, ``apb_pclk``, ``rst_n``, ``apb_presetn``, ``scan_mode``,
       ``scan_en``, ``scan_in``
     - none: clock trees, reset synchronizers, clock-gate test enables,
       scan flops after stitching
     -

``apb_pwdata[31:14]`` are loaded into the held word as well, but no register
reads them and synthesis drops them.

Floorplan
---------

The outline follows the synthesized netlist. Utilization is taken as
OpenROAD reports it, the standard cells (logic, spares, clock and repair
buffers, no fill) plus the macros over the core area, and must lie between
52% and 54% on the final database. The floorplan hook measures the cell area
after scan replacement, adds 2% for spares and 23% for the repair and clock
buffers still to come, and sizes a 3:2 core at 53.5% on whole rows and sites.
The buffer share was 15% at first, but the tree and its hold repair took the
cells from 1.03 to 1.30 mm2 (``runs/cts_2.rst``), which left the core at 55%.
That growth held a tie cell for every tied pin, 7,592 of them (0.055 mm2),
most on the reset pins of flops without a reset. The hook now shares each tie
among up to eight cell pins of one module before it measures the area, and
after global placement the shared pins are grouped again by 50 um bins, so
that a tie sits among its pins. Macro pins and ports keep a tie each.

The die must stay within 5.6 mm2, so the hook then takes rows off the core
until the die is within 5.595 mm2. With the repaired RTL's 80,724 cells the
share alone gave 510 rows and a die of 5.637 mm2 (``runs/signoff_13.rst``).
The margins between core and die are 4.8 um at the west and east edges and
one row, 3.78 um, at the north and south, since the pins' wires run straight
into the core. With two rows at the north and south the cap left 508 rows,
whose core of 5.531 mm2 would have read about 54.1% with ``signoff_13``'s
cells before the timing ECO; one row leaves 509, the outline of the table
below.

The tree stage and global route of ``route_21`` left 2,006 hold buffers
(32,760 um2, 2.0% of the cell area), repaired on estimated wires to margins
that the routed timing does not need, and the timing ECO's own hold buffers
and spares then took the outline to 54.10%. The ECO takes out, before its own
repairs, each hold buffer whose hold slack at both corners exceeds its own
delay by the hold margin and 0.05 ns, in order of slack, with the timing
brought up to date after each, until the utilization is down to 53.7%
(``flow/eco.tcl``); on ``route_21``, with a target of 53.8%, that was 598 of
them. The cause lies in the tree stage's hold margins, which have not been
lowered.

.. list-table:: Outline of the repaired RTL (floorplan of ``route_29``, ``runs/signoff_14.rst``)
   :header-rows: 1

   * - Quantity
     - Value
   * - cells after scan replacement, with 2,114 shared ties
     - 1.315 mm2
   * - cells planned, with spares and buffers
     - 1.644 mm2
   * - nine macros (784.48 by 191.34 um each)
     - 1.351 mm2
   * - core, (1.644 + 1.351) / 0.5375, then 510 rows capped to 509
     - 5.553 mm2, 2,886.2 by 1,924.0 um
   * - die, with 4.8 um at the west and east and 3.78 um at the north and south
     - 2,895.8 by 1,931.6 um, 5.594 mm2

The macros stand in two stacks flush with the west and east core edges. Each
facing pair has its lower macro mirrored (MX) so that its pins, on the bottom
edge of the master, face up into a channel that the upper macro (R0) faces
down into. The frame-buffer channels are 150 um wide and the history
channel 180 um, because it carries about 280 nets (two read words, two write
words and the addresses) past the merge unit at its mouth. At 120 um the
middle west channel overflowed near its mouth in ``route_13`` and
``route_14``, where the per-channel read registers and the stack's select
meet the read words. The channels hold the registers on every ``A_DOUT`` bit,
the address select and the read enable and select of each macro, in bands
of five rows along the pin edges. Each stack's read register
(``g_stack[s].data``, 56 flops) takes the words of its own channels only, so
it is held during global placement as a block of eight rows 20 um off the
stack's inner edge, level with the mean pin edge of the stack's frame-buffer
macros. Left to the placer in ``route_13``, the west one sat in the centre
column 400 to 700 um from its stack, and all five channels' words ran out
through one channel mouth, where global routing overflowed.
The middle of each channel is kept free of cells, because every wire between
a channel and the rest of the block must leave through the channel's mouth
on the centre-column side. An 80 um channel ran out of horizontal tracks
there (``runs/route_2.rst``).

Each pin edge sits 1 um inside a 7.2 um global-routing cell (grid origin at
the die corner), so that the routing cell holding a row of pins lies almost
wholly in the channel, where it keeps its capacity.

.. list-table:: Macro stacks, from the south edge
   :header-rows: 1

   * - Stack
     - Order
   * - West
     - ``u_fb[0]`` MX, channel, ``u_fb[1]`` R0, gap, ``u_fb[2]`` MX, channel,
       ``u_fb[3]`` R0, gap, ``u_fb[6]`` MX
   * - East
     - ``u_fb[4]`` MX, channel, ``u_fb[5]`` R0, gap, ``u_hist[0]`` MX, channel,
       ``u_hist[1]`` R0

Macros that stand back to back keep at least 2 um apart, ordinary macro
spacing (8.1 um after the alignment step). Abutted, their NWell strips were
0.92 um apart, which the sign-off run's well deck flagged on its stand-ins of
the macros. The west stack is 5 x 191.34 + 2 x 150 + 2 x 2 = 1,260.7 um tall
before the alignment steps, the east stack 4 x 191.34 + 150 + 180 + 2 =
1,097.4 um. The centre column between the stacks is 2,886.2 -
2 x 784.5 = 1,317.2 um wide. The correlator takes the centre column, the
merge unit sits at the mouth of the history channel with the equalizer in the
north-east corner beside the demapper pins, and the canceller and the
transform port registers take the north band. Capture, the registers and the
reset synchronizers sit in the north-west corner beside the west pins. No
north pin sits above a macro: the transform link's 112 pins share the centre
column, about 10 um a pin.

Macros block Metal1 to Metal4, so only Metal5, which runs east and west,
crosses them, and no wire can go north or south over a stack. A net with pins
in two channels of one stack, or in a channel and the corner above the
stack, would need a detour through the mouths that the placer cannot see.
After global placement each such net is split: the pins in every zone but
the driver's hang behind a buffer at that zone's mouth, with at most eight
loads to a buffer. Every remaining wire then has a route of its plain
Manhattan length. The scan chains visit each channel in one stretch that
enters and leaves at the mouth.

Every flop that a signal port of the sample, transform, demapper or APB
link reaches directly is held 12 um inside its pin during global placement,
so that the placer pulls the logic behind it toward the edge. A flop that
drives macro inputs and nothing else (the history write data) is held in the
fourth and fifth rows of its pin band, beside its pins, in the same way. Out
in the logic such a flop drove 0.15 pF of wire into ``u_hist[1]``, where the
hold repair at global route stalled.

Power grid
----------

The grid has Metal1 rails under every row, TopMetal1 straps (2.2 um wide on a
75.6 um pitch) that are also the block's supply pins, Metal5 straps over the
core, and a Metal5 grid over every macro (2 um straps on a 20 um pitch) that
crosses the macro's ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins on Metal4 and
joins TopMetal1. TopMetal2 is left to the chip.

The rails join TopMetal1 by via stacks. The core's Metal5 straps run parallel
to the rails and join only TopMetal1, because joining them to the rails
stopped the grid generator (PDN-0179). Each is 1.2 um wide in the middle of a
row, VDD and VSS four rows apart, on a 151.2 um pitch. A 2 um strap came so
near the rails' via stacks that the rails beside it lost every connection
(PDN-0178). At this pitch the straps take about 2% of the Metal5 tracks,
which matter because Metal5 is the one layer that crosses the macros. The
static drop was 0.35% without them (``power_1``), so they are sized for the
routing and not for the drop. The limit is 3% on each rail.

Spares
------

Spare clusters of about 2% of the final cell area are placed after global
placement among the cells of every unit, the merge unit, the equalizer and
the register block included. They are sized at 2.4% of each unit's cell area
at that point, because the tree and the repairs still add 15 to 20% to the
area (``route_5`` ended at 1.67% from 2%). A region of the floorplan (the
corners over the stacks, the north band, the centre column and each pin
channel) that no unit's clusters reached gets a cluster amid its own cells. A cluster holds four NAND2 and four NOR2, two
each of NAND4, NOR4, AOI22, OAI21, MUX2, XOR2, inverters and buffers, and two
scan flops, with every input tied. A group beside the merge unit's ``keep``
register holds 16 MUX2, six NAND4, six NOR4, two NOR2 and two buffers for the
threshold change. Spare flops hang on ungated ``clk`` leaves, or on
``apb_pclk`` in the register block, and sit in the scan chains.

Respin
------

The next stepping adds two changes as a metal change of the routed base
database. No cell is added, removed or moved. The change rewires spare cells
and three groups of hook cells that the base carries for this purpose. The
RTL, model and case-generator changes are kept as patches,
``eco/change_a.patch`` and ``eco/change_b.patch``, against the base sources.
``make respin-rtl`` applies both to a copy in ``build/respin`` and stops if
either does not apply exactly, ``make respin-cases`` regenerates the cases
there from the patched model, and ``make respin-bench`` runs the testbench on
the patched copy. The sign-off command runs a bench from the project root,
and the testbench reads its cases by a path from the folder that it runs in,
so the copy's testbench names its cases under ``build/respin``
(``scripts/respin_design.py``, which stops if a testbench names no case
folder). Before this, the respin's sign-off run of the respin on ``eco_8``
read the base revision's cases and failed six of its twelve bench runs on
expected words and STATUS (and with them coverage, mutants, the gate-level
runs, power and IR); the bench on the patched RTL passed 16 of 16 items once
the path was moved.

Change A (hysteresis). The drain comparator of the merge compares with
``T`` for the store's admission in iteration 1 and with ``T_k`` for the keep
of iteration 2. In the respin it passes a tap whose ``h1[d]`` is nonzero on
either rail from half that threshold, rounded down (``mag >= T >> 1`` in
iteration 1, ``mag >= T_k >> 1`` in iteration 2). For example, with
``T_k = 200`` a tap of magnitude 120 is dropped in iteration 2 if its
history is zero and kept if it is not. The prune to ``T_f`` compares the
stored magnitudes alone and ignores the history (design review R21), so the
change has no effect on the store. In the base both comparators see the same magnitude, and a tap with a
zero history is decided by the drain comparator and any other tap by the
comparator of the average (stage 6), so only the average comparator has to
see the half threshold. It
takes its threshold through 14 kit multiplexers of its own
(``g_average_threshold[k].u_select``, which select between ``T`` and
``T_k`` by the iteration flag ``second``). The respin
moves both data inputs of multiplexer ``k`` to the nets on the data inputs
of multiplexer ``k + 1``, which carry bit ``k + 1`` of the same source, and
ties both inputs of multiplexer 13 to a spare tie-low net. That is 26 pin
moves and two connections to a spare tie net, with no spare gate. A
synthesized comparator cannot be rewired like this, because the two
comparators share gates on the threshold bits. In a standalone synthesis of
``ceq_merge`` without the hook multiplexers, one inverter of bit 10 feeds
both.

Change B (long-echo status) adds ``STATUS.LONG_ECHO`` (Sunbird-CEQ interface,
"Respin field"). Spare gates beside the merge unit's stage 6 compare the
stage-6 index with 945 and combine it with ``stage_valid[6]``, ``keep`` and
``second``, all plain flops, and a spare flop on ``clk`` registers the
result as ``long_echo_set``. Taps enter the pipeline only while a merge
runs, so the state machine needs no term. The index is over 945 when
``i9 i8 i7 (i6 + i5 i4 (i3 + i2 + i1))`` is true, which takes seven gates
with the qualifiers. The sticky flop and its four gates sit beside the
register block's ``STATUS`` registers, on ``clk`` and the core reset, and
compute ``long_echo_set + LONG_ECHO (status_write held_data[3])'``, so a set
wins over a clear. The clear is taken from ``u_regs/status_write`` and
``held_data[3]``, and the flop's output takes over the only load of
``u_regs/status_reserved``.

.. list-table:: Hook cells in the base
   :header-rows: 1

   * - Instance
     - Cell
     - Net kept
     - Respin use
   * - ``u_merge/g_average_threshold[0..13].u_select``
     - ``sg13g2_mux2_1``
     - ``average_threshold[k]``
     - A: data inputs move one bit down
   * - ``u_regs/u_status_write``
     - ``sg13g2_and2_1``
     - ``status_write``
     - B: clear of ``LONG_ECHO``
   * - ``u_regs/u_status_reserved``
     - ``sg13g2_inv_1``, input tied high
     - ``status_reserved``
     - B: its load moves to the ``LONG_ECHO`` flop

The hooks are kit cells so that synthesis keeps their nets and the
floorplan stage does not rename them (a plain tie cell is replaced there by
the tie repair). All three keep their names and cells through placement
and the clock tree (``route_16`` and ``route_17``). Their input nets do not
keep names, though. The repairs put buffers in front of input ``A0`` of
multiplexers 8 to 13, and input ``A1`` of multiplexer 13 sits on
``frame_threshold[13]``, the register that synthesis kept for bit 13 of both
frame thresholds. The script therefore takes each new net from the pin of
the next multiplexer and never from a net name. The flops that change B reads keep their names, and in
``u_merge`` the stage-6 index is ``index[60]`` to ``index[69]``.

How the script finds its cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``eco/respin_map.tcl`` makes the connections, and ``eco/respin.tcl`` runs it
on a routed database and routes the changed nets. The hooks are found by
name and checked for their cell type, and a register by its name in front
of the ``$`` that synthesis appends. Spares are found by name, type and
place, so the script serves any placement of this RTL. A spare is free while
each data input sits on a tie net and its output drives nothing but a scan
input.

- Each gate of change B is the free spare of its type nearest to the
  centroid of the registers that its half reads: the stage-6 index,
  ``stage_valid[6]`` and ``keep`` for the set, and the two hooks and the
  ``STATUS`` read gate for the sticky bit. A flop must also reach ``clk``
  from its clock pin through buffers alone.
- A signal is taken from the net of its buffer tree nearest to the gate that
  still has room under the kit's fanout limit of 8.
- A wire longer than 400 um gets spare buffers, each the free one within
  400 um that brings the signal nearest to its load, because the spare gates
  and flops are the kit's smallest drives.
- The set flop takes its D input through the free spare buffer nearest to
  it. Without it, the two gates from ``index[69]`` to that flop missed hold
  by 0.0006 ns at the fast corner (``respin_5``); with it the respin's slack
  check passes (``respin_6`` and ``respin_8``, runs record ``signoff_12``).
- The two new flops take their resets from the trees that reset
  ``u_merge/kept_overflow_set`` and ``u_regs/status[0]``, whose always
  blocks they join in the RTL.

The script prints every spare that it takes, with its type and place, and
the gate count of each change. It stops with a ``FAIL`` line when a hook,
register or spare is missing or a change takes more than 30 cells, and
again after routing when a cell has moved, changed type or appeared, or a
connection does not read back. The fault ``respin_hook_missing`` of the
respin's configuration removes multiplexer 5 and expects that stop.

The routing keeps every wire and the fill of the base. Only the nets that
gained or lost a pin lose their wires and go through an incremental global
route and the detailed router, with no antenna repair, since a diode would
be a new cell. Read back from a routed database, the router's first pass
marks hundreds of spacing violations away from any changed net (845 on
``route_5``, 609 of them on Metal1), and the next two passes cleared only
nine. The router is therefore capped at ``RESPIN_ROUTE_PASSES`` passes (4),
and the script fails on any marker whose sources name a changed net or
cell.

Without a diode, a changed net's antenna ratio depends on its layers alone.
In ``respin_3`` on ``eco_9`` three rerouted nets ran long on Metal3 into an
input before any higher layer joined their driver, and the sign-off run's
antenna check read Metal3 ratios of 392.22 (``u_merge/keep`` at
``u_merge/fanout5248/A``), 276.79 and 241.04 against 200 (``signoff_10``).
The global router's own antenna repair does not serve, because with the
base's nets routed it works on detailed routes and inserts only diodes. The
respin therefore edits the guides of its changed nets after the incremental
global route: a guide on Metal2 or Metal3 that runs longer than 60 um keeps
its layer only in its end tiles and where another guide of the net meets it,
gets the layer above in those tiles, and the run itself goes two layers up,
on the layer of the same direction (Metal4 over Metal2, Metal5 over Metal3).
There, at the layer that joins the driver, the run no longer counts against
the input below. A changed net that still breaks a rule after the detailed
route loses its wire, hops on runs of half and then a third of that length,
and is routed again, up to two more times. On ``eco_10`` (``respin_4``) and
``eco_12`` (``respin_5``) 31 runs of 21 changed nets hop, among them the three
nets of ``respin_3``; the router ends at 0 markers, no changed net breaks a
rule in OpenROAD's check, and the sign-off command's antenna check passes
(``signoff_11``).

.. list-table:: Spare cells of change B on route_16 and route_17 (one placement)
   :header-rows: 1

   * - Place
     - Cells
   * - merge unit, stage 6 (cluster ``spare_u_merge_18``)
     - 2 NOR4, 2 NAND2, 2 NOR2, 1 NAND4, 1 scan flop
   * - register block, beside ``STATUS`` (cluster ``spare_u_sched_0``)
     - 3 NAND2, 1 INV, 1 scan flop
   * - ``second`` into the merge part
     - 1 BUF
   * - ``long_echo_set``, 1.3 mm from flop to flop
     - 5 BUF

That is 11 gates and two flops, and 17 gates with the repeaters, against the
limit of 30. The nearest copy of ``second`` with room lies over 400 um from
the merge part, which explains its buffer. The merge comparator group of
``flow/spares.tcl`` stays unused, because change A needs no gate and the
cluster at stage 6 lies nearer than the group at ``keep``. The status
registers sit beside the scheduler in the centre column, so the sticky flop
comes from the scheduler's cluster on ``clk`` and not from the register
block's own clusters, whose flops hang on ``apb_pclk``.

Layers below Metal1
~~~~~~~~~~~~~~~~~~~

The respin may change only the metal and via layers from Metal1 up, and
``make xor`` holds it to that. It compares ``XOR_RESPIN`` (by default the
``respin`` variant's ``6_final.gds``) with ``XOR_BASE`` (by default the timing ECO's ``6_final.gds``, the
database that the respin starts from) on every other layer and fails on any difference, or when a file or the kit's layer
tables cannot be read. The flow's final GDS has the standard cells' and
SRAMs' own layouts merged in, so the check sees their transistors and not
their abstracts.

The layers that may differ are taken at run time from the kit's stream map
(``sg13g2.map``): Metal1 to Metal5, TopMetal1 and TopMetal2, and the vias
between them, each with every datatype (drawing, pin, text, fill). Every
other layer number is compared, whether or not the kit's layer table
(``sg13g2.lyp``) names it, so the wells, active area, implants, poly and
contacts are compared along with the marker and boundary layers. On
``route_5`` these layers hold shapes:

.. list-table:: Layers compared on route_5
   :header-rows: 1

   * - Layer
     - GDS
     - Polygons
   * - Activ
     - 1/0
     - 6,722,474
   * - GatPoly
     - 5/0
     - 4,930,101
   * - Cont
     - 6/0
     - 14,661,084
   * - pSD
     - 14/0
     - 2,054,158
   * - DigiBnd
     - 16/0
     - 363,735
   * - SRAM
     - 25/0
     - 336,960
   * - NWell
     - 31/0
     - 1,323,232
   * - Recog.diode
     - 99/31
     - 504
   * - prBoundary.boundary
     - 189/4
     - 657,845

The TEXT layer (63/0) holds only the SRAMs' labels. Labels carry no mask
data and are not compared.

Each layer of the two top cells is XORed as if flat, so a change in a cell's
own layout shows at every placement of the cell, and a moved placement shows
where it was and where it went. We run it in KLayout's deep mode on two
threads. Both layouts keep their hierarchy there, and a cell that is the
same in both is worked once. The polygon counts are those of the deep store,
which splits large polygons, so they run above the shape counts of the file.
For each layer the check prints the polygons of both files and of the XOR,
and the corners (um) of the first five differences. Note that an XOR sees
merged geometry. A shape that moves under another shape of its own layer
does not show, and on prBoundary the die's own box covers every cell's
outline, so a moved cell shows on its device layers but not there.

.. list-table:: Trial on route_5's GDS (two threads)
   :header-rows: 1

   * - Respin GDS
     - Result
     - Time
   * - copy read and written by KLayout
     - PASS on 9 layers
     - 107 s, 17 s of it reading
   * - the same copy with its lowest logic cell, an ``sg13g2_sdfrbpq_1`` at
       (90.96, 215.24) um, moved 2.88 um east (``tests/faults/cell_moved.py``)
     - FAIL with 336 polygons on Activ, GatPoly, Cont, pSD and NWell
     - 234 s
   * - the base's GDS itself, flat XOR in tiles of 200 um
     - PASS
     - 503 s

The runs peaked below 1 GB of memory. On the moved copy a flat XOR in tiles
found exactly the same difference area on every layer (for example
22.245 um2 on Activ), which is how we checked that the deep mode sees a
moved placement in full. ``make xor-test`` runs the check on
small layouts that ``tests/cases/xor/make_gds.py`` writes: an identical copy
and a copy with only Metal1, Via1 and Metal2 changed must pass, while a copy
with one cell moved 2.4 um and one with a gate widened by 0.1 um in every
placement of its cell must fail. A missing GDS and a missing kit must fail
as well.

Sign-off of the respin
~~~~~~~~~~~~~~~~~~~~~~

The configuration ``ceq_top_respin`` includes the same limits as the base.
Its ``[frozen]`` table compares the respin with the base's final database
and keeps placement, the layers below Metal1, pins, outline and the clock
tree, and its goals allow no added, removed, resized or moved cell. The
equivalence check compares the respin's netlist with the synthesis of the
patched RTL that ``make respin-synth`` writes, and the ``rtl`` check reads
the patched copy of ``make respin-rtl``.

.. list-table:: Respin checks before routing (make respin-map)
   :header-rows: 1

   * - Start
     - ``frozen``
     - ``equiv``
     - ``rtl``
   * - ``route_16`` after the tree
     - pass
     - pass
     - 2,459 registers and 56 SRAM inputs differ, the same count as the
       base RTL against the base database, none of them in either change
   * - ``route_17`` after the tree
     - pass
     - pass
     - not run

The ``rtl`` differences lie in the correlator, canceller, equalizer and the
merge unit's store, and they belong to the base. The routing steps were
tried on ``route_5``'s final database with a trial mapping of three spares,
since that RTL has no hooks. The route, final report and GDS took 54
minutes on four threads, most of it in the router's pin access and its two
passes. ``frozen``, the sign-off command's ``routing`` check and ``make
xor`` passed on the result, and the router's passes had rerouted 448 nets
around their markers. No routed
database of the frozen RTL has been through the respin yet, so its routing,
timing and ``make xor`` are still open.

Scan
----

Every flop is replaced by its scan twin before the grid is built, and eight
chains are stitched by location after global placement: chains 0 to 6 on
``clk``, about 1,260 flops each, and chain 7 on ``apb_pclk``. Each chain
starts on the flop nearest its ``scan_in`` pin and ends on the one nearest
its ``scan_out`` pin, so that the port paths are short and see the clock
arrival that the port budgets assume. In ``route_5`` chain 2 began in the
merge unit, 1.5 mm from its pin, and held the worst hold miss. The first stage
of every synchronizer is kept next to its second stage, so no chain ends on
it.
