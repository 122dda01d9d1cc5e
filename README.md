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

![ceq_top routed (route_25 after eco_12, drawn by scripts/layout_picture.py; the same picture as route_21 after eco_8), one colour a unit: correlator blue, merge green, equalizer orange, canceller magenta, frame buffer yellow, capture cyan, registers brown, spares black, SRAMs grey](runs/ceq_top.png)

The base revision `ceq_top` has **SIGNOFF PASS** (`signoff_11`, 29 checks
passed) on `eco_12`, the timing ECO on `route_25`'s routed database, both
made by one `make signoff` from a clean checkout of `1dff1f7`
(`runs/signoff_11.rst`). Its figures are those of `signoff_9` and
`signoff_10` to the last digit: the clean runs rebuild the same database
from committed files. One of the project's own checks still fails on it
(the clock report), and the issue's other conditions of closure are open
(see "Open" below). The RTL is frozen at commit `a391a81`. It
was first frozen at `1f1dfc3` and reopened for the estimator's second
revision, which fixes the faults R11 to R13, R17 to R19 of the design reviews
and is bit-exact with the reference model, for a four-cycle frame-buffer read
and direct port registers, for the hooks of the metal-only respin, and for
the pipelining that the second revision needed in the decoupler and the
merge unit. It was opened once more for two small changes that reports asked
for: the merge unit's key compare, the worst path of `route_18` at global
route, and the equalizer's constant seed bit, which kept the sign-off
command's `rtl` check from pairing the registers (`doc/plan.rst`). The flow
keeps every flip-flop through synthesis, so the `rtl` check passes
(`runs/logic_2.rst`).

The timing ECO (`make eco`) rebuilds the history write trees beside their
registers, takes out 598 hold buffers that the routed timing no longer
needs, sizes two weak clock buffers, repairs slew, setup and hold, and
routes the changed nets again with the flow's antenna rounds. On its
database `signoff_11` reads setup +0.271 ns and hold +0.048 ns at the worst
corners in both modes, no slew, capacitance, clock slew or antenna miss, no
DRC marker, LVS clean, and 53.90% utilization.

The respin `ceq_top_respin` (`respin_5` on `eco_12`, in the same run) maps
Change A onto no gate and Change B onto 14 spare gates and 2 spare flops,
routes its 74 changed nets to 0 markers with every cell in place, and the
XOR finds no difference below Metal1 on 9 layers. Long runs of its changed
nets now hop two layers up in their guides (`doc/plan.rst`, "Respin"), and
its antenna check passes, where `respin_3` had three nets over the Metal3
ratio. Its sign-off run is not whole: 16 checks passed (bench 16 of 16,
gate simulation, equivalence, frozen, antenna, coverage and the rest up to
corners), `slack` failed on one hold path at the fast corner (-0.0006 ns,
`u_merge/index[69]` to the spare flop `spare_u_merge_10_32/D` that Change B
uses), and the run was then killed by the kernel for lack of memory, with
both revisions' sign-off runs and hand-off views side by side.

### Open

- `make clock-report` fails: the clock skew over the registers is 0.804 ns
  at slow against the plan's 0.3 ns, and `u_fb[6]`'s clock leads its pin
  band by 0.199 ns against 0.25 ns (`signoff_11` on `eco_12`; 0.810 ns and 0.198 ns on the respin). A balance on the routed
  arrivals inside the ECO was tried on `route_24` and made the skew worse
  (0.985 ns after its first round, setup -0.538 ns), for a cause not yet
  found; it is kept as a trial script (`flow/clock_skew.tcl`) outside the
  flow (`doc/plan.rst`, "Clock tree"; `runs/signoff_11.rst`).
- The respin's sign-off: one hold path misses by 0.0006 ns at the fast
  corner (`respin_5`), which a metal-only change must mend (a spare buffer
  as delay, or a longer route), and the run was killed for lack of memory
  before drc, lvs, power, ir and mutants; `make signoff` needs to run the two
  sign-off runs with less memory side by side.
- The tree stage's hold margins leave about 2,000 hold buffers (2.0% of the
  cell area); the ECO takes out 598 of them with slack to spare to keep the
  utilization at 53.90%, under its bound of 54%. The margins are still to
  come down in the tree stage.
- Release 1.0 is not marked, since the clock target is open.

