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

![ceq_top routed (route_5), one colour a unit: correlator blue, merge green, equalizer orange, canceller magenta, frame buffer yellow, capture cyan, registers brown, spares black, SRAMs grey](runs/ceq_top.png)

The block is **not signed off**. The RTL is frozen at commit `217a29d`. It
was first frozen at `1f1dfc3` and reopened for the estimator's second
revision, which fixes the faults R11 to R13, R17 to R19 of the design reviews
and is bit-exact with the reference model, for a four-cycle frame-buffer read
and direct port registers, for the hooks of the metal-only respin, and for
the pipelining that the second revision needed in the decoupler and the
merge unit (`doc/plan.rst`). With tie cells shared by up to eight pins the
floorplan sizes a die of 5.593 mm2 against the limit of 5.6 mm2. The first
runs of this RTL (`route_14`, `route_15`) stopped in global route with about
50 overflows in the middle west channel. With 150 um frame-buffer channels
`route_16` reached -0.147 ns after the clock tree and global route without
overflow, where the merge unit's ranking stands at -1.086 ns after repair
(`runs/route_14.rst`, placement in `runs/route_16_place.png`). No detailed
routing of this RTL has been run yet.
The best routed database is still `route_5`, on the first estimator. Its
whole sign-off run, `signoff_3`, reached its verdict
(`runs/signoff_3.rst`), and every miss stands in `signoff/pending` with its
figure. Two items are faults of the command, each with a check of the
project's own in its place (see "Sign-off gaps" below). The figures below
name the run that made them; `runs/` has the records.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, 5% OCV, 260 ps setup uncertainty, both modes, three corners | 8.695 ns, no setup or hold miss | func setup -1.584 ns at slow (24 endpoints); hold -0.178 / -0.137 / -0.123 ns at slow / typ / fast (7 / 7 / 27 endpoints), the same in shift | `signoff_3` |
| Slew, capacitance, fanout | kit limits | 50 slew and 19 capacitance misses at slow (frame buffer), fanout 16 at two gated-clock roots | `signoff_3` |
| Planned size | about 31,000 cells, corrected to about 64,000 at 24 lanes | 80,313 synthesized cells with the estimator's second revision, pipelined (63,721 with the first) | flow synthesis of `route_15` |
| Synthesized cells | at most 62,000, and the size check allows 1.5 times that | 80,313 (size check not yet run on it); 63,721 on `route_5`, which passed | flow synthesis of `route_15`, `signoff_3` |
| Outline | 3:2 core at 53% utilization (0.52 to 0.54), die at most 5.6 mm2 | second estimator: 2,880.48 by 1,920.24 um core (1.500), die 2,890.08 by 1,935.36 um (5.593 mm2), 53% after the tree; `route_5` (first estimator): 5.18 mm2, 52.76% on the final database | `route_16` floorplan and tree, `route_5` |
| Frame cycles, worst bench run | at most 71,875 | 61,677 (`holdoff_past`, 8,400 cycles of hold-off) | bench with the canceller's result stage |
| Equalizer latency, worst bench run | at most 13 cycles | 12 | bench on `57959ff`, every run |
| Coverage | 90% of lines and branches | pass | lock, design, bench, mutants and coverage on `340a663` |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, and 19 of 20 in control (the survivor, a synchronizer stage that no port sequence shows, is listed in `tb/README.rst`) | lock, design, bench, mutants and coverage on `340a663` |
| Spares | about 2% of cell area, every region | 2.48% of the cell area at placement, every channel served, in `route_14` (not routed); 1.67% and one channel without a cluster on `route_5` | `route_14` placement, `make spare-map` on `route_5` |
| Scan | eight chains, shift through each | 8 of 8 chains shift intact on the final netlist | `make scan-check` on `route_5` |
| Clock tree | kit fanout limit; skew about 0.3 ns at slow, SRAM clocks 0.3 ns ahead of their pin bands (`doc/plan.rst`) | skew 0.755 ns over the registers at slow with placement parasitics, the nine SRAM clocks ahead of their pin bands, mean insertion 3.26 ns (0.663 ns in `route_14`); on `route_5` skew 0.676 ns and two roots over the fanout limit | `make clock-report` on `route_16`'s tree and on `route_5` |
| Global and detailed routing | no overflow, no violation | 0 overflow; 0 violations after 7 rounds and 3 antenna rounds | `route_5` |
| Antennas | kit rule | 2 nets over (ratio 361 and 368 against 200) | `signoff_3` |
| Gate simulation, equivalence, crossings, structure, placement, grid, routing, macros, LVS, faults, goals | pass | pass; the `rtl` check's random comparison is open as a fault of the command, with `make cone` in its place | `signoff_3` |
| DRC | no violation | front-end and back-end decks clean; 780 NW.b1 counted in the well deck between the command's stand-ins of abutted SRAMs (a fault of the command); the kit's well rules on the flow's own GDS: no marker; extra decks 1, 2, 3 and 5 clean, 0 and 4 not ended | `signoff_3`, `make wells` on `route_5`, `signoff_2` |
| Power, static IR drop | drop at most 3% | 47.35 mW, drop 0.35% (4.2 mV), on a copy with the scan port buffers renamed | `power_1` |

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
is a sign-off; these items keep the verdict from it.

| Item | What the command does | What stands in |
|---|---|---|
| `ceq_top:drc:rule/NW.b1` | Its well deck reads the command's own copy of the layout, in which each SRAM is replaced by a stand-in of some of its layers: the array's NWell strips and metal stay, but no active area or contact, so no tap joins a strip to its supply. Strips of two abutted SRAMs, 0.92 um apart, then count as different nets and break NW.b1 (780 markers on `route_5`, in the three gaps of the stacks). The kit's deck on the flow's GDS, with the SRAMs' own layout, finds no marker (`runs/signoff_3.rst`). The macros that stood back to back now keep 8.1 um apart, which keeps the stand-ins' strips apart too, but no routed run has shown the markers gone yet. | `make wells`: the kit's NWell and nBuLay tables on the flow's `6_final.gds` (no marker on `route_5`). |

The `rtl` check's random comparison was listed here as a fault of the
command until its cause was found in synthesis, which merged, trimmed and
recoded registers that the check then could not pair with the RTL
(`runs/logic_2.rst`). The flow now keeps every flip-flop, and the check
passes on the synthesized netlist of `a391a81`. `make cone` stays as a
proof of the merge unit's saturated sum.

The kit's extra DRC rule decks are left out of the configured run
(`[decks] extra_rules = false`), as a release run leaves them out above
10,000 cells. On `route_5` four of the six ended clean in `signoff_2`, and
two had not ended after three and a half hours.

`runs/signoff.csv` holds the main figures of the last whole run, written by
`signoff run --record` (`signoff_3` on `route_5`).
