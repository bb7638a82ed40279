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

# The unit benches that read +period_ns, the benches and the switch bench run at each clk_full
# period of the two speed grades.
BENCH_PERIODS := 1.0 0.8

test-units:
	UNIT_BUILD=$(abspath $(UNIT_WORK)) PERIOD_NS="$(BENCH_PERIODS)" bash $(SOURCE_HOME)/tests/run_units.sh

test-bench:
	BENCH_BUILD=$(abspath $(CHECK_WORK))/bench PERIOD_NS="$(BENCH_PERIODS)" bash tests/run_bench.sh

# The period reaches the switch bench as a plusarg in a copy of its file list.
test-switch:
	@failed=0; for period in $(BENCH_PERIODS); do \
	    folder=$(CHECK_WORK)/switch/$${period}ns; mkdir -p $$folder; \
	    { cat tests/clock_switch/files.f; echo "+period_ns=$$period"; } > $$folder/files.f; \
	    for seed in $(SWITCH_SEEDS); do \
	        log=$$folder/seed$$seed.log; \
	        $(call four_state_run,$$folder/files.f,clock_switch_tb,$$seed,$$log); \
	        status=$$?; \
	        if [ $$status -ne 0 ] || ! ( $(call bench_passed,$$log) ); then \
	            echo "clock switch at $$period ns, seed $$seed failed, see $$log"; failed=1; \
	        else echo "$$period ns, seed $$seed: $$(grep -i 'shortest pulse' $$log)"; fi; \
	    done; \
	done; [ $$failed -eq 0 ]
	@echo "clock switch bench passed at clk_full $(BENCH_PERIODS) ns on seeds $(SWITCH_SEEDS)"

# The bench's switch check seen failing once. Taken from the mode register, its window is open when
# a core reset in eco mode forces the select to full, so the full side's enable rises while the
# register still reads eco. The bench that test-bench built, with the check bound in, must pass the
# run with the window from the select and fail it with the window from the register.
SWITCH_CASE_WORK := $(CHECK_WORK)/switch_case
SWITCH_CASE_BENCH := $(CHECK_WORK)/bench/gridasm_tb/Vgridasm_tb
SWITCH_CASE_MESSAGE := switch case value broken at .*: idle side full, u_clock_switch.u_full_enable/QN is 1 with select_eco 0
test-switch-case: test-bench
	@test -x $(SWITCH_CASE_BENCH) || { echo "FAIL: test-bench left no bench at $(SWITCH_CASE_BENCH)"; exit 1; }
	@for period in $(BENCH_PERIODS); do \
	    folder=$(SWITCH_CASE_WORK)/$${period}ns; mkdir -p $$folder; \
	    $(SWITCH_CASE_BENCH) +test=reset_core +period_ns=$$period > $$folder/select.log 2>&1 \
	        && test "$$(grep -v -e '^\s*$$' -e '^- ' $$folder/select.log | tail -n 1)" = "BENCH PASS" \
	        && grep '^switch case check' $$folder/select.log \
	        || { echo "FAIL: reset_core at $$period ns with the window from the select, see $$folder/select.log"; exit 1; }; \
	    $(call expect_failure,$(SWITCH_CASE_BENCH) +test=reset_core +switch_window=mode +period_ns=$$period,\
	        $$folder/mode.log,$(SWITCH_CASE_MESSAGE),reset_core at $$period ns with the window from the mode register); \
	    grep -E '$(SWITCH_CASE_MESSAGE)' $$folder/mode.log || exit 1; \
	done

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

# Outline, pins and macro places of a layout must equal R28's, the layout of 1.2's floorplan from
# which 2.0 keeps them (tests/floorplan_r28.txt, written by scripts/floorplan_table.py from R28's
# final DEF). FLOORPLAN_TABLE_DEF picks the layout; the bad copy moves one pin by one track.
FLOORPLAN_TABLE := tests/floorplan_r28.txt
FLOORPLAN_TABLE_DEF ?= $(PLACED_DEF)
.PHONY: check-floorplan-table test-floorplan-table
check-floorplan-table: place
	python3 scripts/floorplan_table.py check $(FLOORPLAN_TABLE_DEF) $(FLOORPLAN_TABLE)
test-floorplan-table: place
	@mkdir -p $(CHECK_WORK)
	perl -pe 'if (/^    - lte_valid / .. /\+ FIXED/) { s/\+ FIXED \( (-?\d+) (-?\d+) \)/"+ FIXED ( $$1 " . ($$2 + 144) . " )"/e }' \
	    $(FLOORPLAN_TABLE_DEF) > $(CHECK_WORK)/pin_moved.def
	@! cmp -s $(FLOORPLAN_TABLE_DEF) $(CHECK_WORK)/pin_moved.def
	@$(call expect_failure,python3 scripts/floorplan_table.py check $(CHECK_WORK)/pin_moved.def $(FLOORPLAN_TABLE),\
	    $(CHECK_WORK)/pin_moved.log,^FAIL .* differs from,layout with lte_valid moved by one track)

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j 4 --out build/signoff/early

