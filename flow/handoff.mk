# Hand-off views of a routed revision for the chip, included from the top Makefile

HANDOFF_RESULTS = $(FLOW_RESULTS)
HANDOFF_DIR = build/handoff/$(notdir $(HANDOFF_RESULTS))
HANDOFF_DB = $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_CORNERS = slow typ fast
HANDOFF_JOBS = 2
PDK_ROOT ?= /opt/pdk

# Views of each corner
# The slow and fast SRAM views are the flow's run-time copies (flow.mk). The typical one is the
# kit's, whose capacitance limit in the wrong unit does not change a delay.
KIT_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
HANDOFF_VIEWS_slow = $(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(FLOW_WORK)/lib/$(SRAM)_slow_1p08V_125C.lib
HANDOFF_VIEWS_typ = $(KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(KIT_LIB)/$(SRAM)_typ_1p20V_25C.lib
HANDOFF_VIEWS_fast = $(KIT_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(FLOW_WORK)/lib/$(SRAM)_fast_1p32V_m55C.lib

# Extraction of each corner
# The kit's reference rules at every corner, scaled for slow and fast by the ratios of the kit's
# own max and min rule sets to their nominal one: resistance 1.17 and 0.83 on Metal2 to Metal5,
# capacitance 1.11 and 0.89 summed over the block. Those sets are not used directly, because
# their nominal one gives 2.7 times the reference rules' capacitance on route_5.
HANDOFF_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
HANDOFF_RC_slow = 1.17 1.11
HANDOFF_RC_typ = 1.0 1.0
HANDOFF_RC_fast = 0.83 0.89

HANDOFF_VIEWS = \
	$(HANDOFF_DIR)/ceq_top.gds \
	$(HANDOFF_DIR)/ceq_top.lef \
	$(HANDOFF_DIR)/ceq_top.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/ceq_top_$(corner).lib) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/ceq_top_$(corner).spef) \
	$(HANDOFF_DIR)/ceq_top_func.sdc \
	$(HANDOFF_DIR)/ceq_top_shift.sdc

# Each session writes its own log, which ends with its run time and peak memory. A failed
# session prints the end of its log and leaves no view behind.
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_RUN = env -u FLOW_SCAN_EN_FREE /usr/bin/time -f 'handoff: %e s elapsed, %M kB' -a -o
handoff_failed = { tail -5 $(1); rm -f $(2); exit 1; }

.PHONY: handoff handoff-views
handoff:
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-views

handoff-views: $(HANDOFF_DIR)/manifest.txt

$(HANDOFF_LOGS):
	mkdir -p $@

# Layout as the flow wrote it
$(HANDOFF_DIR)/ceq_top.gds: $(HANDOFF_RESULTS)/6_final.gds | $(HANDOFF_LOGS)
	cp $< $@.part && mv $@.part $@

# Abstract and netlist from the database
$(HANDOFF_DIR)/ceq_top.lef $(HANDOFF_DIR)/ceq_top.v &: $(HANDOFF_DB) flow/handoff_abstract.tcl | $(HANDOFF_LOGS)
	@echo "handoff: abstract and netlist of $(HANDOFF_DB)"
	@log=$(HANDOFF_LOGS)/abstract.log; rm -f $$log; \
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF_LEF=$(HANDOFF_DIR)/ceq_top.lef HANDOFF_NETLIST=$(HANDOFF_DIR)/ceq_top.v \
		$(HANDOFF_RUN) $$log openroad -threads 1 -no_init -exit flow/handoff_abstract.tcl >> $$log 2>&1 \
		|| $(call handoff_failed,$$log,$(HANDOFF_DIR)/ceq_top.lef $(HANDOFF_DIR)/ceq_top.v)

# Parasitics, one session a corner
$(HANDOFF_DIR)/ceq_top_%.spef: $(HANDOFF_DB) flow/handoff_extract.tcl flow/handoff.mk | $(HANDOFF_LOGS)
	@echo "handoff: $* parasitics of $(HANDOFF_DB)"
	@log=$(HANDOFF_LOGS)/extract_$*.log; rm -f $$log; \
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF_CORNER=$* HANDOFF_RULES=$(HANDOFF_RULES) HANDOFF_RC="$(HANDOFF_RC_$*)" HANDOFF_SPEF=$@ \
		$(HANDOFF_RUN) $$log openroad -threads 1 -no_init -exit flow/handoff_extract.tcl >> $$log 2>&1 \
		|| $(call handoff_failed,$$log,$@)

# Timing models, one session a corner
# With several corners loaded, the fast model would take the slow corner's clock-to-output.
$(HANDOFF_LOGS)/func_model.sdc: constraints/func.sdc | $(HANDOFF_LOGS)
	grep -v '^set_driving_cell ' $< > $@
	[ $$(grep -c '^set_driving_cell ' $<) -eq 1 ] || { echo "handoff: $< should set one driving cell" >&2; exit 1; }

$(HANDOFF_DIR)/ceq_top_%.lib: $(HANDOFF_DIR)/ceq_top.v $(HANDOFF_DIR)/ceq_top_%.spef $(HANDOFF_LOGS)/func_model.sdc flow/handoff_model.tcl
	@echo "handoff: $* timing model"
	@log=$(HANDOFF_LOGS)/model_$*.log; rm -f $$log; \
	HANDOFF_CORNER=$* HANDOFF_VIEWS="$(HANDOFF_VIEWS_$*)" HANDOFF_NETLIST=$(HANDOFF_DIR)/ceq_top.v \
		HANDOFF_SPEF=$(HANDOFF_DIR)/ceq_top_$*.spef HANDOFF_SDC=$(HANDOFF_LOGS)/func_model.sdc HANDOFF_LIB=$@ \
		$(HANDOFF_RUN) $$log sta -threads 1 -no_init -exit flow/handoff_model.tcl >> $$log 2>&1 \
		|| $(call handoff_failed,$$log,$@)

# Constraints of each mode, resolved over all corners
$(HANDOFF_DIR)/ceq_top_%.sdc: constraints/%.sdc $(HANDOFF_DIR)/ceq_top.v \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/ceq_top_$(corner).spef) flow/handoff_sdc.tcl
	@echo "handoff: $* constraints"
	@log=$(HANDOFF_LOGS)/sdc_$*.log; rm -f $$log; \
	HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_NETLIST=$(HANDOFF_DIR)/ceq_top.v HANDOFF_MODE_SDC=$< HANDOFF_OUT=$@ \
		$(foreach corner,$(HANDOFF_CORNERS),HANDOFF_VIEWS_$(corner)="$(HANDOFF_VIEWS_$(corner))" \
			HANDOFF_SPEF_$(corner)=$(HANDOFF_DIR)/ceq_top_$(corner).spef) \
		$(HANDOFF_RUN) $$log sta -threads 1 -no_init -exit flow/handoff_sdc.tcl >> $$log 2>&1 \
		|| $(call handoff_failed,$$log,$@)

# Manifest
$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_VIEWS)
	{ \
		echo "ceq_top hand-off views of $(notdir $(HANDOFF_RESULTS))"; \
		echo "results  $$(realpath $(HANDOFF_RESULTS))"; \
		echo "commit   $$(git describe --always --dirty --abbrev=12)"; \
		echo "written  $$(date -u +%Y-%m-%dT%H:%M:%SZ)"; \
		echo; \
		cd $(HANDOFF_DIR) && for view in $(notdir $(HANDOFF_VIEWS)); do \
			printf '%12d  %s  %s\n' $$(stat -c %s $$view) $$(sha256sum $$view | cut -c1-16) $$view; \
		done; \
	} > $@.part
	mv $@.part $@
	cat $@
