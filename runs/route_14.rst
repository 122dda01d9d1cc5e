Pipelined second estimator, first tree and global route (route_14)
=====================================================================

``route_14`` took the pipelined RTL of the second estimator (the decoupler of
``d538fdf`` and the merge unit of ``94844f9``) through the flow of ``ae5276b``:
tie cells shared by up to eight pins, the stack read registers held beside
their stacks, and the outline planned at 53.5%. It stopped in global route.

Outline and ties
----------------

Synthesis and scan replacement gave 1.289 mm2 of cells with 2,099 shared tie
cells, where the stock repair had made one tie for each tied pin (7,592 cells,
0.055 mm2, in ``route_12``). After global placement the shared pins were
grouped again by 50 um bins, 1,051 shared ties in all. The floorplan sized a
2,880.48 by 1,920.24 um core and a die of 2,890.08 by 1,935.36 um, 5.593 mm2
against the specification's 5.6 mm2.

A first attempt of this run shared the tie that held the eight ``scan_out``
ports low with cell pins, so the scan step found no tie of its own on seven
of them and left those chains unconnected to their ports. ``make
ci-floorplan`` failed on it (``scan chain 0 does not end at scan_out[0]``).
Each port now keeps its own tie and a net of its name, and the check passes
on the run below (eight chains, 11,020 scan flops).

Timing
------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
     - Utilization
   * - placement, before repair
     - -7.663
     - -13,682
     - 6,209
     - 48%
   * - placement, after repair
     - -0.251
     - -31.1
     - 247
     - 50%
   * - tree, after the hook's repair (flow)
     - -0.685
     - -32.4
     - 133
     - 52.8%
   * - tree, plain STA of ``4_cts.odb``
     - -1.19
     - -45.2
     -
     -

The hold repair after the tree ended at its margin of 0.05 ns with 1,066
buffers. The failing paths after the tree all start in the merge unit::

   arrival  endpoints  start -> end
   12.553    1  u_merge/state[*] -> u_merge/order_last
   11.643   32  u_merge/state[*] -> u_merge/g_kept[*].u_gate/u_icg
   11.490   32  u_merge/state[*] -> u_merge/g_list[*].u_gate/u_icg
   11.367   15  u_merge/index[*] -> u_merge/left_candidate[*]

The worst spends 2.4 ns from ``state`` through the decode of the prune and
its fan-out to the 864 comparator inputs, 1.9 ns in the ripple compare, and
2.7 ns in a chain of 21 ``buf_1`` cells that setup repair strung on a side
branch. Taking every repair chain of four or more cells out of the tree
stage's database (101 cells) moved the worst slack to -1.09 ns but the total
to -67.3 ns, so the flow keeps them. The probe key of the comparators is now
a register of its own (``217a29d``), which takes the decode out of the path.
The ``scan_en`` paths into ``u_regs`` are timed only by the flow's
constraints, which leave the enable free.

The clock report on ``4_cts.odb`` at the slow corner, with placement
parasitics::

   sinks             count     min     max    mean    skew
   SRAM A_CLK            9   2.595   2.926   2.718   0.331
   port registers      189   3.138   3.442   3.296   0.304
   other registers   10759   2.986   3.649   3.287   0.663
   FAIL: clk skew 0.663 ns over the registers exceeds 0.300 ns

Global route
------------

Global route ran its 30 extra rounds and stopped with GRT-0116 and 46
overflows (Metal3 19, Metal5 27), all horizontal, in 36 routing cells of the
middle west channel between ``u_fb[2]`` and ``u_fb[3]``, within 140 um of its
mouth (x 655 to 778 um, y 713 to 835 um). Wirelength 7.24 m::

   Metal3          658665        287066           43.58%             3 /  0 / 19
   Metal5         1092946        187912           17.19%             2 /  0 / 27

The nets in those cells are mostly the per-channel read registers and the
stack select of the frame buffer (``g_channel[*].held_data``, 99 entries, and
``g_stack[*].picked``, 72). ``route_13`` overflowed at the same place with 6,
before the stack register was held beside the stack, so the channel itself is
short of horizontal tracks where the read words of its two macros meet the
select of the stack. The frame-buffer channels are now 150 um instead of 120
(``73691b1``), which the stacks' height allows.

Not run: detailed routing and everything after it.

route_15: the probe register, on the old channels
-------------------------------------------------

``route_15`` (``73691b1``) was meant to carry the merge unit's probe register
(``217a29d``) and the 150 um channels. The macro step was redone with the new
channels, but the tap-cell result of the old floorplan was kept and dated
after it, so make carried the 120 um floorplan into placement. The run thus
measured the probe register alone. ``flow/refresh.sh`` now removes every
later result, the stages without sources of their own too (``b6eebeb``).

