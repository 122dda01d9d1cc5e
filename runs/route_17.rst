Repair chains and clock gates (route_17, route_18)
=================================================

Both runs carry the RTL frozen at ``217a29d``. Slack is at the slow corner.

Buffer chains of the setup repair
---------------------------------

A plain STA of ``route_16``'s tree (``4_1_cts.odb``, placement parasitics)
read -0.574 ns (TNS -1.90 ns), where the flow's own report had said
-0.147 ns before legalization. The worst path ran from
``u_merge/probe_key[1]`` through a 27-bit comparator (a ripple of about 25
NAND2 stages, 3.1 ns) and then through 42 ``rebuffer`` cells of
``sg13g2_buf_1``, each with one load, to ``u_merge/order_last``::

   u_merge/_19526_/Y (sg13g2_nor2_2)        2    0.012   0.145    7.646 ^
   u_merge/rebuffer10104/X (sg13g2_buf_1)   1    0.009   0.162    7.808 ^
   u_merge/rebuffer10103/X (sg13g2_buf_1)   1    0.007   0.134    7.942 ^
   ...
   u_merge/order_last$_DFF_P_/D                              11.816
   slack (VIOLATED)                                          -0.574

The tree stage's setup repair had strung seven such chains (21, 21, 20, 20,
19, 16 and 9 buffers) in ``u_merge``. The repair runs with buffer removal
off (``SKIP_BUFFER_REMOVAL``, since removal left long weak nets on
``route_5``), so its rebuffer move isolates the less critical branch of the
comparator outputs behind one more buffer in each round and cannot take the
earlier ones out. The branch to ``order_last`` grew 2.3 ns of buffers, and
the same chain was the worst path at ``route_16``'s global route
(-1.086 ns).

The tree stage now removes every chain of three or more repair buffers in
which each buffer but the last drives only the next (``flow/chains.tcl``),
then repairs setup again without the buffer move and to a 0.3 ns margin, and
repairs hold last. The global-route repair runs without the buffer move.
Tried first on ``route_16``'s tree in a plain STA, then in ``route_17``,
which rebuilt the tree on ``route_16``'s placement:

.. list-table:: After the tree, plain STA of ``4_1_cts.odb``
   :header-rows: 1

   * - Tree
     - WNS (ns)
     - TNS (ns)
   * - ``route_16``, chains kept
     - -0.574
     - -1.90
   * - ``route_16``'s tree, chains removed and setup repaired again (trial)
     - -0.21
     - -0.68
   * - ``route_17`` (flow)
     - -0.161
     - -0.39

``route_17`` stopped after the tree: its make was ended by mistake during
the tree stage, whose OpenROAD session finished on its own. It was not
taken further, since ``route_18`` was by then ahead with the same repair.

Clock gates beside held registers
---------------------------------

``route_16`` placed the history write gate ``u_merge/g_write[1]`` above
``u_hist[1]`` while 66 of its 75 registers are held at that macro's pins
below it, and global routing had to take its leaf nets round the macro. After
global placement the flow now moves each clock gate of which three quarters
or more of the registers are held at macro pins to the centroid of those
registers. In ``route_18`` that moved 15 gates: the seven frame-buffer
channel gates (355 to 469 um), the two stack gates, the two history read
gates (418 and 490 um), the two history write gates (1,094 and 927 um), the
equalizer's port gate (109 um) and the register block's held-word gate
(58 um).

route_18
--------

``route_18`` is ``make signoff`` in a clean clone of ``306128d``.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - placement, before repair
     - -6.780
     - -10,606
     - 4,010
   * - placement, after repair
     - -0.351
     - -11.7
     - 147
   * - tree, after the hook's repairs (flow)
     - -0.25
     - -0.98
     - 43
   * - global route, before its repair
     - -1.437
     - -538.5
     - 1,629
   * - global route, after its repair
     - -0.942
     - -88.9
     - 581

Placement put 2.47% of the cell area in spares (every channel served) and
1,072 shared tie cells. The tree stage removed eight chains (147 buffers) and
added 916 hold buffers, at 53% utilization. Global route ended without
overflow (7.27 m of wire) after 57 minutes, its hold repair at +0.030 ns with
seven buffers.

The worst endpoints at global route are the enables of the kept-entry clock
gates, ``u_merge/g_kept[*].u_gate/u_icg/GATE``. Their path is the same
comparator (``probe_key`` against each entry's key), then the refusal of a
full list, the slot decode and the gate's enable, which the gate samples
ahead of its registers' clock. Global route reads 1.2 times the kit's layer
capacitance (``flow/grt.tcl``), while placement and the tree use the kit's
values, so the tree's repair sees about 1 ns less than global route does
here. Both the comparator's ripple structure and that gap are for the next
run.

The comparator in the RTL
-------------------------

``outranks`` in ``ceq_merge`` is written as a loop from the lowest key bit
up, and the flow's synthesis (``ABC_AREA``) keeps it as a ripple, as it keeps
the 32-bit borrow chain of ``single``. A trial synthesis of the whole block
with the flow's script and two functionally equal forms (each 27-bit key
compared as three 9-bit parts, with the parts' equality joined on top; the
at-most-one test as a tree of pairs) gave these arrivals on the synthesized
netlist at the slow corner, without wires. A SAT proof with Yosys showed both
forms equal to the present ones for all inputs.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - RTL of ``217a29d``
     - Split comparator, tree
   * - ``u_merge/g_kept[6].u_gate/u_icg/GATE``
     - 4.23 ns
     - 3.61 ns
   * - ``u_merge/order_last``
     - 4.29 ns
     - 3.11 ns
   * - cells after synthesis
     - 80,304
     - 80,398

This is an RTL change, so it waits for the next freeze with its bench,
mutant and coverage runs; it is not in ``route_18``.

End of route_18
---------------

The machine that held ``route_18`` was replaced after its detailed routing
had read 0 violations and its antenna rounds had begun. The final stage had
not run, and every result of the run was lost with the machine, so nothing
of ``route_18`` after global route was measured. ``route_19`` runs the same
flow again from a clean checkout, with the chain-end fix of the timing ECO
and the clock group balance added.
