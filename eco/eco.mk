# Respin sources: the frozen RTL, model and testbench with the two late changes applied

RESPIN = build/respin
RESPIN_PATCHES = eco/change_a.patch eco/change_b.patch

.PHONY: respin-rtl respin-cases respin-bench

# A patch that does not apply exactly, without fuzz, stops make.
respin-rtl:
	rm -rf $(RESPIN)
	mkdir -p $(RESPIN)/tests
	cp -r rtl model tb doc flow constraints design.json signoff $(RESPIN)/
	cp -r tests/cases $(RESPIN)/tests/
	for patch_file in $(RESPIN_PATCHES); do \
		patch -d $(RESPIN) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $$patch_file || exit 1; \
	done

# Both changes move the expected words and STATUS, so the cases come again from the patched model.
respin-cases: respin-rtl
	cd $(RESPIN) && $(PYTHON) model/test_model.py && $(PYTHON) model/gen_cases.py

respin-bench: respin-cases
	cd $(RESPIN) && $(SIGNOFF) run signoff/ceq_top.toml --only design,bench --out build/signoff-bench
