Sunbird-CEQ interface
=====================

``ceq_top`` has five interfaces: the sample input and the APB slave on the
west edge, the transform-engine link on the north edge and the demapper link
on the east edge, plus clock, reset and scan. The processing that lies behind
them is given in the Sunbird-CEQ specification. Every rule that the testbench
checks is stated here once.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 115 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``smp_valid``
     - in
     - 1
     - ``clk``
     - a sample is present
   * - ``smp_i``, ``smp_q``
     - in
     - 12 each
     - ``clk``
     - sample, two's complement
   * - ``smp_frame_start``
     - in
     - 1
     - ``clk``
     - the sample is the first guard sample of a frame
   * - ``tfm_req_valid``
     - out
     - 1
     - ``clk``
     - a body sample or tap is offered to the engine
   * - ``tfm_req_ready``
     - in
     - 1
     - ``clk``
     - the engine takes it
   * - ``tfm_req_i``, ``tfm_req_q``
     - out
     - 14 each
     - ``clk``
     - body sample or tap
   * - ``tfm_req_kind``
     - out
     - 2
     - ``clk``
     - 0 body sample, 1 tap, 2 body sample that arrived too late, 3 restart after a core reset
   * - ``tfm_req_last``
     - out
     - 1
     - ``clk``
     - last body sample (3,779) or last tap (1,023)
   * - ``tfm_rsp_valid``
     - in
     - 1
     - ``clk``
     - a subcarrier pair is offered
   * - ``tfm_rsp_ready``
     - out
     - 1
     - ``clk``
     - the equalizer takes it
   * - ``tfm_rsp_x_i``, ``tfm_rsp_x_q``
     - in
     - 16 each
     - ``clk``
     - subcarrier of the body
   * - ``tfm_rsp_h_i``, ``tfm_rsp_h_q``
     - in
     - 16 each
     - ``clk``
     - channel response of that subcarrier
   * - ``tfm_rsp_index``
     - in
     - 12
     - ``clk``
     - subcarrier index, passed to ``dmp_index``
   * - ``tfm_rsp_last``
     - in
     - 1
     - ``clk``
     - last pair of a body, passed to ``dmp_last``
   * - ``dmp_valid``
     - out
     - 1
     - ``clk``
     - an equalized symbol is offered
   * - ``dmp_ready``
     - in
     - 1
     - ``clk``
     - the demapper takes it
   * - ``dmp_sym_i``, ``dmp_sym_q``
     - out
     - 12 each
     - ``clk``
     - symbol with 8 fraction bits
   * - ``dmp_csi``
     - out
     - 8
     - ``clk``
     - channel-state weight
   * - ``dmp_index``
     - out
     - 12
     - ``clk``
     - subcarrier index
   * - ``dmp_last``
     - out
     - 1
     - ``clk``
     - last symbol of a body
   * - ``apb_pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``apb_pclk``
     - APB control
   * - ``apb_paddr``
     - in
     - 8
     - ``apb_pclk``
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_pclk``
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - ``apb_pclk``
     - APB completion and error
   * - ``scan_mode``, ``scan_en``
     - in
     - 1 each
     -
     - 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - shift
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - shift
     - chain outputs

Streaming links
---------------

The sample input is a valid-only link. A sample is taken at each rising edge
of ``clk`` with ``smp_valid`` high. Samples come on average at the nominal
rate within 500 ppm (one every 15.21 cycles), and never two within 12 cycles.
The block also runs at any faster sustained rate up to one sample every 12
cycles, but the hold-off that the engine may apply (below) then shrinks, to
7,400 cycles at one sample every 15 cycles and to 1,700 at one every 12.
Samples that run ahead of the nominal rate after a gap shorten it in the
same way. Without hold-off the schedule fits a frame at any rate down to 12
cycles a sample.

