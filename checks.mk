# ==== CHECKS ====
# The project's own tests and the sign-off runs that CI makes on every landing.

include tools/simulation.mk

CHECK_WORK := build/checks
SIGNOFF_CONFIG := signoff/gridasm.toml
SWITCH_SEEDS := 1 2 3 4
PLACED_DEF := $(LAYOUT_RESULTS)/3_place.def
MODES := full eco shift

.PHONY: check ci test-docs test-model test-vectors test-units test-bench test-switch test-xprop test-switch-case \
    signoff-function signoff-early check-placed check-floorplan

# The pass check of a four-state run: a zero exit and BENCH PASS as the last line.
# $(call bench_passed,log)
bench_passed = test "$$(grep -v '^\s*$$' $(1) | tail -n 1)" = "BENCH PASS" && ! grep -q 'BENCH FAIL' $(1)

test-docs:
	@for file in doc/*.rst; do python3 -m docutils --halt=warning --report=warning $$file /dev/null || exit 1; done
	@echo "documents parse"

# The model, unit benches and reset X check read the sources under SOURCE_HOME, the project's own by
# default.
SOURCE_HOME ?= .
MODEL_HOME ?= $(SOURCE_HOME)/model
UNIT_WORK ?= $(CHECK_WORK)/units
XPROP_WORK ?= $(CHECK_WORK)/xprop

test-model:
	python3 -m unittest discover -s $(MODEL_HOME) -p 'test_*.py'

# The committed vectors must be what the model makes of them now.
test-vectors:
	@rm -rf $(CHECK_WORK)/cases && mkdir -p $(CHECK_WORK)/cases
	python3 tests/cases/generate.py --out $(CHECK_WORK)/cases
	diff -r -x generate.py -x README -x __pycache__ tests/cases $(CHECK_WORK)/cases

# Apart from REVISION, the cases must expect exactly what release 1.3's cases expected. The
# comparison must fail on a copy with one feed beat changed.
VECTORS_TEST := $(CHECK_WORK)/release_vectors
COMPARE_VECTORS = python3 scripts/compare_vectors.py $(1) --digests tests/release_1_3_vectors.sha256 \
    --changes tests/release_1_3_changes.txt
.PHONY: test-release-vectors
test-release-vectors:
	$(call COMPARE_VECTORS,tests/cases)
	@rm -rf $(VECTORS_TEST) && mkdir -p $(VECTORS_TEST) && cp -r tests/cases $(VECTORS_TEST)/
	@sed -i '100y/0123456789abcdef/123456789abcdef0/' $(VECTORS_TEST)/cases/workload/feed_beats.hex
	@test "$$(cmp -l tests/cases/workload/feed_beats.hex $(VECTORS_TEST)/cases/workload/feed_beats.hex | wc -l)" -gt 0 \
	    || { echo "FAIL: the copy of workload/feed_beats.hex is unchanged"; exit 1; }
	@$(call expect_failure,$(call COMPARE_VECTORS,$(VECTORS_TEST)/cases),$(VECTORS_TEST)/compare.log,^FAIL workload/feed_beats.hex differs,\
	    workload with one feed beat changed)

test-units:
	UNIT_BUILD=$(abspath $(UNIT_WORK)) bash $(SOURCE_HOME)/tests/run_units.sh

test-bench:
	BENCH_BUILD=$(abspath $(CHECK_WORK))/bench bash tests/run_bench.sh

test-switch:
	@mkdir -p $(CHECK_WORK)/switch
	@for seed in $(SWITCH_SEEDS); do \
	    log=$(CHECK_WORK)/switch/seed$$seed.log; \
	    $(call four_state_run,tests/clock_switch/files.f,clock_switch_tb,$$seed,$$log); \
	    status=$$?; \
	    if [ $$status -ne 0 ] || ! ( $(call bench_passed,$$log) ); then echo "clock switch seed $$seed failed, see $$log"; exit 1; fi; \
	    grep -iE 'shortest' $$log | head -n 2; \
	done
	@echo "clock switch bench passed on seeds $(SWITCH_SEEDS)"

# The bench's switch check seen failing once. Taken from the mode register, its window is open when
# a core reset in eco mode forces the select to full, so the full side's enable rises while the
# register still reads eco. The bench that test-bench built, with the check bound in, must pass the
# run with the window from the select and fail it with the window from the register.
SWITCH_CASE_WORK := $(CHECK_WORK)/switch_case
SWITCH_CASE_BENCH := $(CHECK_WORK)/bench/gridasm_tb/Vgridasm_tb
SWITCH_CASE_MESSAGE := switch case value broken at .*: idle side full, u_clock_switch.u_full_enable/QN is 1 with select_eco 0
test-switch-case: test-bench
	@mkdir -p $(SWITCH_CASE_WORK)
	@test -x $(SWITCH_CASE_BENCH) || { echo "FAIL: test-bench left no bench at $(SWITCH_CASE_BENCH)"; exit 1; }
	@$(SWITCH_CASE_BENCH) +test=reset_core +period_ns=1.0 > $(SWITCH_CASE_WORK)/select.log 2>&1 \
	    && test "$$(grep -v -e '^\s*$$' -e '^- ' $(SWITCH_CASE_WORK)/select.log | tail -n 1)" = "BENCH PASS" \
	    && grep '^switch case check' $(SWITCH_CASE_WORK)/select.log \
	    || { echo "FAIL: reset_core with the window from the select, see $(SWITCH_CASE_WORK)/select.log"; exit 1; }
	@$(call expect_failure,$(SWITCH_CASE_BENCH) +test=reset_core +switch_window=mode +period_ns=1.0,\
	    $(SWITCH_CASE_WORK)/mode.log,$(SWITCH_CASE_MESSAGE),reset_core with the window from the mode register)
	@grep -E '$(SWITCH_CASE_MESSAGE)' $(SWITCH_CASE_WORK)/mode.log

test-xprop:
	@mkdir -p $(XPROP_WORK)
	@ls $(SOURCE_HOME)/rtl/*.v $(SOURCE_HOME)/models/*.v > $(XPROP_WORK)/files.f \
	    && echo $(SOURCE_HOME)/tests/xprop/reset_x_tb.sv >> $(XPROP_WORK)/files.f
	@$(call four_state_run,$(XPROP_WORK)/files.f,reset_x_tb,1,$(XPROP_WORK)/run.log); \
	    status=$$?; tail -n 2 $(XPROP_WORK)/run.log; \
	    [ $$status -eq 0 ] && $(call bench_passed,$(XPROP_WORK)/run.log)

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function

# Supplies, macros, cells and every mode's constraints on the placed layout, the layout
# constraints included. The switch-side check must fail on layout constraints that leave the eco
# enable flop's output held.
check-placed: place
	@mkdir -p $(CHECK_WORK)
	@for mode in $(MODES) layout; do \
	    CHECK_DEF=$(PLACED_DEF) CHECK_MODE=$$mode openroad -exit -no_splash scripts/check_placed.tcl \
	        > $(CHECK_WORK)/placed_$$mode.log 2>&1; status=$$?; \
	    grep -E '^(pass|FAIL|CHECK)' $(CHECK_WORK)/placed_$$mode.log; \
	    [ $$status -eq 0 ] || exit 1; \
	done
	@sed -e 's|\[file dirname \[info script\]\]|$(abspath constraints)|' -e '/unset_case_analysis.*u_eco_enable/d' \
	    constraints/layout.sdc > $(CHECK_WORK)/layout_eco_held.sdc
	@! grep -q u_eco_enable $(CHECK_WORK)/layout_eco_held.sdc
	@$(call expect_failure,CHECK_DEF=$(PLACED_DEF) CHECK_MODE=layout CHECK_SDC=$(CHECK_WORK)/layout_eco_held.sdc \
	    openroad -exit -no_splash scripts/check_placed.tcl,$(CHECK_WORK)/placed_layout_eco_held.log,^FAIL in layout. \
	    u_clock_switch.u_eco_enable/QN is 0,layout constraints that hold the eco enable flop output)

check-floorplan: place
	@mkdir -p $(CHECK_WORK)
	CHECK_DEF=$(PLACED_DEF) openroad -exit -no_splash scripts/check_floorplan.tcl > $(CHECK_WORK)/floorplan.log 2>&1; \
	    status=$$?; grep -E '^(pass|FAIL)' $(CHECK_WORK)/floorplan.log | tail -n 30; exit $$status

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j 4 --out build/signoff/early

check: test-docs test-model test-vectors test-release-vectors test-units test-bench test-switch test-xprop test-switch-case signoff-function

ci: check check-placed check-floorplan test-scan-checks equivalence signoff-early

# SIGN-OFF
# Every result from the RTL to GDS and the hand-off views, then the whole sign-off and the
# project's own scripts for the targets that sign-off does not measure. Each step runs even when
# one before it failed, and any failure fails the target.
.PHONY: signoff own-checks
signoff: final handoff
	@status=0; signoff run $(SIGNOFF_CONFIG) -j 6 --out build/signoff/gridasm || status=1; \
	    $(MAKE) --no-print-directory own-checks || status=1; exit $$status

# The floorplan check reads the routed DEF, which still carries the notch's routing blockages; the
# final stage adds only fill. The chain check and its bad copies run on the final netlist.
own-checks: final test-switch test-xprop equivalence
	@$(MAKE) --no-print-directory layout-checks test-fixed-cells-checks
	$(MAKE) --no-print-directory test-scan-checks SCAN_CHECK_NETLIST=$(LAYOUT_RESULTS)/6_final.v
	$(MAKE) --no-print-directory scan-test SCAN_NETLIST=$(LAYOUT_RESULTS)/6_final.v

# SLVT share, floorplan check and clock tree report of the final layout in LAYOUT_RESULTS.
.PHONY: layout-checks
layout-checks:
	@mkdir -p $(CHECK_WORK)
	python3 scripts/vt_share.py $(LAYOUT_RESULTS)/6_final.def
	CHECK_DEF=$(LAYOUT_RESULTS)/5_route.def openroad -exit -no_splash scripts/check_floorplan.tcl \
	    > $(CHECK_WORK)/floorplan_final.log 2>&1; status=$$?; grep -E '^(FAIL|FIGURE)' $(CHECK_WORK)/floorplan_final.log; \
	    tail -n 1 $(CHECK_WORK)/floorplan_final.log; exit $$status
	$(MAKE) --no-print-directory clocks
# ==== END OF CHECKS ====
