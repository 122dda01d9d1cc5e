# ceq_top, flat, on IHP SG13G2
include = "signoff/ceq_top.limits.toml"
design = "design.json"
patience = 4

# The logic checks can run before routing on an earlier database, as in -D database=4_cts.
[vars]
results = "build/flow/results/ihp-sg13g2/ceq_top/base"
database = "6_final"
# The base's placement, which the fault runs read whatever results are judged (the timing ECO's
# results folder holds no placed database)
placement = "build/flow/results/ihp-sg13g2/ceq_top/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$database.odb"
gds = "$results/6_final.gds"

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
# On route_5 they took over two hours each on one thread (signoff_2 records what they found).
[decks]
extra_rules = false

# The drop is fed from the block's supply pins, the TopMetal1 straps over the whole block, which
# the chip's grid joins.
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
reason = "the held word and the read snapshot stay still until the toggle that follows them has passed its synchronizer"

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

# In shift the reset synchronizers are bypassed. The tester holds both resets inactive while it
# shifts, and the shift constraints hold both ports at 1, so no reset crossing is live there.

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

# The project's own checks, each shown to fail on a bad input
[[fault]]
patch = "tests/faults/model_lfsr_tap.patch"
command = "/usr/bin/python3 model/test_model.py"
says = "AssertionError"

[[fault]]
name = "floorplan_routing_layer"
build = "sed -i 's/^export MAX_ROUTING_LAYER = Metal5/export MAX_ROUTING_LAYER = TopMetal1/' flow/config.mk"
command = "openroad -exit -no_init scripts/check_floorplan.tcl"
says = "FAIL: MAX_ROUTING_LAYER is TopMetal1"
needs = ["$placement/3_place.odb"]

[[fault]]
patch = "tests/faults/xcheck_skid_count_reset.patch"
command = "bash tests/xcheck/run.sh"
says = "unknown control output tfm_req_valid"

[[fault]]
name = "scan_chains_crossed"
build = "openroad -exit -no_init tests/scan/swap_chains.tcl"
command = "bash tests/scan/run.sh"
says = "bits wrong at scan_out[2]"
needs = ["$placement/3_place.odb"]

[[fault]]
name = "spare_group_short"
build = "openroad -exit -no_init tests/faults/spare_group_short.tcl"
command = "env SPARE_DB=$placement/3_place.odb openroad -exit -no_init scripts/spare_map.tcl"
says = "FAIL: the merge comparator group is incomplete"
needs = ["$placement/3_place.odb"]

[[fault]]
name = "clock_tree_missing"
build = "cp $placement/3_place.odb $placement/4_cts.odb"
command = "env CORNER=slow CLOCK_DB=$placement/4_cts.odb openroad -exit -no_init scripts/clock_report.tcl"
says = "FAIL: clk has no clock tree"
needs = ["$placement/3_place.odb", "$placement/4_cts.odb"]