.. list-table::
   :header-rows: 1

   * - Stage
     - ``route_14``
     - ``route_15``
   * - placement, after repair (WNS, TNS, endpoints)
     - -0.251, -31.1, 247
     - -0.250, -14.2, 154
   * - tree, after the hook's repair (flow)
     - -0.685, -32.4, 133
     - -0.293, -4.0, 69
   * - tree, plain STA of ``4_cts.odb``
     - -1.19, -45.2
     - -0.79, -8.8
   * - hold buffers after the tree
     - 1,066
     - 1,202
   * - global route overflows
     - 46
     - 53 (Metal5 47, Metal3 5, Metal4 1), same place

The worst path after the tree now starts at the probe register, takes 0.7 ns
of fan-out, 3.1 ns in the ripple compare and then 4.0 ns in a chain of 36
``buf_1`` cells that the tree stage's setup repair strung on the way to
``u_merge/held[31]``. The chain is not in the placed database, so it comes
from the repair after the tree::

   slack  endpoints  start -> end
   -0.789   1  u_merge/probe_key[*] -> u_merge/held[*]
   -0.618   1  u_merge/probe_key[*] -> u_merge/order_last
   -0.431   1  u_merge/probe_key[*] -> u_merge/order_pending
   -0.303  22  u_merge/probe_key[*] -> u_merge/g_kept[*].u_gate/u_icg
   -0.254   5  u_merge/u_decoupler/chain_output[*] -> u_merge/u_decoupler/chain_term[*]
   -0.154  14  scan_en -> u_regs/held_data[*]
   -0.152   1  u_equalizer/g_x[*].x_i[*] -> u_equalizer/product_lower_i[*]

The ``scan_en`` paths are the flow's own, as in ``route_14``. Taking the
chain's 4.0 ns off the worst path leaves about 3 ns of slack by the report's
own figures (arithmetic, not a run), so the chain and not the RTL is what the
tree stage has to lose next.

A trial of the tree stage on ``route_15``'s placement with setup repair
limited to the moves ``unbuffer,sizedown,sizeup,swap,clone,split`` (no
rebuffering, ``SETUP_MOVE_SEQUENCE``) made no chain, but ended at -0.463 ns
with 75 failing endpoints and -9.1 ns (-0.51 ns and -10.6 ns in a plain STA),
against -0.293 ns, 69 and -4.0 ns with the full sequence. Its worst paths run
from the probe register through the compare and the slot decode into the
enables of the store's clock gates (``g_kept[*].u_gate``, 18 endpoints). The
flow keeps the full sequence.

route_16: the 150 um channels
-----------------------------

``route_16`` (``b6eebeb``, the RTL of ``217a29d``) reran ``route_15`` from
the tap cells with the 150 um channels. Its placement is in
``route_16_place.png`` (one colour a unit: correlator blue, merge green,
equalizer orange, canceller magenta, frame buffer yellow, capture cyan,
registers brown, spares black, macros grey). ``check_floorplan.tcl`` passes
on it (eight chains, 11,045 scan flops), spares are 2.44% of the cell area.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - placement, before repair
     - -6.786
     - -10,662
     - 3,977
   * - placement, after repair
     - -0.824
     - -113.7
     - 482
   * - tree, after the hook's repair (flow)
     - -0.147
     - -0.4
     - 9
   * - tree, plain STA of ``4_cts.odb``
     - -0.574
     - -2.5
     -
   * - global route, after its setup repair
     - -1.086
     - -9.3
     - 38

The tree stood at 53% utilization with 912 hold buffers. Its skew over the
registers is 0.755 ns at the slow corner (``make clock-report`` fails it
against 0.3 ns); the nine SRAM clocks lead their pin bands. Global route
ended with no overflow, 7.24 m of wire: the west channel that overflowed in
``route_14`` and ``route_15`` is clear. On the way the router had to take
leaf nets of the history write clock (``u_merge/g_write[*].write_clock``)
round ``u_hist[1]``: 135 overflows after 10 rounds, all vertical over the
macro, where no vertical layer is free. The clock gate of
``g_write[1]`` was placed at (2384.16, 1130.22) um, just above ``u_hist[1]``,
while its 75 registers are held at that macro's pins in the channel below.
The gate belongs beside its registers, which the flow does not yet hold.

The worst path at global route is again the merge unit's ranking,
``u_merge/probe_key`` to ``u_merge/order_last`` (-1.94 ns before the repair,
-1.086 ns after). The hold repair at global route went from -0.111 ns to
+0.017 ns in its first 110 rounds and had not ended when this record was
written. The run was stopped there, before detailed routing.