Every open item is in `signoff/pending` with its figures. The figures below
name the run that made them; `runs/` has the records. Rows that name
`signoff_9` (on `eco_8`) were not read again in `signoff_11`, whose database
has the same 16 recorded figures to the last digit.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | `signoff run signoff/ceq_top.toml` | SIGNOFF PASS, 29 checks passed (no lock in the clean checkout) | `signoff_11` on `eco_12` |
| Core clock, 5% OCV, 260 ps setup uncertainty, both modes, three corners | 8.695 ns, no setup or hold miss | func setup +0.271 / +1.333 / +1.868 ns at slow / typ / fast; func hold +0.155 / +0.105 / +0.048 ns; shift setup +3.732 / +5.794 / +6.897 ns; shift hold +0.155 / +0.105 / +0.048 ns | `signoff_9` |
| Slew, capacitance, fanout | kit limits | no miss; worst capacitance 293.3 fF against 300 fF | `signoff_9` |
| Clock slew | 150 ps | 88.0 ps at typ, 0 of 11,201 register clock pins over | `signoff_9` |
| Planned size | about 31,000 cells, corrected to about 64,000 at 24 lanes | 79,705 synthesized cells with the estimator's second revision and every flip-flop kept | `signoff_11` |
| Synthesized cells | at most 62,000, and the size check allows 1.5 times that | within the size check | `signoff_11` |
| Outline | 3:2 core at 53% utilization (0.52 to 0.54), die at most 5.6 mm2 | 2,880.48 by 1,920.24 um core (1.500), die 2,890.08 by 1,935.36 um (5.593 mm2); utilization 53.90% (0.53897), cell area 1.630 mm2 | `signoff_11` |
| Frame cycles, worst bench run | at most 71,875 | 61,677 (`holdoff_past`, 8,400 cycles of hold-off) | `signoff_9` goals |
| Equalizer latency, worst bench run | at most 13 cycles | 12 | `signoff_9` |
| Coverage | 90% of lines and branches | 99.41% of lines, 98.52% of branches | `signoff_9` |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20; the control survivor, a synchronizer stage that no port sequence shows, is listed in `tb/README.rst` | `signoff_9` |
| Spares | about 2% of cell area, every region | 2.04% of the cell area, every region 1.96 to 3.09% | `make spare-map` in `signoff_9`'s checks |
| Scan | eight chains, shift through each | 8 of 8 chains shift intact (11,201 scan flops) | `signoff_9`'s checks |
| Clock tree | kit fanout limit; skew about 0.3 ns at slow, SRAM clocks 0.3 ns ahead of their pin bands (`doc/plan.rst`) | **not met**: skew 0.804 ns over the registers at slow (0.516 typ, 0.379 fast); `u_fb[6]`'s clock 0.199 ns ahead of its pin band against 0.25 ns, the other eight 0.418 to 0.987 ns | `make clock-report` in `signoff_11`'s checks |
| Global and detailed routing | no overflow, no violation | 0 overflow; 0 markers after the ECO's route and antenna round | `eco_12` |
| Antennas | kit rule | pass, no net | `signoff_9` |
| Port registers | each port's first register near its pin | pass, every interface within its bound | `signoff_9`'s checks |
| Gate simulation, equivalence, `rtl`, crossings, structure, placement, grid, corners, constraints, faults | pass | pass (6 of 6 fault cases) | `signoff_9` |
| DRC, LVS, routing, macros | no violation | pass (590 rules, no marker; 692,907 instances compared) | `signoff_9` |
| Static IR drop | at most 3% | 0.108% on VSS, 0.091% on VDD | `signoff_9` |
| Power | from the workload | 53.12 mW at typ | `signoff_9` |
| Four-state reset, floorplan, wells, merge cone | pass | pass | `signoff_9`'s checks |
| Hand-off views of both revisions | GDS, LEF, netlist, Liberty and SPEF at three corners, SDC of both modes | built in `build/handoff/eco` and `build/handoff/respin`, each with its manifest | `make handoff` in `signoff_11` |
| Respin (Changes A and B) | metal-only, at most 30 gates each; sign-off of the respin | 0 gates for A, 14 gates and 2 spare flops for B; 0 router markers, every cell in place; XOR 0 differences on 9 layers below Metal1; antenna pass; sign-off: 16 checks passed, `slack` FAIL (hold -0.0006 ns at fast), the rest not run (killed for lack of memory) | `respin_5` on `eco_12`, `signoff_11` |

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
| `make signoff` | every stage to GDS and the timing ECO, then side by side the base's checks (the project's own checks and `signoff run --record -j 8` on the ECO's final database, the command beside the own checks) and the respin on that database with its synthesis, cases, XOR, own checks and `signoff run` of `signoff/ceq_top_respin.toml`, then the hand-off views of both revisions (`make signoff-checks` alone runs the checks and the command on the results in `CHECK_RESULTS`) |
| `make eco` | timing ECO on the routed database (`flow/eco.tcl`, `flow/clock_rebuild.tcl`), redone when its scripts or the base database change: on its own extraction read at sign-off's scale of capacitance, the history write trees rebuilt beside their registers, hold buffers with slack to spare taken out down to 53.8% utilization, spares for regions under 1.9%, register clock nets over the clock slew limit and other nets over their slew or capacitance limit by sizing, setup by sizing and pin swaps, hold by buffers and scan-link delay cells, then an incremental route of the changed nets with the flow's antenna rounds, and a second round where the first leaves a miss, into the variant `eco`, on 14 threads (`runs/eco_5.rst`) |
| `make handoff` | the chip's views of a routed revision in `build/handoff/<revision>`: GDS, LEF abstract, netlist, timing models and SPEF at slow, typical and fast, the `func` and `shift` constraints resolved on the routed tree, and a manifest (`doc/integration.rst`, "Hand-off views"). It reads the base's results, or the folder in `built in `build/handoff/eco` and `build/handoff/respin`, each with its manifestS`; on `route_5` it took about 7 minutes on two threads |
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
`signoff run --record` (`signoff_11` on `eco_12`).
