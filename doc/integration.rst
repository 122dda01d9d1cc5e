Sunbird-CEQ integration notes
=============================

``ceq_top`` is a hard block for the demodulator's top level. It takes the
sample stream on its west edge, exchanges bodies, taps and subcarrier pairs
with the shared transform engine across its north edge, and sends equalized
symbols to the demapper on its east edge. The ports and registers are
specified in the interface document (Sunbird-CEQ interface). These notes give
what the chip team needs around them.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``clk``
     - 115 MHz core clock. The block's own tree starts at the port, with
       about 3 ns of insertion at the slow corner, so the top should balance
       the block's registers against its own, not the port (see Clocks and
       resets at the top).
   * - ``apb_pclk``
     - 50 MHz bus clock, asynchronous to ``clk``. The register crossing
       needs a period between 17.4 and 30.4 ns, because its reset copies
       are sized for the two clock periods (Sunbird-CEQ specification,
       Register crossing).
   * - ``rst_n``, ``apb_presetn``
     - Asserted asynchronously and released inside the block through its
       own synchronizers. Both must be asserted together at power-on, because
       the far end of each register crossing is cleared by the other
       domain's reset. Afterwards each may be asserted alone, with the
       outcome given in the interface document.

The port budgets (samples 3.5 ns, transform link 5.65 ns, demapper 3.9 ns, APB
10 ns, each way) count from the mean clock arrival at the block's port
registers, so the top must deliver its data against the same reference.

Transform engine
----------------

The engine is shared by three clients. While the samples come at the
nominal rate (within 500 ppm), it may hold ``tfm_req_ready`` low for up to
7,800 cycles before a body of this block without loss, counted from the
first edge at which body sample 0 is offered. That covers two other
clients' 3,780-sample transforms (7,560 cycles at one sample a cycle), which
is the longest that a body waits when the engine takes its clients in turn.
Faster samples leave less (Sunbird-CEQ interface, Streaming links). A longer
hold-off marks the stale head of the body with ``tfm_req_kind = 2`` and sets
``STATUS.STREAM_LATE``, so the engine can drop that body. The engine answers
each body with 3,780 pairs in any rhythm, because the equalizer has no
notion of frames.

After every reset of the core, power-on included, the block's first request
word is a restart (``tfm_req_kind = 3``). The engine must drop this client's
partial body and any results it still owes on it, because the core may have
been reset in the middle of a body. The block drops response pairs until one
with index 0 arrives.

Physical view
-------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Supply pins
     - ``VDD`` and ``VSS`` as TopMetal1 straps over the whole block
   * - Layers used
     - Metal1 to Metal5 for signals, Metal5 and TopMetal1 for the grid.
       TopMetal2 is free for the chip.
   * - Pins
     - samples, APB, clock, reset and scan on the west edge, the transform
       link on the north edge over the centre column, the demapper on the
       east edge
   * - Memories
     - nine ``RM_IHPSG13_1P_512x64_c2_bm_bist``, BIST ports tied off inside
       the block

Scan
----

Eight chains run from ``scan_in[n]`` to ``scan_out[n]``: chains 0 to 6 on
``clk`` and chain 7 on ``apb_pclk``. In shift mode both ``scan_mode`` and
``scan_en`` are high, every clock gate is forced on and the reset
synchronizers are bypassed, so ``rst_n`` and ``apb_presetn`` act directly.
The tester holds both resets high (inactive) while it shifts: a reset edge
then reaches the registers without a synchronizer, and the shift timing
(``constraints/shift.sdc``) holds both ports at 1. In functional operation
``scan_mode`` and ``scan_en`` must be tied low.

Hand-off views
--------------

The chip is given the block as a set of views written from one routed
revision by ``make handoff``. The target reads the flow's results folder of
that revision, the base by default, and writes every view into
``build/handoff/<revision>/``. The ECO and respin variants are handed off the
same way, with the folder named on the command line::

   make handoff HANDOFF_RESULTS=build/flow/results/ihp-sg13g2/ceq_top/eco

