# Sunbird-CEQ: model, bench, flow, sign-off and hand-off views

SHELL := /bin/bash
PYTHON ?= /usr/bin/python3
SIGNOFF ?= signoff
CONFIG = signoff/ceq_top.toml

.PHONY: all model cases bench signoff-early signoff ci ci-signoff ci-place ci-early ci-floorplan handoff clean

all: place

include flow/flow.mk
include eco/eco.mk
include flow/handoff.mk

# Reference model and cases
model:
	$(PYTHON) model/test_model.py

# Estimator against the true channel, for the cases of the second plan review
.PHONY: review-cases
review-cases:
	$(PYTHON) model/test_review.py

cases:
	$(PYTHON) model/gen_cases.py

# Bench on the RTL, through the sign-off command
bench:
	$(SIGNOFF) run $(CONFIG) --only design,bench --out build/signoff-bench

# Four-state reset check in Icarus Verilog
.PHONY: xcheck
xcheck:
	bash tests/xcheck/run.sh

# Continuous integration
ci:
	bash scripts/ci_checks.sh

ci-signoff:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage -j 8

ci-place:
	$(MAKE) place

ci-early:
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_RESULTS)/3_place.odb

ci-floorplan:
	openroad -exit -no_init scripts/check_floorplan.tcl

# Scan shift simulation of the placed netlist
.PHONY: scan-check
scan-check:
	bash tests/scan/run.sh

# Spare-cell map, clock report at each corner and port register distances, on a final database
# (the base's unless CHECK_RESULTS names another folder of results)
CHECK_RESULTS = $(FLOW_RESULTS)
.PHONY: spare-map clock-report port-flops
spare-map:
	SPARE_DB=$(CHECK_RESULTS)/6_final.odb openroad -exit -no_init scripts/spare_map.tcl

# The skew target and the SRAM clock lead (doc/plan.rst, "Clock tree") are checked at the slow corner.
clock-report:
	status=0; for corner in slow typ fast; do \
		limits=""; [ $$corner = slow ] && limits="MAX_SKEW_NS=0.3 MIN_SRAM_LEAD_NS=0.25"; \
		env $$limits CORNER=$$corner CLOCK_DB=$(CHECK_RESULTS)/6_final.odb SPEF=$(CHECK_RESULTS)/6_final.spef \
			openroad -exit -no_init scripts/clock_report.tcl || status=1; \
	done; exit $$status

port-flops:
	PORT_DB=$(CHECK_RESULTS)/6_final.odb openroad -exit -no_init scripts/port_flops.tcl

# Well rules of the kit's deck on the flow's own GDS, in place of the sign-off run's well deck
# (README, "Sign-off gaps"), and the check's own test on two small layouts
.PHONY: wells wells-test
wells:
	bash scripts/check_wells.sh $(CHECK_RESULTS)/6_final.gds ceq_top build/wells/$(notdir $(CHECK_RESULTS)) 4

wells-test:
	bash tests/wells/run.sh

# Every layer outside the metal stack of the respin's GDS against the base's (doc/plan.rst, "Respin"),
# and the check's own test on small generated layouts. The base is the database that the respin
# starts from, the timing ECO's.
XOR_BASE = $(ECO_RESULTS)/6_final.gds
XOR_RESPIN = $(FLOW_WORK)/results/ihp-sg13g2/ceq_top/respin/6_final.gds
XOR_THREADS = 2
.PHONY: xor xor-test
xor:
	$(PYTHON) scripts/check_xor.py $(XOR_BASE) $(XOR_RESPIN) --top ceq_top --threads $(XOR_THREADS)

xor-test:
	bash tests/xor/run.sh

# Proof that the netlist's logic in front of u_merge's stage-2 estimate is the RTL's saturated sum,
# in place of the sign-off run's random comparison of those bits (README, "Sign-off gaps"), and
# its test on a copy of the netlist with one gate of that logic swapped
.PHONY: cone cone-mutant
cone:
	bash tests/cone/run.sh $(CHECK_RESULTS)/6_final.v

cone-mutant:
	bash tests/cone/mutant.sh $(CHECK_RESULTS)/6_final.v

# Full sign-off from a clean checkout: every stage to GDS, the timing ECO on the routed database,
# the metal-only respin on the ECO's database, each revision's own checks and the command on it,
# the XOR of the two layouts and the hand-off views of both. Every check runs, and any that
# failed stops make at the end. The respin is built first, alone, on the ECO's database. The base's
# checks then run beside the hand-off views of both revisions, each in folders of their own, and the
# respin's checks follow alone: with both sign-off runs side by side as well (SIGNOFF_JOBS of 8
# each), the kernel killed the respin's run for lack of memory on a 48 GiB machine (signoff_11).
SIGNOFF_JOBS = 8
RESPIN_CONFIG = signoff/ceq_top_respin.toml
XCHECK_ROOT = .
.PHONY: signoff-checks signoff-base signoff-respin
signoff: eco
	status=0; \
	$(MAKE) respin-synth respin-cases respin || status=1; \
	$(MAKE) -k -j 3 signoff-base handoff-base handoff-respin || status=1; \
	$(MAKE) signoff-respin || status=1; \
	exit $$status

.PHONY: handoff-base handoff-respin
handoff-base:
	$(MAKE) handoff HANDOFF_RESULTS=$(ECO_RESULTS)

handoff-respin:
	$(MAKE) handoff HANDOFF_RESULTS=$(RESPIN_RESULTS)

signoff-base:
	$(MAKE) signoff-checks CHECK_RESULTS=$(ECO_RESULTS)

signoff-respin: respin-synth respin-cases respin
	status=0; \
	$(MAKE) xor || status=1; \
	$(MAKE) signoff-checks CHECK_RESULTS=$(RESPIN_RESULTS) CONFIG=$(RESPIN_CONFIG) XCHECK_ROOT=$(RESPIN) || status=1; \
	exit $$status

# The command runs beside the project's own checks, and its output follows theirs.
SIGNOFF_LOG = build/signoff-$(notdir $(CHECK_RESULTS)).log
signoff-checks:
	mkdir -p build; \
	$(SIGNOFF) run $(CONFIG) --record -j $(SIGNOFF_JOBS) -D results=$(CHECK_RESULTS) > $(SIGNOFF_LOG) 2>&1 & \
	signoff_pid=$$!; \
	status=0; \
	bash $(XCHECK_ROOT)/tests/xcheck/run.sh || status=1; \
	bash tests/scan/run.sh $(CHECK_RESULTS)/6_final.odb || status=1; \
	FLOORPLAN_DB=$(CHECK_RESULTS)/6_final.odb openroad -exit -no_init scripts/check_floorplan.tcl || status=1; \
	$(MAKE) -k spare-map clock-report port-flops wells cone CHECK_RESULTS=$(CHECK_RESULTS) || status=1; \
	wait $$signoff_pid || status=1; \
	cat $(SIGNOFF_LOG); \
	exit $$status

clean:
	rm -rf build/*
