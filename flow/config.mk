# ceq_top on IHP SG13G2, OpenROAD-flow-scripts design configuration

HOOKS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(HOOKS)/..)

# Design
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = ceq_top
export DESIGN_NICKNAME = ceq_top
export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/design.json"))["files"]))'))
export VERILOG_INCLUDE_DIRS := $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/design.json")).get("inc") or []))'))
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export FLOW_SCAN_EN_FREE = 1

# Run control
export NUM_CORES = 8
export OR_SEED = 7
export FLOW_HOOKS = $(HOOKS)

# Libraries, macros and corners
# The SRAM views come from run-time copies that flow.mk makes under build/flow/lib, with the
# output pins' capacitance limit corrected.
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_VIEWS = $(PROJECT_ROOT)/build/flow/lib
export SRAM_MASTER = $(SRAM)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/$(SRAM)_slow_1p08V_125C.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_VIEWS)/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_VIEWS)/$(SRAM)_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
# The sequence generator's 511-entry state table (4,608 bits) is a constant table that maps to
# gates, as does the equalizer's 64-entry seed table, so the memory bound sits above them.
export SYNTH_MEMORY_MAX_BITS = 8192
# Flip-flops stay one for one with the RTL's registers (flow/synth_keep.tcl says why).
export SYNTH_CANONICALIZE_TCL = $(HOOKS)/synth_keep.tcl

# Floorplan
export PRE_FLOORPLAN_TCL = $(HOOKS)/floorplan.tcl
# flow/floorplan.tcl shares each tie cell among up to eight cell pins
export SKIP_REPAIR_TIE_FANOUT = 1
export MAKE_TRACKS = $(HOOKS)/tracks.tcl
export FASTROUTE_TCL = $(HOOKS)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MACRO_PLACEMENT_TCL = $(HOOKS)/macros.tcl
export PDN_TCL = $(HOOKS)/pdn.tcl

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(HOOKS)/anchors.tcl
export PRE_IO_PLACEMENT_TCL = $(HOOKS)/pins.tcl
export PRE_GLOBAL_PLACE_TCL = $(HOOKS)/port_anchors.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(HOOKS)/place.tcl
export POST_DETAIL_PLACE_TCL = $(HOOKS)/detail_place.tcl

# Clock tree
export CTS_CLUSTER_SIZE = 8
# At 100 um between root buffers the mean insertion was 3.58 ns at the slow corner, and at 200 um
# 3.11 ns with 9% fewer tree cells and the same skew (runs record "Clock tree trials").
export CTS_BUF_DISTANCE = 200
# Timing is repaired in the hook, on constraints read again over the tree. The flow has unset
# SDC_FILE by then, so the hook takes the path from FUNC_SDC.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HOOKS)/cts.tcl
export FUNC_SDC = $(PROJECT_ROOT)/constraints/func.sdc
export CTS_HOLD_MARGIN = 0.05
export CTS_SETUP_MARGIN = 0.1
# Global route: a small hold margin. Part of what routing takes from hold is covered where it was
# seen (flow/cts.tcl); a margin of 0.05 here made the incremental repair chase one scan link for
# over 45 minutes in route_3.
export HOLD_SLACK_MARGIN = 0.03
export PRE_GLOBAL_ROUTE_TCL = $(HOOKS)/grt.tcl

# Repairs
# Setup repair removes no buffers: in route_5 it removed 24 (RSZ-0059), which left long two-pin nets
# on small cells, the worst slew misses after routing, and buffers with 9 to 13 loads.
export SKIP_BUFFER_REMOVAL = 1
# Slew and capacitance are repaired with 20% margin at every stage (flow/grt.tcl says why).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Routing and finishing
# Antenna repair at global route is the flow's (five rounds). Each later round after detailed
# routing reruns the router (about five minutes in route_4, where a few nets broke the ratio
# again after each reroute), so those rounds are capped at three; what is left stands in the
# antenna check.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
