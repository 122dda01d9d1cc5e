# Sunbird-CEQ

Sunbird-CEQ is the channel estimator and equalizer of a DTMB terrestrial TV
demodulator in the PN945 variable-phase frame mode, built as one flat hard
block, `ceq_top`, on IHP SG13G2 at 115 MHz. It stores the incoming samples in
a ring of seven 512x64 SRAMs, estimates the channel from the guards on both
sides of each body with a 24-lane correlator, merges and thresholds the
estimates against a tracked noise level with two 512x64 history SRAMs,
removes the sequence tail and restores the cyclic form of each body for the
chip's shared 3,780-point transform engine, and equalizes the subcarriers
that come back for the demapper.

![ceq_top routed (route_30 after eco_23 in signoff_16, drawn by scripts/layout_picture.py), one colour a unit: correlator blue, merge green, equalizer orange, canceller magenta, frame buffer yellow, capture cyan, registers brown, spares black, SRAMs grey](runs/ceq_top.png)

**Both revisions pass the `signoff` command, and the block is not signed
off in full, because `make clock-report` fails.** `signoff_16`
(`runs/signoff_16.rst`),
`make signoff` from a clean checkout of `fbbd76c` with an empty `build/`,
gave SIGNOFF PASS on the base `ceq_top` (route `route_30`, timing ECO
`eco_23`) and on the metal-only respin `ceq_top_respin` (`respin_11`), with
setup +0.078 ns at slow and hold +0.050 ns at fast on the base. The die is
2,895.84 by 1,931.58 um (5.594 mm2, 509 rows) at 53.92% utilization. The
project's own checks passed on both revisions except `make clock-report`,
which keeps the plan's 0.3 ns skew and 0.25 ns SRAM lead as its limits. The
skew over the registers is 0.671 ns at slow, within the 0.805 ns wanted of
this layout and under release 1.0's 0.805 ns, and `u_fb[1]` leads its pin
band by only 0.029 ns.

The RTL in this layout is commit `d1892c0`. It carries four repairs of
release 1.0, each with a bench test that fails on the old RTL: the
correlator's vector-merge adder keeps both carries of its low half, the
equalizer drops `tfm_rsp_ready` after a demapper stall until the output
skid buffer drains, `KEPT` shows the counts of the last completed
iterations, and the estimator no longer rebuilds coupled images in cancel 1
(`doc/plan.rst`, "Correlation", "Merge", "Equalizer"; `tb/README.rst`). It
also carries three estimator rules, each first in the reference model:
guard 0 is estimated after a reset as a frame without a body, iteration 1
merges the fresh correlation and decouples each tap from 511 on against its
lower partner in the store, and iteration 2 keeps a tap without history
only when the previous guard's raw estimate also reaches `T_k`
(`doc/plan.rst`, "Frame schedule", "Merge"). With them, review case 8
(paths at 0 and 511) and review case 2 at `THR_MIN` 64 meet -25 dB in every
body over nine seeds, where the previous rules read -14.8 to -20.6 dB
(`make review-cases`, "Estimator limits"). Its synthesis has 81,921 cells
(`signoff_16`), and the bench finds no cycle added to the frame schedule
(hold-off 7,820 cycles).

**Release 1.0** is commit `9e1c65c`, the RTL frozen at `a391a81` without
these changes: both revisions had SIGNOFF PASS in `signoff_12`
(`runs/signoff_12.rst`), with a skew of 0.805 ns.

### Open

- Clock skew and SRAM lead: `make clock-report` fails the plan's 0.3 ns
  skew (0.671 ns at slow on `eco_23`) and the 0.25 ns lead of `u_fb[1]`
  (0.029 ns), whose clock shares a leaf buffer with `u_fb[2]`. Setup
  passes at sign-off on both revisions.
- The mutant survivor `move_pending` stays. `reset_core` resets the core
  during guard 0's prune, where an RTL copy of the mutant fails at the
  assertion beside the flag, but no port shows it, and the sign-off mutant
  run simulates a netlist without assertions (`tb/README.rst`, "Mutant
  survivors").
- The bench runs took 50 s in all in `signoff_16` (bench of `fbbd76c`,
  before `lookup_lead` and the prune resets, which add about 3.2 s), over
  the sign-off tool's 40 s note, which only warns (`tb/README.rst`,
  "Running").