Each tool session writes one kind of view, and the models and SPEFs one
corner each. A view whose input is missing is not written, and the target
stops with an error. ``manifest.txt``
lists the views with their sizes and hashes, the results folder they came
from and the commit of the repository that wrote them.

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Source
   * - ``ceq_top.gds``
     - layout, SRAMs included
     - the flow's ``6_final.gds``
   * - ``ceq_top.lef``
     - abstract
     - ``write_abstract_lef`` on ``6_final.odb``
   * - ``ceq_top.v``
     - netlist without supply pins
     - ``write_verilog`` on ``6_final.odb``
   * - ``ceq_top_slow.lib``, ``_typ``, ``_fast``
     - timing model in functional mode
     - ``write_timing_model`` on the netlist and the SPEF of the corner
   * - ``ceq_top_slow.spef``, ``_typ``, ``_fast``
     - parasitics
     - ``extract_parasitics`` on ``6_final.odb``, scaled for the corner
   * - ``ceq_top_func.sdc``, ``ceq_top_shift.sdc``
     - the block's constraints, resolved on the routed tree
     - ``constraints/func.sdc`` and ``shift.sdc``, read over all corners

The netlist leaves out fill and decap cells, which have no signal pin, and
keeps the 252 antenna diodes, so it matches the layout and the parasitics.
The flow's own ``6_final.v`` drops the diodes as well and is otherwise the
same.

The figures in this section come from ``route_5``, the routed base of the
first estimator. They stand until a routed base of the second estimator
exists, and its views will replace them.

Corners
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - SRAM
     - Wire resistance, capacitance
   * - slow
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - 1.17, 1.11
   * - typ
     - ``sg13g2_stdcell_typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - 1, 1
   * - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``fast_1p32V_m55C``
     - 0.83, 0.89

The slow and fast SRAM views are the flow's run-time copies, which give the
read data's capacitance limit in the library's own unit.

Every SPEF is extracted with the kit's OpenRCX rules from a reference
extractor (``IHP_rcx_patterns.rules``), the rules of the flow's own
``6_final.spef``, and the slow and fast ones are then scaled by the factors
in the table. The kit has one such file. Its per-corner files (``min``,
``nom`` and ``max``), generated with open tools, are not used as they stand:
their nominal set gives 1,940 pF of net capacitance over the block on
``route_5``, against 712 pF from the reference rules, and with the ``max``
set the frame buffer's read path misses setup by 17 ns at slow. Their spread
is kept instead.
Against their own nominal set, the ``max`` and ``min`` files scale the
resistance of Metal2 to Metal5 by 1.17 and 0.83 and give 1.11 and 0.89 times
the block's capacitance, and those are the factors above.

Timing models
~~~~~~~~~~~~~

Each model is written in a session that holds only its own corner's
libraries and parasitics. With several corners loaded, the fast model would
take the slow corner's clock-to-output and hide hold misses at the top. The
models are written from the functional constraints with the clocks
propagated and without ``set_driving_cell``, because the model builder would
add the driver's delay at the clock port to every arc.

A model holds, for each input, a setup and a hold check against its clock
port, for each output a clock-to-output table over the load, and for each
clock port the spread of its insertion delay (``min_clock_tree_path`` and
``max_clock_tree_path``). The checks count from the clock port, so they
include the block's tree. The table gives some of the arcs on ``route_5``
(clock-to-output at 1 fF).

.. list-table::
   :header-rows: 1

   * - Arc
     - slow
     - typ
     - fast
   * - ``clk`` insertion, earliest to latest register
     - 2.71 to 3.42 ns
     - 1.75 to 2.20 ns
     - 1.20 to 1.51 ns
   * - ``apb_pclk`` insertion
     - 0.44 to 0.48 ns
     - 0.29 to 0.31 ns
     - 0.20 to 0.22 ns
   * - ``clk`` to ``tfm_req_valid``, rising
     - 3.66 ns
     - 2.33 ns
     - 1.59 ns
   * - ``tfm_rsp_valid`` setup, hold
     - -1.72, 1.82 ns
     - -1.14, 1.20 ns
     - -0.81, 0.85 ns
   * - largest hold of any input
     - 2.36 ns
     - 1.52 ns
     - 1.08 ns

The models leave out:

* paths inside the block, which the block's own sign-off covers,
* the derates and the clock uncertainty, which the chip applies to the
  block's arcs as to any cell's,
* the earliest clock-to-output. Each output has one arc, from its latest
  path at the corner, and the fast model's arc is what a hold check at the
  top reads,
* the input slew. The checks are scalars, computed for a sharp edge at the
  pin,
