# RELEASE 1.1 SOURCES

ECO_HOME := eco/nr_priority
ECO_BUILD := build/eco/nr_priority
ECO_SOURCE := $(ECO_BUILD)/src
ECO_PATCHES = $(sort $(wildcard $(ECO_HOME)/*.patch))
ECO_COPIED := rtl models model tb tests
ECO_NEW_CASES := nr_priority
ECO_OLD_CASES = $(sort $(notdir $(patsubst %/plan.hex,%,$(wildcard tests/cases/*/plan.hex))))
ECO_INPUTS = $(shell find $(ECO_COPIED) -name __pycache__ -prune -o -type f -print | sort) $(ECO_PATCHES) \
    $(ECO_HOME)/sources.mk

.PHONY: eco-sources eco-vectors eco-vectors-negative eco-check eco-function always

# The copy is made again only when the content of an input has changed.
$(ECO_BUILD)/inputs.sha256: always
	@mkdir -p $(ECO_BUILD)
	@sha256sum $(ECO_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco sources: inputs changed"; fi

# A patch must apply exactly: any reject or fuzz fails. The new cases must come out of the patched
# generator as the patch committed them, and every case of the copy is then the regenerated one.
eco-sources: $(ECO_SOURCE)/ready
$(ECO_SOURCE)/ready: $(ECO_BUILD)/inputs.sha256
	@rm -rf $(ECO_SOURCE) $(ECO_BUILD)/cases && mkdir -p $(ECO_SOURCE) $(ECO_BUILD)/cases
	@test -n "$(ECO_PATCHES)" || { echo "eco sources: no patch in $(ECO_HOME)"; exit 1; }
	tar --exclude=__pycache__ -cf - $(ECO_COPIED) | tar -xf - -C $(ECO_SOURCE)
	@for file in $(ECO_PATCHES); do \
	    patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch --fuzz=0 --forward --batch --reject-file=- \
	        -i $(abspath $$file) > $(ECO_BUILD)/patch.log 2>&1; status=$$?; \
	    if [ $$status -ne 0 ] || grep -qi fuzz $(ECO_BUILD)/patch.log; then \
	        cat $(ECO_BUILD)/patch.log; echo "eco sources: $$file does not apply cleanly"; exit 1; fi; \
	    echo "applied $$file"; done
	python3 $(ECO_SOURCE)/tests/cases/generate.py --out $(ECO_BUILD)/cases
	@for case in $(ECO_NEW_CASES); do \
	    test -d $(ECO_SOURCE)/tests/cases/$$case || { echo "eco sources: the patches add no case $$case"; exit 1; }; \
	    diff -r $(ECO_BUILD)/cases/$$case $(ECO_SOURCE)/tests/cases/$$case > /dev/null \
	        || { echo "eco sources: regenerated $$case differs from the patched vectors"; exit 1; }; \
	    echo "$$case: regenerated vectors equal the patched ones"; done
	@for folder in $(ECO_BUILD)/cases/*/; do \
	    rm -rf $(ECO_SOURCE)/tests/cases/$$(basename $$folder) && cp -r $$folder $(ECO_SOURCE)/tests/cases/; done
	touch $@

# With nr_priority clear, every 1.0 case must feed and count exactly as in 1.0.
eco-vectors: eco-sources
	python3 scripts/compare_vectors.py --require-clear --reference tests/cases --candidate $(ECO_SOURCE)/tests/cases \
	    $(ECO_OLD_CASES)

# The comparison must fail on a 1.0 case whose contexts keep nr_priority as the 1.0 generator drew
# it. Those contexts are then the committed 1.0 ones bit for bit.
ECO_NEGATIVE := $(ECO_BUILD)/negative
eco-vectors-negative: eco-sources
	@rm -rf $(ECO_NEGATIVE) && mkdir -p $(ECO_NEGATIVE)
	@python3 $(ECO_SOURCE)/tests/cases/generate.py --drawn-priority --out $(ECO_NEGATIVE) conflicts \
	    > $(ECO_NEGATIVE)/generate.log 2>&1 || { cat $(ECO_NEGATIVE)/generate.log; exit 1; }
	@cmp tests/cases/conflicts/contexts.hex $(ECO_NEGATIVE)/conflicts/contexts.hex \
	    && echo "conflicts regenerated with the contexts of release 1.0"
	@$(call expect_failure,python3 scripts/compare_vectors.py --reference tests/cases --candidate $(ECO_NEGATIVE) conflicts,\
	    $(ECO_NEGATIVE)/compare.log,^conflicts: DIFFERENT.*nr_priority set in [1-9],conflicts with nr_priority as drawn)
	@head -n 1 $(ECO_NEGATIVE)/compare.log

# Model tests, unit benches and the reset X check on the copy.
eco-check: eco-sources
	python3 -m unittest discover -s $(ECO_SOURCE)/model -p 'test_*.py'
	UNIT_BUILD=$(abspath $(ECO_BUILD))/units bash $(ECO_SOURCE)/tests/run_units.sh
	@$(MAKE) --no-print-directory test-xprop XPROP_SOURCES=$(ECO_SOURCE) CHECK_WORK=$(ECO_BUILD)

eco-function: eco-sources
	signoff run signoff/gridasm_nr_priority.toml --only lock,design,bench,coverage,mutants -j 4 \
	    --out build/signoff/eco_function