The transform request, transform response and demapper links are
valid/ready links. A word moves at a rising edge where both ``valid`` and
``ready`` are high. Once ``valid`` is high it stays high, with the word
unchanged, until the word moves. ``ready`` may change at any time and may
depend on ``valid``, and ``valid`` never depends on ``ready``. Every word is
sent exactly once, in order.

A frame produces one body of 3,780 samples followed by its 1,024 taps on
``tfm_req_``. The engine answers with 3,780 pairs on ``tfm_rsp_``, and the
equalizer sends one symbol for each pair, in order, with the index and last
flag of its pair. The equalizer has no notion of frames: it accepts pairs
whenever ``tfm_rsp_ready`` is high. Its latency, from the edge at which a
pair moves on ``tfm_rsp_`` to the first edge at which its symbol is offered on
``dmp_``, is at most 13 cycles while ``dmp_ready`` is high. ``tfm_rsp_ready``
comes straight from a register.

At the nominal sample rate (within 500 ppm) the engine may hold
``tfm_req_ready`` low for up to 7,800 cycles before a body without loss,
counted from the first edge at which body sample 0 is offered. That covers
two other clients' transforms of 3,780 cycles each, the longest that a body
waits when the engine serves its three clients in turn. A longer hold-off
makes the head of the body stale, and each such sample is sent with kind 2
and sets ``STATUS.STREAM_LATE``. The stale samples lie ahead of the point
where the stream overtakes capture. The head of the body is sent in groups
of 56, so a sample up to 56 after a stale one may also be sent with kind 2.

The engine is shared with two other clients and is not reset with this
block, so both transform links start afresh after every core reset,
power-on included. The first word that the block then offers on
``tfm_req_`` is a single restart word with ``tfm_req_kind`` 3,
``tfm_req_i`` and ``tfm_req_q`` 0 and ``tfm_req_last`` 1. ``tfm_req_valid``
rises with it after the third rising edge of ``clk`` after ``rst_n`` rises,
which is the first edge at which the core runs, so the engine can take it at
the fourth edge at the earliest. It stays offered until the engine takes it,
and it comes before any body sample. On this word the engine drops whatever
it holds of this client's input and every pair that it still owes the
client. No other word has kind 3, and the restart does not count in
``FRAMES``.

On the response side the equalizer drops pairs after every core reset until
the first pair with ``tfm_rsp_index`` 0. It takes the dropped pairs under the
usual ``tfm_rsp_ready`` rule, and no symbol of a dropped pair reaches
``dmp_``. The pair with index 0 and every pair after it are equalized as
normal. For example, if ``rst_n`` is asserted while the engine returns pair
2,000 of a body and the engine still sends pairs 2,001 to 3,779 after the
reset, all of them are dropped, and the first symbol after the reset is that
of pair 0 of the next body.

Registers
---------

The APB slave is APB3 with byte addresses. ``apb_paddr[1:0]`` must be zero.
An access to an address that is not listed, or with ``apb_paddr[1:0]``
nonzero, completes with ``apb_pslverr`` high, reads zero and has no effect.
A write to a read-only register is ignored without an error. Fields that are
not listed read zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Fields (reset value)
   * - 0x00
     - ``ID``
     - RO
     - APB
     - [31:0] 0x5CE0_0100
   * - 0x04
     - ``BUS_STATUS``
     - RO
     - APB
     - [0] ``CORE_RESET``, 1 while the core domain is in reset (1)
   * - 0x10
     - ``CONFIG``
     - RW
     - core
     - [7:0] ``THR_MULT`` (24), [9:8] ``AVG_SHIFT`` (2)
   * - 0x14
     - ``THR_MIN``
     - RW
     - core
     - [13:0] ``THR_MIN`` (64)
   * - 0x18
     - ``SFI``
     - RW
     - core
     - write [7:0] index to load; read [7:0] index of the latest frame start (0), [8] ``LOAD_PENDING`` (0)
   * - 0x1C
     - ``STATUS``
     - RW1C
     - core
     - [0] ``KEPT_OVERFLOW``, [1] ``STREAM_LATE``, [2] ``MARK_ERR``, [3] reserved, ``LONG_ECHO`` in the respin (all 0)
   * - 0x20
     - ``NOISE``
     - RO
     - core
     - [15:0] noise level ``N`` (0), [29:16] threshold ``T`` (64)
   * - 0x24
     - ``FRAMES``
     - RO
     - core
     - [15:0] bodies streamed since reset, wrapping (0)
   * - 0x28
     - ``KEPT``
     - RO
     - core
     - [5:0] list entries of the last iteration 2 (0), [21:16] kept-store entries of the last iteration 1 (0)

