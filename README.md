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

![ceq_top routed (route_27 after eco_15 in signoff_12, drawn by scripts/layout_picture.py), one colour a unit: correlator blue, merge green, equalizer orange, canceller magenta, frame buffer yellow, capture cyan, registers brown, spares black, SRAMs grey](runs/ceq_top.png)

**Release 1.0** is commit `9e1c65c`: both revisions, the base `ceq_top` and
the metal-only respin `ceq_top_respin`, have **SIGNOFF PASS** in one
`make signoff` from a clean checkout of that commit (`signoff_12`, 3 h 00 min
on this machine, `runs/signoff_12.rst`). The release has one open target, the
clock skew of the plan's clock tree (see "Open" below): the project's own
`make clock-report` fails on it, and `make signoff` therefore exits with a
non-zero status after every other stage and check has passed.

`signoff_12` built `route_27`, which is the same database byte for byte as
`route_25` of `signoff_11`, the timing ECO `eco_15` on it, and the respin
`respin_8` on `eco_15`. The base's sign-off run passed 29 checks, the
respin's 30 (the locked limits are not in a clean checkout, so `lock` is not
applicable there; it passed in the main checkout on `respin_6`). The RTL is
frozen at commit `a391a81`. It was first frozen at `1f1dfc3` and reopened for
the estimator's second revision, which fixes the faults R11 to R13, R17 to R19
of the design reviews and is bit-exact with the reference model, for a
four-cycle frame-buffer read and direct port registers, for the hooks of the
metal-only respin, and for the pipelining that the second revision needed in
the decoupler and the merge unit. It was opened once more for two small
changes that reports asked for: the merge unit's key compare, the worst path
of `route_18` at global route, and the equalizer's constant seed bit, which
kept the sign-off command's `rtl` check from pairing the registers
(`doc/plan.rst`). The flow keeps every flip-flop through synthesis, so the
`rtl` check passes (`runs/logic_2.rst`).

The timing ECO (`make eco`) rebuilds the history write trees beside their
registers, takes out 598 hold buffers that the routed timing no longer
needs, takes two chain buffers out of `u_fb[6]`'s clock so that every SRAM
clock leads its pin band by the plan's 0.25 ns, sizes weak clock buffers,
repairs slew, setup and hold, and routes the changed nets again with the
flow's antenna rounds. On its database `signoff_12` reads setup +0.271 ns
and hold +0.041 ns at the worst corners in both modes, no slew, capacitance,
clock slew or antenna miss, no DRC marker, LVS clean, and 53.90%
utilization.

The respin maps Change A onto no spare gate (26 data inputs of the threshold
selects move one bit down, and the top select's inputs join a spare's tie
net) and Change B onto 15 spare gates and 2 spare flops, with a spare buffer
in front of the set flop for hold. It touches 75 nets, routes them to 0
markers with every cell in place, and the XOR finds no difference below
Metal1 on 9 layers. Its sign-off run reads setup +0.273 ns and hold
+0.040 ns at the worst corners.

### Open

- `make clock-report` fails on both revisions: the clock skew over the
  registers is 0.805 ns at slow against the plan's 0.3 ns (0.516 ns at typ,
  0.380 ns at fast; 0.810 ns on the respin), in `signoff_12`. Every SRAM
  clock now leads its pin band by at least the plan's 0.25 ns (the least is
  `u_fb[6]`, 0.395 ns). A balance on the routed arrivals is kept as a trial
  outside the flow (`flow/trials/eco_clock_skew.patch`): the false early
  reading that stopped it in `signoff_11` came from OpenSTA keeping a net's
  `set_load` in place of its parasitics, and with that fixed its rounds bring
  the skew down to 0.339 ns and then 0.379 ns (`eco_17`), but its hold
  repair leaves the utilization at 54.08%, over the bound of 54%
  (`doc/plan.rst`, "Clock tree"; `runs/signoff_12.rst`).
