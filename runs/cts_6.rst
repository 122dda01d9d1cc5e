Clock group balance in the flow (cts_6)
=======================================

``route_19`` stopped in the tree stage in the second pass of the clock group
balance (``flow/balance.tcl``)::

   Clock balance clk gate pass 0: 539 groups, registers 2.906 to 3.594 ns, mean 3.260 ns, target 3.254 ns
   Clock balance clk gate pass 1: 539 groups, registers 3.067 to 3.509 ns, mean 3.266 ns, target 3.254 ns
   [ERROR EST-0104] inconsistent parasitics state
   Error: cts.tcl, 90 EST-0104

``cts_6`` is the tree stage of ``route_19``'s placed database, run again in
the flow with the balance mended. That placement carries the RTL and
synthesis of ``be99eaa``, so it is older than the comparator change and the
kept registers of the present flow.

Cause
-----

We saved the database of the same stage just before the balance and ran the
balance alone on it, which gave the same lines and the same error in five
minutes. The Tcl stack shows that ``insert_buffer`` raises the error, and
not the estimate between passes::

   "rsz::insert_buffer_before_load_cmd $pin $buffer_cell $x $y ..."
       (procedure "insert_buffer" line 56)
   "insert_buffer -buffer_cell $cell -load_pins $loads ..."
       (procedure "balance_clock_groups" line 210)

With the estimator's database debug output on (``set_debug_level EST odb
1``), pass 0 showed only the edits of its own ``insert_buffer`` calls. Pass 1
began with six gate moves before its first delay cell::

   inDbITermPostDisconnect iterm=u_correlator/u_lane\[10\].u_lane/u_clock_gate/u_icg/CLK net=delaynet_134_clk
   inDbITermPostConnect iterm u_correlator/u_lane\[10\].u_lane/u_clock_gate/u_icg/CLK
   ...
   inDbITermPostDisconnect iterm=u_correlator/u_lane\[15\].u_lane/u_clock_gate/u_icg/CLK net=delaynet_136_clk
   inDbITermPostConnect iterm u_correlator/u_lane\[15\].u_lane/u_clock_gate/u_icg/CLK
   [ERROR EST-0104] inconsistent parasitics state

After ``estimate_parasitics -placement`` the estimator follows the database's
edits. Each raw ``disconnect`` and ``connect`` of a clock pin puts its net on
the estimator's list of nets to estimate again. ``insert_buffer`` opens an
incremental parasitics update, and the OpenROAD of this flow refuses to open
one while that list holds nets. The buffers and nets that a move destroys
play no part. Pass 1 had destroyed none before the failing insert, and a
destroyed net is taken off the list. We did not check why ``cts_4``, the
same code on ``route_16``'s tree, came through.

Fix
---

Each pass now walks its groups twice. The first walk puts in the delay cells
of the early groups, and the second moves the late gates up their buffer
chains and removes the buffers left without a load. The estimate at the end
of the pass takes up the moved nets as before. Both walks take each group's
need from the arrivals measured at the start of the pass, as before, so only
the order of the edits changed.

Result
------

The stage ran to its end in the flow on three threads, in 1,845 s, of which
1,566 s were the hook and 238 s the balance::

   Clock balance clk leaf pass 6: 2180 groups, registers 3.155 to 3.458 ns, mean 3.254 ns, target 3.254 ns
   Clock balance clk: sg13g2_dlygate4sd1_1 pin 9 times, 0.212 to 0.216 ns
   Clock balance clk: sg13g2_buf_1 pin 29 times, 0.088 to 0.114 ns
   Clock balance clk: 65 cells inserted, 73 gates moved up, 18 buffers removed, 238 s
   ...
   worst slack max -0.68
   worst slack min 0.05
   tns max -11.92

For the column without the balance, the rest of the hook (chain removal,
both setup repairs, hold repair and legalization) was run in a separate
OpenROAD session on the saved database. The same session run on the
balanced database gave exactly the flow's figures, so the two columns can be
compared. Clock figures are from ``scripts/clock_report.tcl`` on the stage's
database with placement parasitics. Skew and mean are over the ``clk``
registers.

.. list-table:: Tree stage of ``route_19``'s placement
   :header-rows: 1

   * - Figure
     - Without balance
     - Balance (``cts_6``)
   * - register skew at slow / typ / fast (ns)
     - 0.688 / 0.473 / 0.359
     - 0.302 / 0.274 / 0.256
   * - mean insertion at slow / typ / fast (ns)
     - 3.260 / 2.283 / 1.726
     - 3.256 / 2.280 / 1.724
   * - SRAM lead over the pin band at slow / fast (ns)
     - 0.431 to 0.679 / 0.191 to 0.278
     - 0.535 to 0.895 / 0.244 to 0.387
   * - cells inserted, gates moved up, buffers removed
     -
     - 65, 73, 18
   * - tree cells (buffers, delay cells, inverters)
     - 3,745
     - 3,792
   * - first setup repair: WNS / TNS (ns), failing endpoints
     - -0.174 / -0.7, 31
     - -0.153 / -0.2, 7
   * - chains removed, buffers
     - 8, 143
     - 8, 150
   * - second setup repair: WNS / TNS (ns), failing endpoints
     - -0.801 / -14.1, 78
     - -0.679 / -11.9, 57
   * - hook's report: setup WNS / TNS, hold WNS (ns)
     - -0.80 / -14.10, +0.05
     - -0.68 / -11.92, +0.05
   * - hold buffers
     - 896
     - 834
   * - instances, cell area (mm2)
     - 96,562, 1.589
     - 96,541, 1.587
   * - chain removal, repairs and legalization, one thread (s)
     - 441
     - 491

The skew at slow is 0.302 ns, 2 ps over the 0.3 ns that ``make
clock-report`` holds at that corner on the final database.

In both columns the first setup repair ended above -0.18 ns, and the second
one, after the chain removal, ended 0.5 to 0.6 ns worse at the enables of
the kept-entry clock gates (``u_merge/g_kept[6].u_gate/u_icg/GATE``). That
loss comes without the balance too, and it was not traced here.

Not checked: global and detailed routing of this tree, routed parasitics,
the ``shift`` mode, sign-off timing and a plain STA at each corner alone.
The slack figures are the hook's own report in the flow's session with the
slow and fast corners.
