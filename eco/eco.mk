# Respin: the patched sources, their synthesis, and the metal-only change of the routed base

RESPIN = build/respin
RESPIN_PATCHES = eco/change_a.patch eco/change_b.patch

.PHONY: respin-rtl respin-cases respin-bench

# A patch that does not apply exactly, without fuzz, stops make. The copy is made aside and
# then synchronized by content, so that unchanged files keep their dates and the respin's
# synthesis is not redone.
respin-rtl:
	rm -rf $(RESPIN).new
	mkdir -p $(RESPIN).new/tests
	cp -r rtl model tb doc flow constraints design.json signoff $(RESPIN).new/
	cp -r tests/cases tests/xcheck $(RESPIN).new/tests/
	for patch_file in $(RESPIN_PATCHES); do \
		patch -d $(RESPIN).new -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $$patch_file || exit 1; \
	done
	$(PYTHON) scripts/respin_design.py $(RESPIN).new $(RESPIN)
	mkdir -p $(RESPIN)
	rsync -rc --delete --exclude /build/ $(RESPIN).new/ $(RESPIN)/
	rm -rf $(RESPIN).new

# Both changes move the expected words and STATUS, so the cases come again from the patched model.
respin-cases: respin-rtl
	cd $(RESPIN) && $(PYTHON) model/test_model.py && $(PYTHON) model/gen_cases.py

# The bench runs from the project root, as in the respin's sign-off run, on the copy's files.
respin-bench: respin-cases
	$(SIGNOFF) run signoff/ceq_top_respin.toml --only design,bench --out build/signoff-respin-bench

# Synthesis of the patched RTL, the reference of the respin's equivalence check. The copy's own flow
# configuration is used, so its SRAM views are copied in beside it.
RESPIN_SYNTH = $(FLOW_WORK)/results/ihp-sg13g2/ceq_top/respin_synth
.PHONY: respin-synth
respin-synth: respin-rtl $(SRAM_VIEWS)
	mkdir -p $(RESPIN)/build/flow/lib
	rsync -c $(SRAM_VIEWS) $(RESPIN)/build/flow/lib/
	TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(RESPIN)/flow/config.mk \
		WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=respin_synth synth

# Metal-only respin on a routed final database, by default the timing ECO's result that make
# signoff signs off, into the variant respin: connections of spare and hook cells change and only
# their nets are routed again (eco/respin.tcl, eco/respin_map.tcl), then the flow's final report
# and GDS steps.
RESPIN_BASE = $(ECO_RESULTS)/6_final.odb
RESPIN_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/ceq_top/respin
# The respin routes alone in make signoff, ahead of the two revisions' checks, on fourteen threads:
# on four, the respin on eco_8 took 55 minutes, 17 of them in the router's first pass.
RESPIN_CORES = 14
RESPIN_ROUTE_PASSES = 8
RESPIN_MAP = $(CURDIR)/eco/respin_map.tcl
RESPIN_SOURCES = eco/respin.tcl eco/respin_map.tcl $(RESPIN_BASE)
.PHONY: respin
respin:
	sum=$$(cat $(RESPIN_SOURCES) | sha256sum | cut -c1-64); \
	if [ -f $(RESPIN_RESULTS)/6_final.gds ] && [ "$$(cat $(RESPIN_RESULTS)/respin.sources 2>/dev/null)" = "$$sum" ]; then \
		echo "respin: up to date"; \
	else \
		rm -rf $(RESPIN_RESULTS) && mkdir -p $(RESPIN_RESULTS) && \
		cp $(RESPIN_BASE) $(RESPIN_RESULTS)/6_respin_in.odb && \
		cp $(basename $(RESPIN_BASE)).sdc $(RESPIN_RESULTS)/6_respin_in.sdc && \
		cp $(basename $(RESPIN_BASE)).sdc $(RESPIN_RESULTS)/6_final.sdc && \
		RESPIN_MAP=$(RESPIN_MAP) RESPIN_ROUTE_PASSES=$(RESPIN_ROUTE_PASSES) $(ORFS) FLOW_VARIANT=respin NUM_CORES=$(RESPIN_CORES) \
			run RUN_SCRIPT=$(CURDIR)/eco/respin.tcl RUN_LOG_NAME_STEM=6_respin && \
		$(ORFS) FLOW_VARIANT=respin NUM_CORES=$(RESPIN_CORES) do-6_report do-gds && \
		echo $$sum > $(RESPIN_RESULTS)/respin.sources; \
	fi

# The mapping alone on a placed or routed database, with no routing, for a quick look at the spares
# that it takes and for the equivalence check before a routed base exists
RESPIN_TRIAL = build/respin_trial
.PHONY: respin-map
respin-map:
	mkdir -p $(RESPIN_TRIAL)
	RESPIN_DB=$(RESPIN_BASE) RESPIN_OUT=$(RESPIN_TRIAL)/respin_map.odb openroad -exit -no_init -threads $(RESPIN_CORES) \
		eco/respin_map.tcl