check: test-docs test-model test-vectors test-release-vectors test-units test-bench test-switch test-xprop test-switch-case signoff-function

# CI runs two serial makes side by side, which write no file in common: the function checks, and
# the layout to placement with its checks and the grade's early checks. The second one's output is
# printed after the first's, and CI fails when either fails.
CI_FUNCTION := check
CI_LAYOUT := check-placed check-floorplan check-floorplan-table test-floorplan-table test-scan-checks equivalence \
    signoff-early test-grade-design signoff-grade-early
ci:
	@mkdir -p $(CHECK_WORK)
	@$(MAKE) --no-print-directory $(CI_LAYOUT) > $(CHECK_WORK)/ci_layout.log 2>&1 & layout=$$!; \
	    $(MAKE) --no-print-directory $(CI_FUNCTION); function=$$?; \
	    wait $$layout; layout_status=$$?; \
	    echo "==== layout and grade checks, run beside the function checks (exit $$layout_status) ===="; \
	    cat $(CHECK_WORK)/ci_layout.log; \
	    echo "ci: function checks exit $$function, layout and grade checks exit $$layout_status"; \
	    [ $$function -eq 0 ] && [ $$layout_status -eq 0 ]

# SIGN-OFF
# Every result from the RTL to GDS and the hand-off views of both grades, then the whole sign-off of
# the one layout under each grade's configuration, one after the other, and the project's own
# scripts for the targets that sign-off does not measure, at both grades where the figure depends
# on the clock, and the check that the 1.25 GHz constraints differ from the 1.0 GHz ones only in the
# grade's figures. Each step runs even when one before it failed, and any failure fails the target.
.PHONY: signoff own-checks
signoff: final handoff
	@status=0; signoff run $(SIGNOFF_CONFIG) -j 6 --out build/signoff/gridasm || status=1; \
	    signoff run $(GRADE_CONFIG) -j 6 --out build/signoff/gridasm_1g25 || status=1; \
	    $(MAKE) --no-print-directory own-checks || status=1; \
	    $(MAKE) --no-print-directory grade-constraints test-grade-constraints || status=1; exit $$status

# The floorplan check reads the routed DEF, which still carries the notch's routing blockages; the
# final stage adds only fill. The chain check and its bad copies run on the final netlist. The
# switch bench and the benches' period checks run at both grades' periods (BENCH_PERIODS).
own-checks: final test-switch test-xprop equivalence
	@$(MAKE) --no-print-directory layout-checks test-fixed-cells-checks test-vt-leakage
	$(MAKE) --no-print-directory check-floorplan-table test-floorplan-table FLOORPLAN_TABLE_DEF=$(LAYOUT_RESULTS)/6_final.def
	$(MAKE) --no-print-directory test-scan-checks SCAN_CHECK_NETLIST=$(LAYOUT_RESULTS)/6_final.v
	$(MAKE) --no-print-directory scan-test SCAN_NETLIST=$(LAYOUT_RESULTS)/6_final.v

# SLVT share and leakage, floorplan check and clock tree report of the final layout in
# LAYOUT_RESULTS. The leakage of the SLVT cells, and of the same cells at LVT and RVT, is read from
# the standard cells' Liberty at TT (25 C), SS (100 C) and FF (0 C).
LEAKAGE_CORNERS := TT SS FF
# $(call leakage_libs,corner)
leakage_libs = $(subst _SS_,_$(1)_,$(filter $(PLATFORM_HOME)/lib/NLDM/asap7sc7p5t_%,$(SLOW_LIBS)))
.PHONY: layout-checks test-vt-leakage
layout-checks:
	@mkdir -p $(CHECK_WORK)
	python3 scripts/vt_share.py $(LAYOUT_RESULTS)/6_final.def
	@$(foreach corner,$(LEAKAGE_CORNERS),\
	    python3 scripts/vt_leakage.py $(LAYOUT_RESULTS)/6_final.def --corner $(corner) --liberty $(call leakage_libs,$(corner)) &&) true
	CHECK_DEF=$(LAYOUT_RESULTS)/5_route.def openroad -exit -no_splash scripts/check_floorplan.tcl \
	    > $(CHECK_WORK)/floorplan_final.log 2>&1; status=$$?; grep -E '^(FAIL|FIGURE)' $(CHECK_WORK)/floorplan_final.log; \
	    tail -n 1 $(CHECK_WORK)/floorplan_final.log; exit $$status
	$(MAKE) --no-print-directory clocks

