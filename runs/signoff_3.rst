Whole sign-off run on route_5 (signoff_3)
=========================================

``signoff_3`` is ``signoff run signoff/ceq_top.toml --record -j 6`` on the
routed and streamed ``route_5``, with the configuration of commit ``165e375``:
every group, modes ``func`` and ``shift``, corners slow, typical and fast.
The kit's extra rule decks are left out (``[decks] extra_rules = false``), as
a release run leaves them out above 10,000 cells. It is the first whole run
on the block that reached its verdict. It took 47 minutes.

Verdict
-------

::

   SIGNOFF FAIL ceq_top (not signed off): 22 passed; failed: record; open: rtl, antenna, power, ir, drc, parasitics, slack, electrical; not applicable: frozen, rebuilt, levels

Every miss was on the pending list except ``record``. That check wrote the
figures (``runs/signoff.csv``) in the same run, so nothing failed under its
pending row any more, which the command counts as a failure::

   FAIL  record       0 of 1 items passed, 0 s
   fail pending/*: nothing fails under the pending row ceq_top:record: remove the row
   note: 14 figures were written to runs/signoff.csv, not compared

The row is removed. With that, every failing item of this run stands in
``signoff/pending``.

Groups
------

::

   PASS  lock, design, size, structure, bench, equiv, placement, coverage, crossings,
         grid, macros, corners, exceptions, constrained, clocks, sdc, lvs, gatesim,
         routing, mutants, goals, faults
   OPEN  antenna      0 of 1 items passed
   OPEN  electrical   5 of 19 items passed
   OPEN  parasitics   0 of 3 items passed
   OPEN  slack        29 of 36 items passed
   OPEN  power        0 of 1 items passed
   OPEN  ir           0 of 1 items passed
   OPEN  drc          3 of 4 items passed
   OPEN  rtl          6 of 7 items passed
   N/A   frozen, rebuilt, levels

The misses are those of ``signoff_1`` (``runs/signoff_1.rst``), with the same
figures, since the database is the same: func setup -1.584 ns at slow behind
the slew misses of the frame buffer's read-data select, hold -0.178 ns at
slow at ``scan_in[2]``, 50 slew and 19 capacitance misses at slow, fanout 16
at two gated-clock roots, two antenna nets, and 32 scan port nets without
parasitics, which also stop power and IR. In ``shift`` the misses from
``rst_n`` through the bypassed reset synchronizers are gone, since the shift
constraints hold both resets inactive. ``drc`` passed the front-end and
back-end decks and failed NW.b1 in the well deck (below). ``faults`` (6 of 6)
and ``goals`` ran for the first time on the routed block.

signoff_2
---------

``signoff_2`` was the same command on the same database with the
configuration of ``0cbc0c4``, the extra decks included (``-j 7``). Every group
that ended gave the lines of ``signoff_3``, and ``drc``, ``levels``, ``goals``,
``faults`` and ``record`` had not run when this state was committed. Of the extra decks, ``extra1``, ``extra2``,
``extra3`` and ``extra5`` ended with no marker; ``extra0`` and ``extra4`` were
still running after more than three and a half hours on one thread each, so
``signoff_2`` has no verdict.

The well deck and the SRAM stand-in
-----------------------------------

The well deck's report holds 2,844 NW.b1 markers (PWell under 1.8 um between
NWells of different nets), as in ``signoff_1``. The command counts the 780 in
the three 0.92 um gaps between abutted SRAMs of the stacks (``u_fb[1]`` on
``u_fb[2]``, ``u_fb[5]`` on ``u_hist[0]``, ``u_fb[3]`` on ``u_fb[6]``) and
leaves out the 2,064 inside the SRAMs, which are strips 1.66 um wide and
146 um tall in eight of the nine arrays, the PWell between NWell columns. We looked at the layout that the deck reads
(``drc/checked.gds``): it holds no SRAM cell, but a stand-in drawn in the top
cell over each SRAM, which keeps the array's NWell strips (2,090 shapes, most
of them 1.15 x 145.9 um) and its metal, and no active area or contact. No tap
then joins a strip to a supply, so the deck takes each strip as a net of its
own and flags the 1.66 um between them.

The kit's deck (``ihp-sg13g2.drc``, tables ``nwell nbulay``) was then run on
clips of the same areas and on the whole of the flow's own GDS, where the
SRAMs are the kit's layout:

.. list-table::
   :header-rows: 1

   * - Layout
     - NW.b1 markers
   * - ``checked.gds``, clip over ``u_fb[1]`` and ``u_fb[2]``
     - 776
   * - ``checked.gds``, clip over ``u_fb[0]`` and the core's lower edge
     - 258
   * - ``checked.gds``, clip over ``u_hist[1]``
     - 0
   * - the same ``u_fb[0]`` clip, the top cell's own shapes only (stand-in and wiring, no cells)
     - 258
   * - the same ``u_fb[0]`` clip, the standard cells only
     - 0
   * - flow GDS, clip over ``u_fb[1]`` and ``u_fb[2]``
     - 0
   * - flow GDS, clip over ``u_fb[0]``
     - 0
   * - two kit SRAMs alone, abutted 0.92 um apart, and 2, 3 and 5 um apart
     - 0
   * - flow GDS ``6_final.gds``, whole block (``make wells``, 15 minutes on four threads)
     - 0 (no marker of any well rule)

The item stands in ``signoff/pending`` as a fault of the command
(``ceq_top:drc:rule/NW.b1``), and ``make wells`` stands in for it. The
floorplan keeps its abutted SRAM pairs for now. A gap of 1.8 um or more
between them would keep the stand-ins' strips apart as well; the kit's deck
passes the SRAMs' own layout at 0.92 um and at 2, 3 and 5 um alike.
``u_hist[1]``'s stand-in holds only two NWell shapes, so the command draws its
stand-in differently there. We did not find why.
