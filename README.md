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

![ceq_top after the clock tree, one colour a unit: correlator blue, merge green, equalizer orange, canceller magenta, frame buffer yellow, capture cyan, registers brown, spares black, SRAMs grey](runs/ceq_top_place.png)

The block is **not signed off**. Its RTL is frozen at commit `1f1dfc3`
(`doc/plan.rst`), and the estimator has open faults from the second design
review (R11 to R14 and R17 in `doc/design_review.rst`, listed in
`signoff/pending`), which a later RTL change must address. The figures below
name the run that made them; `runs/` has the records.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 260 ps setup uncertainty | 8.695 ns | setup +0.01 ns and hold +0.05 ns after the tree on placement parasitics, setup +0.003 ns after repair on global-route parasitics | `cts_5`, `route_3`, `runs/place_6.rst` |
| Planned size | about 31,000 cells | 60,300 logic cells at 24 lanes | `runs/trial_synthesis.rst` |
| Synthesized cells | at most 62,000 (1.5 times allowed by the size check) | 63,721, size check passes | `logic_1` |
| Outline | 3:2 at 53% utilization | 2,761.4 by 1,840.9 um core (1.500), die 2,781.6 by 1,863.5 um; 49.6% placed, 52% before hold repair | `place_6` |
| Frame cycles, worst bench run | at most 71,875 | 65,456 (bound from the frame marker) | bench, `holdoff_past` |
| Equalizer latency, worst bench run | at most 13 cycles | 12 | bench, every run |
| Coverage | 90% of lines and branches | pass | CI |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 18 of 20 | CI |
| Spares | about 2% of cell area, every region | 1.90% after placement, every region, merge group complete | `scripts/spare_map.tcl` on `place_7` (CI) |
| Global routing | no overflow | 0 after the clock tree | `place_6` |
| Gate simulation, equivalence, crossings, structure | pass | pass; the `rtl` check's random comparison is open as a fault of the command | `logic_1` |
| Detailed routing | no violation | 0 after seven rounds (22 minutes on 14 threads); antenna rounds still running | `route_4` |
| Timing with routed parasitics in both modes, IR drop, antennas, DRC, LVS | as specified | not run: no streamed database yet | |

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
| `scripts/` | floorplan, spare-map, clock and port-register checks, layout picture |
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
| `make review-cases` | the estimator against the true channel, for the open design-review items (fails today) |
| `make spare-map`, `clock-report`, `port-flops` | spare-cell map, clock skew and insertion at each corner, port-register distances, on the final database |
| `make signoff` | every stage to GDS, the project's own checks on the final database, then `signoff run` |
| `make ci` | the tests, as CI runs them (`.ci/run` installs what they use, then calls it): lock, design, bench, mutants and coverage, model, four-state check, flow through placement, early sign-off, floorplan check |

`build/` is kept out of the repository. A stage of the flow is rebuilt when
the content of its sources changes (`flow/refresh.sh`).
