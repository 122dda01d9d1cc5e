# ceq_top respin: changes A and B as a metal-only change of the routed base
include = "signoff/ceq_top.limits.toml"
name = "ceq_top_respin"
patience = 4

# The patched copy of make respin-rtl, with its paths taken from the project root
design = "build/respin/design_respin.json"

# The base is the timing ECO's database, which the base revision signs off on.
[vars]
results = "build/flow/results/ihp-sg13g2/ceq_top/respin"
base = "build/flow/results/ihp-sg13g2/ceq_top/eco/6_final.odb"
database = "6_final"

# The reference netlist is the patched RTL through the flow's synthesis (make respin-synth).
[files]
synth = "build/flow/results/ihp-sg13g2/ceq_top/respin_synth/1_2_yosys.v"
odb = "$results/$database.odb"
gds = "$results/6_final.gds"

# Only connections of spare and hook cells may change, on metal and vias.
[frozen]
start = "$base"
keep = ["placement", "base_layers", "pins", "outline", "clock_tree"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The kit's SRAM views are found by name at every corner, the fast one at -55 C. The read data's
# capacitance limit, given in the wrong unit, is read as the 0.064 pF that the flow uses too.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The kit's extra rule decks are left out, as a release run leaves them out above 10,000 cells.
[decks]
extra_rules = false

[power]
workload = "test=workload,seed=1"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops at the floorplan and the eight chains are stitched after global placement"

# Crossings between clk and apb_pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_toggle", "u_regs.acknowledge_toggle"]
stages = 4
reason = "a register access is a toggle request and a toggle acknowledge, each through a synchronizer of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_*", "u_regs.snapshot"]
reason = "the held word and the read snapshot stay still until the toggle that follows them has passed its synchronizer; the LONG_ECHO clear reads held_data[3] under the same strobe as the other STATUS bits"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "each reset port asserts at once and releases through a reset synchronizer of the domain that it clears"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.release_n", "u_regs.u_apb_reset_sync.release_n", "u_regs.u_core_drain_sync.release_n"]
modes = ["func"]
reason = "a copy of each domain's internal reset enters the other domain through a two-stage synchronizer there, asserted and released on that clock"

# Structure
[[allow]]
what = "constant_output"
names = ["apb_prdata[31]"]
reason = "no register has a field in bit 31 and the ID value has it clear, so the bit always reads zero"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
         "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
         "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a writable field above bit 13, so synthesis drops those bits of the held word"

# The respin's own check, shown to fail on a base without one of its hooks
[[fault]]
name = "respin_hook_missing"
build = "env RESPIN_DB=$base openroad -exit -no_init tests/faults/respin_hook_missing.tcl"
command = "make respin-map RESPIN_BASE=$base"
says = "FAIL: no instance u_merge/g_average_threshold[5].u_select"
needs = ["$base"]

# No cell is added, removed, resized or moved, and the wires of the changed nets are redone.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
