# ceq_top physical flow, included from the top Makefile

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK = build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/ceq_top/base
ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK)

# Stage results follow the content of their sources (flow/refresh.sh). Synthesis follows the RTL
# files that design.json lists, and not the rest of that file, which holds the bench.
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
STAGE_SOURCES = \
	1_:$(subst $(space),$(comma),$(strip $(RTL_FILES) flow/config.mk flow/synth_keep.tcl constraints/func.sdc)) \
	2_1_floorplan:flow/floorplan.tcl,flow/tracks.tcl,flow/fastroute.tcl \
	2_2_floorplan_macro:flow/macros.tcl \
	2_4_floorplan_pdn:flow/pdn.tcl \
	3_1_place_gp_skip_io:flow/anchors.tcl \
	3_2_place_iop:flow/pins.tcl \
	3_3_place_gp:flow/port_anchors.tcl,flow/place.tcl,flow/channels.tcl,flow/spares.tcl,flow/scan.tcl \
	3_5_place_dp:flow/detail_place.tcl \
	4_1_cts:flow/cts.tcl,flow/chains.tcl,flow/balance.tcl \
	5_1_grt:flow/grt.tcl
space := $(subst ,, )
comma := ,
REFRESH = flow/refresh.sh $(FLOW_RESULTS) $(STAGE_SOURCES)

.PHONY: synth floorplan place cts route final flow-clean

# SRAM views
# The kit's views give A_DOUT a max_capacitance of 6.4e-14 in pF units, which stops
# repair_design (RSZ-0169). The run-time copies give the 0.064 pF that their delay tables span.
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_VIEWS = $(FLOW_WORK)/lib/$(SRAM)_slow_1p08V_125C.lib $(FLOW_WORK)/lib/$(SRAM)_fast_1p32V_m55C.lib

$(FLOW_WORK)/lib/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	mkdir -p $(dir $@)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@

synth: $(SRAM_VIEWS)
	$(REFRESH)
	$(ORFS) synth

floorplan: synth
	$(REFRESH)
	$(ORFS) floorplan

# Global placement with spares and scan chains, then repair and legalization. The utilization
# target holds from here on, once the fanout repair has added its buffers.
place: floorplan
	$(REFRESH)
	$(ORFS) place

cts: place
	$(REFRESH)
	$(ORFS) cts

# Detailed routing runs on fourteen threads, alone on the machine in make signoff; the count stays
# fixed, so a run repeats. On eight threads route_21's detailed routing took 2 h 21 min at 7.1
# cores' load (its first pass 1 h 03 min), and the ECO's router scaled to 13.4 cores on fourteen.
ROUTE_CORES = 14

route: cts
	$(REFRESH)
	$(ORFS) route NUM_CORES=$(ROUTE_CORES)

final: route
	$(REFRESH)
	$(ORFS) finish

flow-clean:
	rm -rf $(FLOW_WORK)

# Timing ECO on the routed database (flow/eco.tcl): slew, setup and hold repaired on extracted
# parasitics, then the flow's final report and GDS steps for the variant "eco". It is redone when
# its scripts (flow/eco.tcl, flow/clock_rebuild.tcl, flow/clock_skew.tcl) or the base database
# change in content.
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/ceq_top/eco
# The ECO runs alone in make signoff, on fourteen threads; the count stays fixed, so a run repeats.
ECO_CORES = 14
.PHONY: eco
eco: final
	sum=$$(cat flow/eco.tcl flow/clock_rebuild.tcl flow/clock_skew.tcl $(FLOW_RESULTS)/6_final.odb | sha256sum | cut -c1-64); \
	if [ -f $(ECO_RESULTS)/6_final.gds ] && [ "$$(cat $(ECO_RESULTS)/eco.sources 2>/dev/null)" = "$$sum" ]; then \
		echo "eco: up to date"; \
	else \
		rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS) && \
		cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/6_eco_in.odb && \
		cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_eco_in.sdc && \
		cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc && \
		cp $(FLOW_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v && \
		$(ORFS) FLOW_VARIANT=eco \
			NUM_CORES=$(ECO_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco && \
		$(ORFS) FLOW_VARIANT=eco do-6_report do-gds && \
		echo $$sum > $(ECO_RESULTS)/eco.sources; \
	fi
