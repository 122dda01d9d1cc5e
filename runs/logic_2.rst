The rtl check on the frozen RTL (logic_2)
=========================================

The sign-off command's ``rtl`` check (signoff 1.6d) failed on every database
of the RTL frozen at ``217a29d``. On the synthesized netlist of ``route_19``
it took 984 s on four threads and gave::

   fail registers: 2458 of 10910 registers' next states differ from the RTL: u_merge.kept_add[0], ...
   fail macros: 56 of 2556 macro inputs differ from the RTL: u_framebuf.u_fb[6].u_sram.u_macro/A_DIN[11], ...
   note: 183 registers of the RTL have no partner: u_correlator.accumulate[1], u_correlator.broadcast[55], ...
   note: 17 registers of the final netlist have no partner: u_canceller._7895_, u_canceller._7896_, u_canceller.feed_state[0], ...

The ``equiv`` check of the placed database against the synthesized netlist
passed (10,873 registers, 33 s), so the difference is all in synthesis.

Cause
-----

Synthesis changes the register set, and the check starts both designs from
matching random states, register by register. We replayed the flow's
synthesis script on the canonical RTLIL with Yosys's debug messages and found
58 changes:

.. list-table::
   :header-rows: 1

   * - Yosys pass
     - Registers
   * - ``opt_merge``
     - the correlator's broadcast replicas (``broadcast[1:0]``, ``accumulate[1:0]``), repeated sign bits of the capture words (the 56 SRAM data bits), ``history_valid[0]`` with ``threshold_known``, a few equalizer and scheduler bits
   * - ``wreduce``
     - sign-extended register bits of ``u_capture`` and ``u_correlator``
   * - ``fsm_recode``
     - five state machines (``u_merge.state``, ``u_sched.state``, the canceller's ``feed_groups``, ``feed_state`` and ``phase``) recoded one-hot, whose new flops kept the names ``state[0]`` and up
   * - ``opt_dff``
     - ``u_equalizer.seed[11]`` and ``newton_seed[11]``, a constant 1

A trial that only stopped the recoding (every wire marked ``fsm_encoding``
``"none"``, every merge left in) took the check from 2,458 registers to 19,
all behind the two constant seed bits. So the check pairs merged registers
correctly, and what broke it was the recoding: a one-hot flop named
``state[2]`` was paired with bit 2 of the RTL's binary code, and every
register that reads the state then differed.

The merges matter for another reason. The correlator's replicas are meant to
stay apart, one register for each group of eight lanes, and
``ceq_correlator`` marks them ``keep``. In Yosys that attribute lands on the
wire, and ``opt_merge`` honours it only on a cell, so the frozen netlist
drove all 24 lanes from one set of 56 flops.

Fix
---

``flow/synth_keep.tcl`` runs in the flow's canonicalize step. It maps every
flip-flop to single-bit cells, removes bits that nothing reads and marks the
rest ``keep``, so that the state-machine recoding, ``opt_merge`` and
``wreduce`` leave them alone and the replicas stay as the RTL asks. The
smaller hook of the trial above would have served the check alone, with
2,170 um2 less cell area after scan replacement. On the same RTL the kept
flops left 19 registers apart, all behind the two constant seed bits. Those bits are gone from the RTL at
``a391a81``: the seed registers hold bits 10:0, and bit 11 is written as a
constant. With both, the ``rtl`` check passed on the synthesized netlist in
310 s::

   PASS  rtl          7 of 7 items passed, 310 s
   note: not a full proof: 46 of 35767 compare points rest on 20000 random cycles (u_equalizer.product_upper_i[10], ...)
   note: nothing fails under the pending row ceq_top:rtl:random in signoff 1.6d: remove the row if its fault is mended

.. list-table::
   :header-rows: 1

   * - Figure
     - ``217a29d``, flow synthesis
     - with the hook
     - ``a391a81`` with the hook
   * - ``rtl`` check
     - 2,458 registers, 56 SRAM inputs
     - 19 registers
     - pass
   * - cells after synthesis
     - 80,313
     - 79,415
     - not counted
   * - cell area after scan replacement
     - 1,293,687 um2
     - 1,297,496 um2
     - 1,301,226 um2
   * - core
     - 2,880.48 by 1,920.24 um
     - the same
     - the same

The hook adds 154 flops (136 of them the correlator's replicas), and the
count of cells falls because ABC maps the single-bit flops' logic slightly
differently. The pending row ``ceq_top:rtl:random``, which took the earlier
two-register difference for a fault of the command, is removed.

Not checked here: the hook's effect on timing, which ``route_20`` measures,
and the ``equiv`` check on a database with the chains stitched (the
floorplan database has the scan flops' SCE and SCD pins unconnected, so
``equiv`` there fails on 11,021 registers and says nothing).