- The ECO's own post-route timing of the rebuilt write trees reads those
  nets without their wires, because OpenSTA lets a net's `set_load` stand
  for its parasitics; sign-off reads its own extraction and is not affected
  (`doc/plan.rst`, "Clock tree").
- Power at typ rose from 53.21 mW (`signoff_14`) to 60.49 mW, with a bench
  workload that changed with the estimator, and the rise has not been split
  by cause.

Every open item is in `signoff/pending` with its figures. The figures below
name the run that made them; `runs/` has the records.

## Targets and results

Rows that name `signoff_16` are of the present RTL (`d1892c0`), laid out
from `fbbd76c`. Rows that name `signoff_13` are of the RTL before the
estimator change (`22bbaec`), for checks whose figures `signoff_16` does
not print.

| Target | Specification | Base `ceq_top` | Respin `ceq_top_respin` | Run (commit) |
| --- | --- | --- | --- | --- |
| Sign-off | `signoff run` of `signoff/ceq_top.toml` and `signoff/ceq_top_respin.toml` | **SIGNOFF PASS**, 29 checks passed; lock not applicable in the clean checkout | **SIGNOFF PASS**, 30 checks passed; lock not applicable in the clean checkout | `signoff_16` (`fbbd76c`) |
| Core clock, 5% OCV, 260 ps setup uncertainty, both modes, three corners | 8.695 ns, no setup or hold miss | func setup +0.078 / +1.350 / +1.882 ns at slow / typ / fast; func hold +0.174 / +0.103 / +0.050 ns; shift setup +3.160 / +5.512 / +6.732 ns; shift hold +0.174 / +0.103 / +0.050 ns | func setup +0.079 / +1.350 / +1.882 ns; func hold +0.174 / +0.104 / +0.050 ns; shift setup +3.156 / +5.510 / +6.731 ns | `signoff_16` |
| Slew, capacitance, fanout, clock slew | kit limits, 150 ps clock slew | pass (`electrical` 19 of 19, `clocks` 16 of 16) | pass (`electrical` 19 of 19, `clocks` 16 of 16) | `signoff_16` |
| Planned size | about 31,000 cells, corrected to about 64,000 at 24 lanes | 81,921 synthesized cells with every flip-flop kept | the patched RTL's own synthesis; the respin adds no cell | `signoff_16` |
| Synthesized cells | at most 62,000, and the size check allows 1.5 times that | within the size check (`size` passes) | within the size check | `signoff_16` |
| Outline | 3:2 core at 53% utilization (0.52 to 0.54), die at most 5.6 mm2 | 2,886.24 by 1,924.02 um core (1.500), die 2,895.84 by 1,931.58 um (5.594 mm2); utilization 53.92% (goals pass) | no cell added, removed, resized or moved (`frozen` passes) | `signoff_16` |
| Frame cycles, worst bench run | at most 71,875 | 61,546 (`holdoff_past`, 8,400 cycles of hold-off); hold-off before a body 7,820 cycles (`holdoff_margin`, on `5119b5b`) | not read | CI bench of `37f5a79` (`d1892c0`) |
| Equalizer latency, worst bench run, every pair that sees `dmp_ready` high | at most 13 cycles | 13 in one run, 12 in the other eleven | not read | CI bench of `37f5a79` (`d1892c0`) |
| Coverage and mutants | 90% of lines and branches; 85% of 30, 70% of 20 in control | pass; survivors `u_request_sync`'s first stage and `mark_valid` (control) and `move_pending` (all), each listed in `tb/README.rst` with the reason | pass; survivors `u_request_sync`'s first stage (control) and `move_pending` (all) | `signoff_16` |
| Spares | about 2% of cell area, every region | 2.09% of the cell area (34,403 of 1,643,545 um2), every region within its bound | Change B uses 15 gates and 2 flops, Change A one spare tie net | `signoff_16`'s checks |
| Scan | eight chains, shift through each | 8 of 8 chains shift intact (11,307 scan flops) | 8 of 8 chains shift intact | `signoff_16`'s checks |
| Clock tree | kit fanout limit; skew about 0.3 ns at slow, SRAM clocks about 0.3 ns ahead of their pin bands, 0.25 ns at least (`doc/plan.rst`) | **not met**: skew 0.671 ns over the registers at slow (0.454 typ, 0.382 fast); `u_fb[1]` leads its pin band by 0.029 ns at slow, every other SRAM clock by 0.252 ns or more | **not met**: skew 0.673 ns at slow; `u_fb[1]` leads by 0.027 ns | `make clock-report` in `signoff_16`'s checks |
| Global and detailed routing | no overflow, no violation | 0 overflow; 0 violations after detailed routing and after the ECO's two rounds | 0 router markers on the 76 changed nets | `route_30`, `eco_23`, `respin_11` |
| Antennas, port registers, placement, grid, macros | pass | pass | pass | `signoff_16` |
| Gate simulation, equivalence, `rtl`, crossings, structure, corners, constraints | pass | pass | pass (`equiv` against the resynthesized patched RTL, `rtl` against the patched RTL) | `signoff_16` |
| DRC, LVS, routing | no violation | pass (no marker; LVS clean) | pass (no marker; LVS clean) | `signoff_16` |
| Power | from the workload | 60.49 mW at typ | 60.49 mW at typ | `signoff_16` |
| Static IR drop | at most 3% | 0.12% on VSS, 0.09% on VDD | 0.12% on VSS, 0.09% on VDD | `signoff_16` |
| Four-state reset, floorplan, wells, merge cone | pass | pass | pass | `signoff_16`'s checks |
| Respin: gates a change, frozen base, XOR | metal-only, at most 30 gates each; placement, base layers, pins, outline and clock tree frozen |  | A: 0 gates, B: 15 gates and 2 flops; `frozen` 5 of 5; XOR 0 differences below Metal1 on 9 layers | `respin_11`, `signoff_16` |
| Hand-off views of both revisions | GDS, LEF, netlist, Liberty and SPEF at three corners, SDC of both modes | built in `build/handoff/eco`, with its manifest | built in `build/handoff/respin`, with its manifest | `make handoff` in `signoff_16` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model, its self-check and the test-case generator |
| `tests/cases/` | generated vector cases for the testbench |
| `tb/` | self-checking testbench and its open items |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks |
| `scripts/` | floorplan, spare-map, clock, port-register, well and XOR checks, layout picture |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | run table, run records, layout pictures |