# The leakage report must fail when the SLVT Liberty is left out.
test-vt-leakage:
	@mkdir -p $(CHECK_WORK)
	@$(call expect_failure,python3 scripts/vt_leakage.py $(LAYOUT_RESULTS)/6_final.def --corner TT \
	    --liberty $(foreach lib,$(call leakage_libs,TT),$(if $(findstring _SLVT_,$(notdir $(lib))),,$(lib))),\
	    $(CHECK_WORK)/vt_leakage_no_slvt.log,^FAIL no Liberty leakage for .*_ASAP7_75t_SL at TT,leakage without the SLVT Liberty)

# 1.25 GHZ GRADE
# The one layout is also signed off with clk_full at 0.8 ns, under signoff/gridasm_1g25.toml. Here
# are the early checks of that configuration, the check that its constraints differ from the
# 1.0 GHz ones only in the grade's figures, and the trial timing of the final layout at both
# grades. None of them builds the layout: each reads what the flow left in LAYOUT_RESULTS.
GRADE_CONFIG := signoff/gridasm_1g25.toml
GRADE_DESIGN := design_1g25.json
GRADE_CONSTRAINTS ?= constraints/1g25
GRADE_WORK ?= $(CHECK_WORK)/grade_1g25
GRADE_SPEF ?= $(LAYOUT_RESULTS)/6_final.spef
GRADE_TIMING := build/signoff/grade_1g25_timing
STANDARD_TIMING := build/signoff/grade_1g0_timing
GRADE_TRIAL := $(GRADE_WORK)/trial

.PHONY: check-grade-design test-grade-design signoff-grade-early grade-constraints test-grade-constraints \
    grade-trial grade-timing standard-timing grade-trial-reports test-grade-trial-tables

# The design file of the grade is design.json with clk_full at 0.8 ns and the grade's mode files.
check-grade-design:
	python3 scripts/check_grade_design.py design.json $(GRADE_DESIGN)

test-grade-design:
	@mkdir -p $(GRADE_WORK)
	@sed '0,/"period_ns": 0.8,/s//"period_ns": 1.0,/' $(GRADE_DESIGN) > $(GRADE_WORK)/design_slow.json
	@! cmp -s $(GRADE_DESIGN) $(GRADE_WORK)/design_slow.json
	@$(call expect_failure,python3 scripts/check_grade_design.py design.json $(GRADE_WORK)/design_slow.json,\
	    $(GRADE_WORK)/design_slow.log,^FAIL .*: clocks is,design file of the grade with clk_full back at 1.0 ns)

# Sign-off's early checks of the grade, for CI.
signoff-grade-early: check-grade-design
	signoff run $(GRADE_CONFIG) --only lock,design,bench -j 4 --out build/signoff/grade_1g25_early

# Each mode's constraints of both grades on the final layout, summarized as the hand-off does. The
# 1.25 GHz ones must be the 1.0 GHz ones with only the grade's figures moved, and time the same
# endpoints from the same reference pins.
grade-constraints:
	@rm -rf $(GRADE_WORK)/summaries && mkdir -p $(GRADE_WORK)/summaries
	@$(foreach mode,$(MODES),\
	    { $(call handoff_summary,constraints/$(mode).sdc,$(GRADE_SPEF),$(GRADE_WORK)/summaries/one_$(mode)) \
	        || { tail -n 20 $(GRADE_WORK)/summaries/one_$(mode).log; exit 1; }; } && \
	    { $(call handoff_summary,$(GRADE_CONSTRAINTS)/$(mode).sdc,$(GRADE_SPEF),$(GRADE_WORK)/summaries/grade_$(mode)) \
	        || { tail -n 20 $(GRADE_WORK)/summaries/grade_$(mode).log; exit 1; }; } &&) true
	@status=0; for mode in $(MODES); do python3 scripts/compare_grades.py $$mode $(GRADE_WORK)/summaries/one_$$mode \
	    $(GRADE_WORK)/summaries/grade_$$mode || status=1; done; exit $$status

