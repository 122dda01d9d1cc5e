Function and logic checks on the clock-tree database (logic_1)
==============================================================

The routed database was not ready, so the sign-off command's function and
logic groups were run on the database of ``cts_5`` (commit ``788ffba``, the
frozen RTL) in place of the final one::

   signoff run signoff/ceq_top.toml -D results=RUN_B/build/flow/results/ihp-sg13g2/ceq_top/base \
       -D database=4_cts --only lock,design,bench,gatesim,size,structure,crossings,equiv,rtl -j 6

The tool's lines::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  bench        16 of 16 items passed, 34 s
   PASS  structure    7 of 7 items passed, 39 s
   FAIL  crossings    5 of 7 items passed, 68 s
   PASS  equiv        6 of 6 items passed, 68 s
   PASS  gatesim      24 of 24 items passed, 238 s
   OPEN  rtl          6 of 7 items passed, 398 s
   figures: bench_frame_cycles=48562 bench_eq_latency_cycles=12 synth_cells=63721

Gate simulation now passes from all ones as well. The bench's sample memory
held the value of its start past the last line of a case, and from all ones
that read as a frame marker at position 1,751, so ``MARK_ERR`` was set in four
runs. The memory is now cleared before each case is loaded.

The crossings check found the three reset copies under their new outputs
(``release_n`` of ``u_core_reset_sync``, ``u_regs.u_apb_reset_sync`` and
``u_regs.u_core_drain_sync``), which the configuration still named
``release_out``. With the names mended, the check passes on its own::

   PASS  crossings    7 of 7 items passed, 38 s

The ``rtl`` check's random comparison still reports the sign bits of the
merge unit's stage-2 estimate (``u_merge.estimate[79]`` and ``[95]``, cycles
9,277 and 9,491), while the same check proves those registers' next states
equal. The netlist's cone of ``aligned_next`` was compared with the RTL's
saturated sum for all 2^28 operand pairs without a difference, and a change
outside the cone moved the count of differences from 2 to 25. The item stands
in ``signoff/pending`` as a fault of the command. 46 equalizer product
registers rest on random cycles rather than on a proof.

Not run here: coverage and mutants (CI runs them), frozen, and every layout,
timing and deck check, which need the routed database.