## Building

The tools are those of the machine: OpenROAD-flow-scripts (`$FLOW_HOME`) with
OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), the IHP SG13G2 kit (`$PDK_ROOT`), and the `signoff` command,
which is the project's sign-off and which the project needs installed.

| Command | What it does |
|---|---|
| `make model` | self-check of the reference model |
| `make cases` | regenerates `tests/cases/` from the model |
| `make bench` | the testbench on the RTL through `signoff` |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow up to that stage in `build/flow` |
| `make xcheck` | four-state reset check in Icarus: no control output unknown after reset |
| `make scan-check` | shift through all eight scan chains of the placed netlist |
| `make review-cases` | the estimator (the model's second revision) against the true channel for the design-review cases; passes with three listed misses, each a stated limit of the plan, and fails if a listed miss starts to pass |
| `make spare-map`, `clock-report`, `port-flops` | spare-cell map, clock skew and insertion at each corner, port-register distances, on the base's final database (or the results in `CHECK_RESULTS`) |
| `make wells` | the kit's NWell and nBuLay rules on the flow's own GDS, in place of the sign-off run's well deck (see below) |
| `make wells-test` | the well check on two small generated layouts: one that breaks NW.b1 must fail, one that keeps it must pass |
| `make xor`, `xor-test` | XOR of the respin's GDS against the base's on every layer outside the metal stack, which fails on any difference or on a file or kit table that cannot be read (`XOR_BASE`, `XOR_RESPIN`, see `doc/plan.rst`, "Respin"), and its test on small generated layouts: an identical copy and a metal-only change must pass, a moved cell and a widened gate must fail |
| `make cone`, `cone-mutant` | proof that the final netlist's logic in front of the merge unit's stage-2 estimate is the RTL's saturated sum, and its test on a copy with one gate of that logic swapped |
| `make signoff` | every stage to GDS and the timing ECO, then the respin on the ECO's database with its synthesis and cases, then side by side the base's checks (the project's own checks and `signoff run --record -j 8` on the ECO's final database, the command beside the own checks) and the hand-off views of both revisions, then the respin's XOR, own checks and `signoff run` of `signoff/ceq_top_respin.toml`, so that the two sign-off runs do not share the machine's memory; it exits non-zero if any check fails, and goes on to the end (`make signoff-checks` alone runs the checks and the command on the results in `CHECK_RESULTS`) |
| `make eco` | timing ECO on the routed database (`flow/eco.tcl`, `flow/clock_rebuild.tcl`, `flow/clock_skew.tcl`), redone when its scripts or the base database change: on its own extraction read at sign-off's scale of capacitance, the history write trees rebuilt beside their registers, hold buffers with slack to spare taken out down to 53.7% utilization, spares for regions under 1.9%, register clock nets over the clock slew limit and other nets over their slew or capacitance limit by sizing, setup by sizing and pin swaps and a buffer beside any driver without a larger size that takes over 0.6 ns on a path within 0.4 ns, hold by buffers and scan-link delay cells, the chain buffers of any SRAM clock short of its 0.25 ns lead over its pin band taken out (`flow/clock_skew.tcl`), then an incremental route of the changed nets with the flow's antenna rounds, and up to three rounds while a round leaves a miss or setup under 0.02 ns, into the variant `eco`, on 14 threads (`runs/eco_5.rst`) |
| `make handoff` | the chip's views of a routed revision in `build/handoff/<revision>`: GDS, LEF abstract, netlist, timing models and SPEF at slow, typical and fast, the `func` and `shift` constraints resolved on the routed tree, and a manifest (`doc/integration.rst`, "Hand-off views"). It reads the base's results, or the folder in `HANDOFF_RESULTS`; on `route_5` it took about 7 minutes on two threads |
| `make respin-rtl`, `respin-cases`, `respin-bench` | the respin's RTL, model, case and testbench changes (`eco/*.patch`) applied to a copy in `build/respin`, its cases regenerated there, and the testbench run on it from the project root, as the respin's sign-off run runs it |
| `make respin-synth` | the flow's synthesis of the patched copy, into the variant `respin_synth`, which the respin's equivalence check compares against |
| `make respin`, `respin-map` | the metal-only respin (`eco/respin.tcl`) on a routed final database (`RESPIN_BASE`, by default the timing ECO's), into the variant `respin` with its final report and GDS; `respin-map` makes the connections alone, without routing, into `build/respin_trial`. Both print the spares that each change takes and stop when a hook, register or spare cannot be found (`doc/plan.rst`, "Respin") |
| `make ci` | the tests, as CI runs them (`.ci/run` installs what they use, then calls it): lock, design, bench, mutants and coverage, model, design-review cases, four-state check, flow through placement, early sign-off, floorplan check, merge cone proof on the synthesized netlist, well and XOR check tests |

`build/` is kept out of the repository. A stage of the flow is rebuilt when
the content of its sources changes (`flow/refresh.sh`).

## Sign-off gaps

Where the `signoff` command cannot judge the design as it stands, the item
stays open in `signoff/pending` with a reason that starts with `tool:`, and
the smallest check of the project's own stands in for it. Only `SIGNOFF PASS`
is a sign-off. No such item is open now.

The `rtl` check's random comparison was listed here as a fault of the
command until its cause was found in synthesis, which recoded five state
machines one-hot and gave the new flops the old names, so that the check
paired them with the wrong RTL bits (`runs/logic_2.rst`). The flow now keeps
every flip-flop, and the check passes. The well deck's NW.b1 markers between
abutted SRAMs were the other such item. With the SRAMs 8.1 um apart they are
gone in `signoff_4`. `make cone` and `make wells` stay as checks of the
project's own.

In `signoff_5` the `faults` check errored on one case, `clock_tree_missing`,
whose clean copy already failed: `route_20`'s `base/4_cts.odb` is a copy of its
`3_place.odb`. The case's own build (`cp` of the placed database over the tree
database) had written it there during `signoff_4`, which was given the results
folder as an absolute path, so that the copy of the project still pointed at
the real build. The configuration now reads the placement through a relative
variable (`placement` in `signoff/ceq_top.toml`), and a run of `make signoff`
in one checkout gives relative paths. The other five cases passed, and in
`signoff_6`, made with the relative variable, all six passed.

The kit's extra DRC rule decks are left out of the configured run
(`[decks] extra_rules = false`), as a release run leaves them out above
10,000 cells. On `route_5` four of the six ended clean in `signoff_2`, and
two had not ended after three and a half hours.

`runs/signoff.csv` holds the main figures of the last whole run, written by
`signoff run --record`: its rows are `signoff_16`'s, on `eco_23` and
`respin_11`. Release 1.0's are in `runs/signoff_12.rst`.