- The tree stage's hold margins leave about 2,000 hold buffers (2.0% of the
  cell area); the ECO takes out 598 of them with slack to spare to keep the
  utilization at 53.90%, under its bound of 54%. The margins are still to
  come down in the tree stage.
- The ECO's own post-route timing of the rebuilt write trees reads those
  nets without their wires, for the same `set_load` cause; sign-off reads its
  own extraction and is not affected (`doc/plan.rst`, "Clock tree").
- The merge unit's prune also drops coupled images since release 1.0
  (Sunbird-CEQ specification, section Merge), which review cases 1, 5 and 6
  need at seeds other than their own. That RTL passes `make bench` and
  `make review-cases`, but it has not been through the flow, so every figure
  below is that of `9e1c65c`.

Every open item is in `signoff/pending` with its figures. The figures below
name the run that made them; `runs/` has the records.

## Targets and results

| Target | Specification | Base `ceq_top` | Respin `ceq_top_respin` | Run (commit) |
|---|---|---|---|---|
| Sign-off | `signoff run` of `signoff/ceq_top.toml` and `signoff/ceq_top_respin.toml` | SIGNOFF PASS, 29 checks passed (no lock in the clean checkout) | SIGNOFF PASS, 30 checks passed | `signoff_12` (`9e1c65c`) |
| Core clock, 5% OCV, 260 ps setup uncertainty, both modes, three corners | 8.695 ns, no setup or hold miss | func setup +0.271 / +1.332 / +1.868 ns at slow / typ / fast; func hold +0.156 / +0.106 / +0.041 ns; shift setup +3.732 / +5.794 / +6.897 ns; shift hold +0.156 / +0.106 / +0.041 ns | func setup +0.273 / +1.333 / +1.869 ns; func hold +0.155 / +0.105 / +0.040 ns; shift setup +3.785 / +5.823 / +6.914 ns; shift hold +0.155 / +0.105 / +0.040 ns | `signoff_12` (`9e1c65c`) |
| Slew, capacitance, fanout | kit limits | no miss; worst capacitance 293.3 fF against 300 fF | no miss; worst capacitance 293.3 fF | `signoff_12` (`9e1c65c`) |
| Clock slew | 150 ps | 88.0 ps at typ, 0 of 11,201 register clock pins over | 88.0 ps at typ, 0 over | `signoff_12` (`9e1c65c`) |
| Planned size | about 31,000 cells, corrected to about 64,000 at 24 lanes | 79,705 synthesized cells with the estimator's second revision and every flip-flop kept | 79,890 synthesized cells of the patched RTL (the respin itself adds no cell) | `signoff_12` (`9e1c65c`) |
| Synthesized cells | at most 62,000, and the size check allows 1.5 times that | within the size check | within the size check | `signoff_12` (`9e1c65c`) |
| Outline | 3:2 core at 53% utilization (0.52 to 0.54), die at most 5.6 mm2 | 2,880.48 by 1,920.24 um core (1.500), die 2,890.08 by 1,935.36 um (5.593 mm2); utilization 53.90% (0.53895), cell area 1.630 mm2 | the same: no cell added, removed, resized or moved | `signoff_12` (`9e1c65c`) |
| Frame cycles, worst bench run | at most 71,875 | 61,677 (`holdoff_past`, 8,400 cycles of hold-off) | 61,677 | `signoff_12` (`9e1c65c`) goals |
| Equalizer latency, worst bench run | at most 13 cycles | 12 | 12 | `signoff_12` (`9e1c65c`) |
| Coverage | 90% of lines and branches | 99.41% of lines, 98.52% of branches | 99.42% of lines, 98.52% of branches | `signoff_12` (`9e1c65c`) |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20; the control survivor, a synchronizer stage that no port sequence shows, is listed in `tb/README.rst` | 30 of 30, 19 of 20 | `signoff_12` (`9e1c65c`) |
| Spares | about 2% of cell area, every region | 2.04% of the cell area, every region 1.96 to 3.09% | Change B uses 15 gates and 2 flops in the centre and north-west regions, Change A one spare tie net; the rest left, listed by region | `make spare-map` in `signoff_12` (`9e1c65c`) |
| Scan | eight chains, shift through each | 8 of 8 chains shift intact (11,201 scan flops) | 8 of 8 chains | `signoff_12` (`9e1c65c`)'s checks |
| Clock tree | kit fanout limit; skew about 0.3 ns at slow, SRAM clocks about 0.3 ns ahead of their pin bands, 0.25 ns at least (`doc/plan.rst`) | **not met**: skew 0.805 ns over the registers at slow (0.516 typ, 0.380 fast); every SRAM clock ahead of its pin band by 0.395 to 0.986 ns | **not met**: skew 0.810 ns at slow; SRAM leads 0.394 to 0.986 ns | `make clock-report` in `signoff_12` (`9e1c65c`)'s checks |
| Global and detailed routing | no overflow, no violation | 0 overflow; 0 markers after the ECO's route and antenna rounds | 0 router markers on the 75 changed nets | `eco_15`, `respin_8` |
| Antennas | kit rule | pass, no net | pass, no net | `signoff_12` (`9e1c65c`) |
| Port registers | each port's first register near its pin | pass, every interface within its bound | pass | `signoff_12` (`9e1c65c`)'s checks |
| Gate simulation, equivalence, `rtl`, crossings, structure, placement, grid, corners, constraints, faults | pass | pass (6 of 6 fault cases) | pass (`equiv` against the resynthesized patched RTL, `rtl` against the patched RTL; 1 of 1 fault case) | `signoff_12` (`9e1c65c`) |
| DRC, LVS, routing, macros | no violation | pass (590 rules, no marker; 692,933 instances compared) | pass (590 rules, no marker; 692,933 instances compared) | `signoff_12` (`9e1c65c`) |
| Static IR drop | at most 3% | 0.108% on VSS, 0.091% on VDD | 0.108% on VSS, 0.091% on VDD | `signoff_12` (`9e1c65c`) |
| Power | from the workload | 53.08 mW at typ | 53.20 mW at typ | `signoff_12` (`9e1c65c`) |
| Four-state reset, floorplan, wells, merge cone | pass | pass | pass (four-state reset, wells, cone) | `signoff_12` (`9e1c65c`)'s checks |
| Respin: gates a change, frozen base | metal-only, at most 30 gates each; placement, base layers, pins, outline and clock tree frozen |  | A: 0 gates, B: 15 gates and 2 flops; 0 changes in each frozen table; XOR 0 differences below Metal1 on 9 layers | `respin_8`, `signoff_12` (`9e1c65c`) |
| Hand-off views of both revisions | GDS, LEF, netlist, Liberty and SPEF at three corners, SDC of both modes | built in `build/handoff/eco`, with its manifest | built in `build/handoff/respin`, with its manifest | `make handoff` in `signoff_12` (`9e1c65c`) |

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
| `make eco` | timing ECO on the routed database (`flow/eco.tcl`, `flow/clock_rebuild.tcl`, `flow/clock_skew.tcl`), redone when its scripts or the base database change: on its own extraction read at sign-off's scale of capacitance, the history write trees rebuilt beside their registers, hold buffers with slack to spare taken out down to 53.8% utilization, spares for regions under 1.9%, register clock nets over the clock slew limit and other nets over their slew or capacitance limit by sizing, setup by sizing and pin swaps, hold by buffers and scan-link delay cells, the chain buffers of any SRAM clock short of its 0.25 ns lead over its pin band taken out (`flow/clock_skew.tcl`), then an incremental route of the changed nets with the flow's antenna rounds, and a second round where the first leaves a miss, into the variant `eco`, on 14 threads (`runs/eco_5.rst`) |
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
`signoff run --record` (`signoff_12` on `eco_15` and `respin_8`).