* any arc from ``scan_en`` or ``scan_mode``, which the functional
  constraints hold at 0, and from the unused ``apb_pwdata[31:14]`` and to
  the constant ``apb_prdata[31]``,
* removal at ``rst_n`` and ``apb_presetn``. Each has a setup arc only, which
  stands for recovery at its reset synchronizers, and the block bounds both
  to one core period.

Shift mode has no model. The tester's shift timing at the top is checked on
the netlist, a SPEF and ``ceq_top_shift.sdc``.

Constraints
~~~~~~~~~~~

The block's constraints source the sign-off command's helper and call
``at_mean_arrival``, which sets each port budget against the mean clock
arrival at the block's registers. It does so only when the Tcl variable
``::clock_tree_built`` is 1, which the flow sets once the tree exists, and
before that the budgets count from an ideal clock. The hand-off files are
those constraints read with ``::clock_tree_built`` at 1 on the routed netlist
with all three corners loaded and written back by ``write_sdc``. Each budget
then names the register clock pin nearest the mean arrival at every corner
(``-reference_pin``), and the files need neither the helper nor the
variable. They keep the block's port drive (``sg13g2_buf_4``) and load
(15 fF).

These files time the block alone, on its netlist with the SPEF of one
corner, as in this example::

   read_liberty <cells of the corner>
   read_liberty <SRAM view of the corner>
   read_verilog ceq_top.v
   link_design ceq_top
   read_spef ceq_top_slow.spef
   read_sdc ceq_top_func.sdc
   report_checks

A top that reads the block through its model does not read them. The
model's arcs already count from the clock ports, and the chip's own
constraints define the clocks there.

Physical abstract
~~~~~~~~~~~~~~~~~

The block is 2,781.6 by 1,863.54 um with its origin at the lower left. The
abstract obstructs Metal1 to TopMetal1 over the whole block except a strip
10.7 um high along the south edge, where the block has no shape. Every
signal pin is a shape 0.2 um wide that reaches 0.72 um in from the die
edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Span
     - Pins
   * - west
     - Metal3
     - y 1,257.8 to 1,841.6 um
     - 125: samples, APB, ``clk`` (y 1,472.0), ``apb_pclk`` (y 1,505.6), resets, scan
   * - north
     - Metal2
     - x 1,118.8 to 1,225.3 um
     - 112: transform link
   * - east
     - Metal3
     - y 1,131.0 to 1,169.6 um
     - 47: demapper

The supply pins are the grid's TopMetal1 straps, 2.2 um wide and running
north to south over the full core height (y 10.7 to 1,852.8 um). They
alternate every 37.8 um from x 22.58 um, VSS first, which makes 38 VSS and
37 VDD straps. The chip's TopMetal2 straps cross the block, and a macro grid
for the block's instance with a TopMetal1 to TopMetal2 connection alone
(``add_pdn_connect``) joins them to the block's straps.

Clocks and resets at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block's port budgets count from the mean arrival at its registers, so
the chip's tree should treat the ``clk`` pin as a sink that is already
delayed by the model's insertion, and balance the block's registers, not
its pin, against its own. A chip tree that balances the pin itself leaves
the chip to hold its data at the block's inputs for as long as the hold arcs
in the table, up to 1.5 ns after the edge at the pin at the typical corner.
``apb_pclk`` has little insertion and can be treated as an ordinary sink.

The models must be timed with propagated clocks at the top. With an ideal
clock, OpenSTA takes the block's insertion out of its arcs, so that
``clk`` to ``tfm_req_valid`` reads 0.33 ns at slow instead of 3.75 ns with
the clock propagated. Both resets are asynchronous to the block, and the chip
may leave them untimed or bound them to one core period as the block does.

Scan and the transform link
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The functional models keep ``scan_in`` setup and hold arcs, because the
scan flops' scan-input checks stand with ``scan_en`` at 0. On ``route_5``
the chains end far from their ports, so ``scan_out`` has clock-to-output
arcs of up to 5.0 ns at slow. Neither carries a function, and the chip can
leave both untimed in functional mode.

A gate-level simulation of the chip with ``ceq_top.v`` sees the restart
word (``tfm_req_kind = 3``) as the block's first request after every core
reset, as given under Transform engine, so the engine's model must accept
it before the first body.