APB-side registers complete without wait states. An access to a core
register crosses to ``clk`` and back, so ``apb_pready`` stays low for six or
seven ``apb_pclk`` cycles at 115 and 50 MHz, depending on the phase of the
two clocks. A write reaches the core at the ``clk`` edge at which the core
applies it, and it completes only after that, so a later read returns the
new value. A read returns a snapshot of the whole register taken in one
``clk`` cycle. ``FRAMES`` counts a body at the ``clk`` edge after its sample
3,779 is taken, whatever its kind.

``CONFIG`` and ``THR_MIN`` are sampled once a frame, for its first pass, and
hold for that frame. Frame k samples them at the fourth ``clk`` edge after
the edge that takes sample 750 of frame k+1, counted from its marker as
sample 0, or sample 751 when k is odd, because the ring word that holds
sample 750 is then written with 751. If the previous frame's processing ends
later, they are sampled when it ends. For example, frame 0 samples them four
edges after the edge that takes sample 5,475 after the first marker. After a
reset, guard 0 is processed first, without a body (Sunbird-CEQ
specification, Frame schedule). It samples them four edges after the edge
that takes sample 751 after the first marker, where the ring word of sample
750 is written, and its counts are the first that ``KEPT`` shows, with 0
list entries.

A written ``SFI`` value of 200 or more loads the value less 200.
``SFI.LOAD_PENDING`` is 1 from the write until the frame start that takes
the value. A value written before the first frame start after a reset loads
there, so frame 0 carries it.

Each ``STATUS`` bit is set at the ``clk`` edge given below and stays set
until software clears it or the core is reset.

.. list-table::
   :header-rows: 1

   * - Bit
     - Set when
     - Set at
   * - ``KEPT_OVERFLOW``
     - iteration 1 or 2 of a frame, or of guard 0 after a reset, has more
       than 32 taps at or over its threshold (Sunbird-CEQ specification,
       Merge)
     - an edge of the frame's processing, at least 93 cycles before the
       first edge at which the body's sample 0 is offered
   * - ``STREAM_LATE``
     - a body sample is sent with kind 2
     - the second edge before the first edge at which the body's first kind
       2 sample is offered, or earlier while ``tfm_req_ready`` low holds that
       sample back
   * - ``MARK_ERR``
     - a marker comes at a frame position other than 0
     - the second edge after the edge that takes the marker

``STATUS`` bit 3 is reserved in the base revision. It reads 0 and a write
to it has no effect, but the base already carries its read term and the
decoded ``STATUS`` write strobe, so the respin can add the field by a metal
change.

Respin field
~~~~~~~~~~~~

The respin revision defines ``STATUS`` bit 3 as ``LONG_ECHO``. It is set
when iteration 2 of a frame keeps a tap with an index above 945 (946 to
1,023), whether or not that tap enters the index list. It is set at least
31 cycles before the first edge at which body sample 0 of that frame is
offered on ``tfm_req_``. Software clears it by writing ``STATUS`` with bit 3
at 1, through the same crossing as the other core registers. Bits 31:14 of
``apb_pwdata`` are not used by any register.

.. list-table::
   :header-rows: 1

   * - Field
     - Bit
     - Access
     - Reset
     - Core reset alone
     - APB reset alone
   * - ``LONG_ECHO``
     - 3
     - RW1C
     - 0
     - cleared
     - kept