# The same on a copy whose 1.25 GHz grade keeps the ifft_ready budget of 1.0 GHz, which must fail.
test-grade-constraints:
	@rm -rf $(GRADE_WORK)/bad && mkdir -p $(GRADE_WORK)/bad && cp -r constraints $(GRADE_WORK)/bad/
	@sed -i 's/^set full_feed_ready_delay 360$$/set full_feed_ready_delay 450/' $(GRADE_WORK)/bad/constraints/1g25/grade.sdc
	@grep -q '^set full_feed_ready_delay 450$$' $(GRADE_WORK)/bad/constraints/1g25/grade.sdc
	@$(call expect_failure,$(MAKE) --no-print-directory grade-constraints GRADE_CONSTRAINTS=$(GRADE_WORK)/bad/constraints/1g25 \
	    GRADE_WORK=$(GRADE_WORK)/bad,$(GRADE_WORK)/bad.log,^FAIL full: the 1.25 GHz constraints differ,grade with ifft_ready at 450 ps)

# TRIAL TIMING
# Sign-off's timing checks of the final layout under both configurations, each in its own folder.
# The 1.25 GHz run is a trial, so its failing checks stop nothing, but a run that cannot read its
# configuration does. Run them side by side with make -j.
grade-timing:
	@test -s $(LAYOUT_RESULTS)/6_final.def && test -s $(LAYOUT_RESULTS)/6_final.gds
	signoff run $(GRADE_CONFIG) --only timing -j 4 --out $(GRADE_TIMING); test $$? -le 1

standard-timing:
	@test -s $(LAYOUT_RESULTS)/6_final.def && test -s $(LAYOUT_RESULTS)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) --only timing -j 4 --out $(STANDARD_TIMING)

# With the 1.25 GHz mode constraints: the failing endpoints and the worst path of each unit on
# sign-off's parasitics, the clock tree report and the flow's timing report of each mode and
# corner. The tables of the trial record come from these and from both sign-off runs.
grade-trial-reports:
	@rm -rf $(GRADE_TRIAL) && mkdir -p $(GRADE_TRIAL)
	@test -s $(GRADE_TIMING)/parasitics/SS.spef && test -s $(GRADE_TIMING)/parasitics/FF.spef
	@status=0; $(foreach corner,$(LAYOUT_CORNERS),$(foreach mode,$(MODES),\
	    TRIAL_LIBS="$(call corner_libs,$(corner))" TRIAL_DEF=$(LAYOUT_RESULTS)/6_final.def \
	        TRIAL_SDC=$(GRADE_CONSTRAINTS)/$(mode).sdc TRIAL_OUT=$(GRADE_TRIAL)/$(mode)_$(corner) \
	        TRIAL_SPEF=$(GRADE_TIMING)/parasitics/$(if $(filter fast,$(corner)),FF,SS).spef PLATFORM_HOME=$(PLATFORM_HOME) \
	        openroad -exit -no_splash scripts/trial_paths.tcl > $(GRADE_TRIAL)/$(mode)_$(corner).log 2>&1 || status=1; \
	    $(call clock_tree_report,6_final,1g25/$(mode),$(corner),$(abspath $(GRADE_SPEF))) \
	        > $(GRADE_TRIAL)/clock_$(mode)_$(corner).rpt 2>&1; \
	    REPORT_LIBS="$(call corner_libs,$(corner))" REPORT_DB=$(abspath $(LAYOUT_RESULTS))/6_final.odb \
	        REPORT_SDC=$(abspath $(GRADE_CONSTRAINTS))/$(mode).sdc REPORT_CORNER=$(corner) REPORT_TREE=1 \
	        REPORT_PARASITICS=$(abspath $(GRADE_SPEF)) PLATFORM_HOME=$(PLATFORM_HOME) \
	        $(call run_layout_script,flow/report_timing.tcl,$(GRADE_TRIAL)/timing_$(mode)_$(corner).rpt) || status=1;)) \
	    exit $$status

grade-trial: grade-timing standard-timing
	@$(MAKE) --no-print-directory grade-trial-reports
	python3 scripts/trial_endpoints.py --signoff $(GRADE_TIMING) --standard $(STANDARD_TIMING) --work $(GRADE_TRIAL) \
	    > $(GRADE_WORK)/trial_tables.rst
	@echo "trial tables in $(GRADE_WORK)/trial_tables.rst"

# The tables must refuse trial files that lack one of the endpoints that sign-off counts.
test-grade-trial-tables:
	@rm -rf $(GRADE_WORK)/short_trial && cp -r $(GRADE_TRIAL) $(GRADE_WORK)/short_trial
	@sed -i '1d' $(GRADE_WORK)/short_trial/full_slow.endpoints
	@$(call expect_failure,python3 scripts/trial_endpoints.py --signoff $(GRADE_TIMING) --standard $(STANDARD_TIMING) \
	    --work $(GRADE_WORK)/short_trial,$(GRADE_WORK)/short_trial.log,^FAIL setup/full/SS: sign-off has [0-9]+ failing endpoints,trial files with one failing endpoint left out)
# ==== END OF CHECKS ====
