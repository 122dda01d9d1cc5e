signoff_15: the estimator change, stopped at the tree stage on a store write path
==================================================================================

The estimator changed three rules after ``signoff_14``, first in the model
(``1480098``) and then in the RTL (``3a0c6b3``): guard 0 is estimated after a
reset as a frame without a body, iteration 1 decouples each tap from 511 on
against its lower partner in the store, and iteration 2 keeps a tap without
history only when the previous guard's raw estimate also reaches ``T_k``. The
run below is ``make signoff`` from a clean checkout of ``bc53b66`` (the
respin patches of ``b3394ae`` were pulled into the checkout during
placement; they are read only after the ECO) with an empty ``build/``, from
16:58 UTC.

Before the layout
-----------------

``make review-cases`` on the model of ``1480098`` against the model before
it, three bodies with noise of rms 1 and the reset ``CONFIG`` and
``THR_MIN``, worst body of nine seeds:

.. list-table::
   :header-rows: 1

   * - Channel
     - Before
     - After
   * - case 8, paths at 0 and 511, ``g`` = -0.3
     - -14.8 dB
     - -28.7 dB
   * - case 8, ``g`` = +0.3
     - -18.2 dB
     - -30.5 dB
   * - case 8, ``g`` = 0.3j
     - -16.4 dB
     - -29.4 dB
   * - case 2, echo of 0.5 at 800, ``THR_MIN`` 64
     - -20.6 dB
     - -31.1 dB

The bench on ``3a0c6b3`` passes its twelve runs, and its new test
``partner_echo`` fails on the previous RTL (968 body samples and 6 taps of
body 0 differ, and taps 812, 853, 923 and 968 are sent). The CI pre-check on
a clean clone of ``d11fe0c`` passed 10 of 10. Its mutant run passed with
two control survivors: the known first stage of ``u_request_sync`` and a new
one, ``u_merge.mark_valid`` without its reset (``rtl/ceq_merge.sv``), which
no bench run yet tells apart.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - ``signoff_14`` (``82e2664``)
     - ``signoff_15`` (``bc53b66``)
   * - synthesized cells, area with SRAMs
     - 80,724, 2,533,336 um2
     - 81,786, 2,542,214 um2
   * - design area after the floorplan
     - 2,666,142 um2
     - 2,670,000 um2 (48%)
   * - detailed placement
     - 2,792,119 um2, -0.22 ns
     - 2,797,196 um2, -0.15 ns
   * - tree stage
     - 2,949,693 um2 (53%), -0.02 ns, 912 hold buffers
     - 2,960,322 um2 (53%), **-1.23 ns**, 1,030 hold buffers

The outline is unchanged (509 rows, core 2,886.24 by 1,924.02 um).

The store write path
--------------------

The tree stage's repair ended at -1.230 ns on
``u_merge/g_kept[18].entry[11]$_DFF_P_/D`` and could not move it. Timed
again at slow with placement parasitics on ``4_cts.odb``, the path reads
-0.761 ns:

::

    Startpoint: u_merge/second$_DFFE_PN0P_
    Endpoint: u_merge/g_kept[18].entry[11]$_DFF_P_
      4.184 v u_merge/second$_DFFE_PN0P_/Q
      6.964 ^ u_merge/_15885_/Y (sg13g2_nor4_2)      index compare
     11.365 v u_merge/_17915_/Y (sg13g2_nand2_2)     read multiplexer
     12.275 v u_merge/g_kept[18].entry[11]$_DFF_P_/D
                                    -0.761   slack (VIOLATED)

It runs from the iteration flag through the select of the compared index
(the partner lookup's ``next_tap_index + 513`` or the merged index), the 32
index comparators, the slot encoding, the store's read select and its 32:1
multiplexer, and the write data into every entry, with 0.41 ns of clock skew
on top. The lookup read and the writes that take the read multiplexer (the
prune's moves and the partner rewrites) never share a cycle, but the
structure makes it a timing path. Before the change the compared index had
no adder and no select in front of it. The run was stopped during global
route at 18:05. The fix is an RTL change that keeps the comparators' match
out of the write data. No exception was set, because none may stand without
a proof.

The tree stage again with the store fix
---------------------------------------

``d1892c0`` takes the store's write data from registers alone: a rewrite
takes its index from its own stage, a prune move writes a cycle after its
read, and the partner lookup is matched two cycles ahead from a registered
index and read a cycle later. The bench passed its twelve runs and the
cases did not change. ``make cts`` of that commit in a workspace of its own
(not a clean ``make signoff``) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bc53b66``
     - ``d1892c0``
   * - synthesized cells, area with SRAMs
     - 81,786, 2,542,214 um2
     - 81,930, 2,543,374 um2
   * - tree stage, repair's last line
     - -1.230 ns, ``g_kept[18].entry[11]``
     - -0.345 ns, ``g_kept[29].u_gate/u_icg/GATE``, 116 endpoints
   * - hold buffers of the tree stage
     - 1,030
     - 1,283
   * - clk group timed again with placement parasitics
     - -0.76 ns
     - +0.26 ns

The worst endpoint is now the store entries' clock-gate enable from the
ranking (``probe_key`` through the key compare to ``slot_write``), a path
that the change did not touch. Timed again it reads +0.26 ns, and the
scan-enable path group reads -0.15 ns into the ``u_regs`` synchronizers.
Neither has been routed, so whether the flow and the ECO close them is not
known.

Not run
-------

Global and detailed routing, the timing ECO, the respin and both sign-off
runs did not run on this RTL. The clock slew and skew changes of the ECO were
being tried on ``signoff_14``'s base at the same time (``eco_21``).
