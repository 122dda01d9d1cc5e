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

![ceq_top routed (route_20), one colour a unit: correlator blue, merge green, equalizer orange, canceller magenta, frame buffer yellow, capture cyan, registers brown, spares black, SRAMs grey](runs/ceq_top.png)

The block is **not signed off**. The RTL is frozen at commit `a391a81`. It
was first frozen at `1f1dfc3` and reopened for the estimator's second
revision, which fixes the faults R11 to R13, R17 to R19 of the design reviews
and is bit-exact with the reference model, for a four-cycle frame-buffer read
and direct port registers, for the hooks of the metal-only respin, and for
the pipelining that the second revision needed in the decoupler and the
merge unit. It was opened once more for two small changes that reports asked
for: the merge unit's key compare, the worst path of `route_18` at global
route, and the equalizer's constant seed bit, which kept the sign-off
command's `rtl` check from pairing the registers (`doc/plan.rst`). The flow
keeps every flip-flop through synthesis, so the `rtl` check now passes
(`runs/logic_2.rst`).

`route_20`, a clean checkout of `b83311f`, is the first routed database of
this RTL (`runs/route_20.rst`). It routed without a marker or an antenna
miss at 53.59% utilization in a die of 5.593 mm2. Its whole sign-off run,
`signoff_4`, on the final database before the timing ECO, misses setup by
0.258 ns on 10 endpoints and hold by up to 0.210 ns at the history SRAM
inputs, and has 15 slew, 7 capacitance and 69 clock-slew misses, all in
`signoff/pending` with their figures. The timing ECO repaired hold in its
own timing, but its incremental detailed route did not converge and was
stopped, so that database does not exist yet. The figures below name the run
that made them; `runs/` has the records.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, 5% OCV, 260 ps setup uncertainty, both modes, three corners | 8.695 ns, no setup or hold miss | func setup -0.258 ns at slow (10 of 23,641 endpoints, 0.56 ns in all); hold -0.210 / -0.146 / -0.116 ns at slow / typ / fast (33 / 31 / 49 endpoints, history SRAM inputs), the same in shift | `signoff_4` on `route_20` before the ECO |
| Slew, capacitance, fanout | kit limits | 15 slew misses at slow (worst 2.79 ns against 2.507), 7 capacitance misses at slow and 2 at typ (worst 360 fF against 300), no fanout miss | `signoff_4` |
| Clock slew | 150 ps | 507 ps at typ on 69 register clock pins, the history write clock's leaves with antenna diodes | `signoff_4` |
| Planned size | about 31,000 cells, corrected to about 64,000 at 24 lanes | 79,415 synthesized cells with the estimator's second revision and every flip-flop kept (frozen `217a29d`); not counted on `a391a81` | `logic_2` |
| Synthesized cells | at most 62,000, and the size check allows 1.5 times that | within the size check | `signoff_4` |
| Outline | 3:2 core at 53% utilization (0.52 to 0.54), die at most 5.6 mm2 | 2,880.48 by 1,920.24 um core (1.500), die 2,890.08 by 1,935.36 um (5.593 mm2), 53.59% on the final database | `route_20`, `make signoff-checks` |
| Frame cycles, worst bench run | at most 71,875 | 61,677 (`holdoff_past`, 8,400 cycles of hold-off) | bench with the canceller's result stage |
| Equalizer latency, worst bench run | at most 13 cycles | 12 | `signoff_4` bench |
| Coverage | 90% of lines and branches | pass | `signoff_4` |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, and 19 of 20 in control (the survivor, a synchronizer stage that no port sequence shows, is listed in `tb/README.rst`) | mutant run on `267bd24` |
| Spares | about 2% of cell area, every region | 1.99% of the cell area, every channel served, three regions at 1.26 to 1.38% | `make spare-map` on `route_20` |
| Scan | eight chains, shift through each | 8 of 8 chains shift intact (11,201 scan flops) | `make signoff-checks` on `route_20` |
| Clock tree | kit fanout limit; skew about 0.3 ns at slow, SRAM clocks 0.3 ns ahead of their pin bands (`doc/plan.rst`) | skew 0.710 ns over the registers at slow (no group balance in this run), the nine SRAM clocks 0.33 to 0.60 ns ahead of their pin bands; the mended balance gave 0.302 ns on `route_19`'s placement | `make clock-report` on `route_20`, `cts_6` |
| Global and detailed routing | no overflow, no violation | 0 overflow; 0 markers after 8 passes and three antenna rounds | `route_20` |
| Antennas | kit rule | pass | `signoff_4` |
| Port registers | each port's first register near its pin | pass, every interface within its bound | `make port-flops` on `route_20` |
| Gate simulation, equivalence, `rtl`, crossings, structure, placement, grid, corners, constraints | pass | pass | `signoff_4` |
| DRC, LVS, routing, macros | no violation | pass: no DRC marker, the well deck's NW.b1 markers of `signoff_3` gone with the SRAMs 8.1 um apart | `signoff_4` |
| Static IR drop | at most 3% | 0.106% (1.28 mV) | `signoff_4` |
| Power | from the workload | 52.0 mW | `signoff_4` |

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
| `make review-cases` | the estimator (the model's second revision) against the true channel for the design-review cases; passes with four listed misses, each a stated limit of the plan, and fails if a listed miss starts to pass |
| `make spare-map`, `clock-report`, `port-flops` | spare-cell map, clock skew and insertion at each corner, port-register distances, on the base's final database (or the results in `CHECK_RESULTS`) |
| `make wells` | the kit's NWell and nBuLay rules on the flow's own GDS, in place of the sign-off run's well deck (see below) |
| `make wells-test` | the well check on two small generated layouts: one that breaks NW.b1 must fail, one that keeps it must pass |
| `make xor`, `xor-test` | XOR of the respin's GDS against the base's on every layer outside the metal stack, which fails on any difference or on a file or kit table that cannot be read (`XOR_BASE`, `XOR_RESPIN`, see `doc/plan.rst`, "Respin"), and its test on small generated layouts: an identical copy and a metal-only change must pass, a moved cell and a widened gate must fail |
| `make cone`, `cone-mutant` | proof that the final netlist's logic in front of the merge unit's stage-2 estimate is the RTL's saturated sum, and its test on a copy with one gate of that logic swapped |
| `make signoff` | every stage to GDS, the timing ECO, the project's own checks on the ECO's final database and `signoff run --record -j 8` on it, then the respin on that database with its synthesis, cases, XOR, own checks and `signoff run` of `signoff/ceq_top_respin.toml`, and the hand-off views of both revisions (`make signoff-checks` alone runs the checks and the command on the results in `CHECK_RESULTS`) |
| `make eco` | timing ECO on the routed database (`flow/eco.tcl`), redone when the script or the base database changes: repairs on extracted parasitics, then an incremental route of the changed nets, into the variant `eco`; on `route_5` it routed clean in 83 minutes on 4 threads and left setup misses of its own (`runs/eco_2.rst`) |
| `make handoff` | the chip's views of a routed revision in `build/handoff/<revision>`: GDS, LEF abstract, netlist, timing models and SPEF at slow, typical and fast, the `func` and `shift` constraints resolved on the routed tree, and a manifest (`doc/integration.rst`, "Hand-off views"). It reads the base's results, or the folder in `HANDOFF_RESULTS`; on `route_5` it took about 7 minutes on two threads |
| `make respin-rtl`, `respin-cases`, `respin-bench` | the respin's RTL, model, case and testbench changes (`eco/*.patch`) applied to a copy in `build/respin`, its cases regenerated there, and the testbench run on it |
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

In `signoff_4` the `faults` check could not run three of its fault cases
(`scan_chains_crossed`, `floorplan_routing_layer`, `spare_group_short`),
because the run was made from a checkout whose `build/` had no placed
database at the default path. A run of `make signoff` in one checkout has it.

The kit's extra DRC rule decks are left out of the configured run
(`[decks] extra_rules = false`), as a release run leaves them out above
10,000 cells. On `route_5` four of the six ended clean in `signoff_2`, and
two had not ended after three and a half hours.

`runs/signoff.csv` holds the main figures of the last whole run, written by
`signoff run --record` (`signoff_4` on `route_20`).