A write of 1 that reaches the core at the edge of a set leaves the bit set,
as for the other ``STATUS`` bits.

The respin's other change keeps a tap whose history is nonzero from half
the threshold that it is compared with, rounded down (``mag >= T >> 1``).
It changes which taps are kept and sent and the counts in ``KEPT``, and adds
no field (Sunbird-CEQ specification, Respin).

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a ``STATUS`` write of 1 that reaches the core at the edge at which a
       hardware set of the same bit takes effect (see Registers)
     - the bit stays set
   * - an ``SFI`` write that reaches the core at the edge that ends a frame
       start. A frame start is the ``clk`` cycle after the edge that takes
       the marker's sample.
     - it loads at the following frame start
   * - two ``SFI`` writes before a frame start
     - the later one loads
   * - a read of a core register in the cycle that the core updates it
     - the old or the new value, whole; the order is free
   * - a ``CONFIG`` or ``THR_MIN`` write that reaches the core at or after
       the edge at which a frame samples them
     - it applies from the next frame
   * - a capture write and a read of the same macro in one cycle
     - the write goes first and the read retries

Resets
------

A reset of one domain alone leaves the other running. Both resets must be
asserted together at power-on.

While ``rst_n`` is low the core is in reset: samples are dropped, and
``tfm_req_valid``, ``tfm_rsp_ready`` and ``dmp_valid`` are low. Core
registers return to their reset values, the frame count and schedule start
again from the next marker, and ``BUS_STATUS.CORE_RESET`` reads 1. The core
leaves reset at the second rising edge of ``clk`` after ``rst_n`` rises, so
samples at the first two edges are dropped and the third edge accepts one.
The transform links then restart as given under Streaming links.

An APB access to a core register while ``CORE_RESET`` is 1 completes at once
with ``apb_pslverr`` high and has no effect. A core-register access whose
``apb_pready`` has not yet risen when ``rst_n`` falls also completes with
``apb_pslverr`` high and has no effect, because a write that the core had
already made is undone by the reset and one that had not yet reached the
core is dropped there. The outcome is fixed at the ``apb_pclk`` edge at which
``apb_pready`` rises, one cycle before the access completes. An access whose
``apb_pready`` is already high when ``rst_n`` falls therefore completes
normally, and the reset then returns the register to its reset value.
``CORE_RESET`` returns to 0 within three ``apb_pclk`` cycles after the core
leaves reset. An access to a core register that starts while ``CORE_RESET``
is still 1 ends with ``apb_pslverr`` and no effect, and one that starts later
completes normally with the usual wait states. No write is made or repeated
after a core reset, whether the number of writes so far is odd or even.

While ``apb_presetn`` is low the APB slave is in reset and the core register
values are kept. An access in progress is abandoned. A write that the slave
had already passed to the core takes effect whole or not at all, and no
write is made or repeated after the reset, whether the number of writes so
far is odd or even. ``apb_pready`` stays low until the slave has left reset,
which is at the second rising edge of ``apb_pclk`` after ``apb_presetn``
rises, and from the next cycle ``ID`` and ``BUS_STATUS`` answer without wait
states. The slave passes no core-register access to the core before the
eighth rising edge of ``apb_pclk`` after ``apb_presetn`` rises, so that the
acknowledgement of an access from before the reset cannot complete a new
one. An access to a core register that starts earlier completes normally
but waits until then. One that starts in the first cycle after the slave
leaves reset therefore has five more wait states than usual, one that starts
in the second cycle has four more, and one that starts in the sixth cycle or
later has none.

In mode ``shift`` (``scan_mode`` and ``scan_en`` high) the outputs carry no
meaning and the eight chains run from ``scan_in[n]`` to ``scan_out[n]``;
``rst_n`` and ``apb_presetn`` are held high.
