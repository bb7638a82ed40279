# ==== LAYOUT FLOW: synthesis to GDS ====
# Each stage keeps a digest of its inputs in build/flow/digests. A digest file is rewritten only
# when its content changes, so make's date check follows the content of the inputs, and a stage
# runs again, with all after it, only when something it reads has changed.

# The floorplan and placement checks read FLOW_HOME from the environment, so it is exported.
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_HOME := $(FLOW_HOME)/platforms/asap7
LAYOUT_WORK := build/flow
SYNTH_WORK := build/synth
SYNTH_NETLIST := $(SYNTH_WORK)/gridasm.synth.v
LAYOUT_RESULTS := $(LAYOUT_WORK)/results
DIGESTS := $(LAYOUT_WORK)/digests
HANDOFF := build/handoff

RTL := $(sort $(wildcard rtl/*.v))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc constraints/1g25/*.sdc))
# Synthesis and the layout work to the faster grade's full mode, which binds every full-mode path;
# the flow's own timing reports read that grade's mode files.
SYNTH_SDC := constraints/1g25/full.sdc
REPORT_CONSTRAINTS := constraints/1g25
FLOORPLAN_INPUTS := flow/config.mk flow/clock_unit.tcl flow/floorplan.tcl flow/pins.tcl flow/macros.tcl flow/taps.tcl \
    flow/pdn.tcl flow/routing.tcl flow/scripts/scan_replace.tcl flow/scripts/strips.tcl flow/scripts/spare_sites.tcl
PLACE_INPUTS := flow/global_place.tcl flow/scripts/scan_stitch.tcl flow/scripts/spare_cells.tcl flow/scripts/strips.tcl
CTS_INPUTS := flow/cts.tcl flow/post_cts.tcl
LAYOUT_MODES := full eco shift
LAYOUT_CORNERS := slow fast

# $(call digest,stage,input files,command text)
define digest
	@mkdir -p $(DIGESTS)
	@(sha256sum $(2); echo '$(subst ','"'"',$(3))') | sha256sum > $(DIGESTS)/$(1).new
	@if cmp -s $(DIGESTS)/$(1).new $(DIGESTS)/$(1); then rm $(DIGESTS)/$(1).new; \
	    else mv $(DIGESTS)/$(1).new $(DIGESTS)/$(1); echo "$(1): inputs changed"; fi
endef

.PHONY: synth floorplan place cts route final equivalence scan-test timing clocks handoff always

# Digests are taken on every call; each names the stage before it as order-only, so that stage is
# brought up to date first without its date counting.
$(DIGESTS)/synth: always
	@test -n "$(RTL)" || (echo "no RTL in rtl/" && false)
	$(call digest,synth,$(RTL) $(CONSTRAINTS) tools/synth.tcl,$(call synthesize,$(SYNTH_RTL),$(SYNTH_SDC),$(SYNTH_WORK)))
$(DIGESTS)/floorplan: always | $(LAYOUT_RESULTS)/1_synth.odb
	$(call digest,floorplan,$(SYNTH_NETLIST) $(CONSTRAINTS) $(FLOORPLAN_INPUTS),$(layout_make))
$(DIGESTS)/place: always | $(LAYOUT_RESULTS)/2_floorplan.odb
	$(call digest,place,$(DIGESTS)/floorplan $(PLACE_INPUTS))
$(DIGESTS)/cts: always | $(LAYOUT_RESULTS)/3_place.odb
	$(call digest,cts,$(DIGESTS)/place $(CTS_INPUTS))
$(DIGESTS)/route: always | $(LAYOUT_RESULTS)/4_cts.odb
	$(call digest,route,$(DIGESTS)/cts)
$(DIGESTS)/final: always | $(LAYOUT_RESULTS)/5_route.odb
	$(call digest,final,$(DIGESTS)/route flow/final.tcl)
$(DIGESTS)/equivalence: always | $(LAYOUT_RESULTS)/3_place.odb
	$(call digest,equivalence,$(DIGESTS)/place $(RTL) $(EQUIVALENCE_INPUTS))

# Synthesis, then the netlist in the layout database. Synthesis reads a copy of the RTL, which the
# equivalence check reads too, so both see the same text while rtl/ moves on. Synthesis times full
# mode of the 1.25 GHz grade (SYNTH_SDC). The layout reads constraints/layout.sdc, which holds all
# three modes, through a one-line file that sources it, so that the mode files are found beside it.
SYNTH_RTL = $(addprefix $(SYNTH_WORK)/rtl/,$(notdir $(RTL)))
synth: $(LAYOUT_RESULTS)/1_synth.odb
$(LAYOUT_RESULTS)/1_synth.odb: $(DIGESTS)/synth
	@mkdir -p $(SYNTH_WORK) $(LAYOUT_RESULTS) $(LAYOUT_WORK)/logs
	rm -rf $(SYNTH_WORK)/rtl && mkdir -p $(SYNTH_WORK)/rtl && cp $(RTL) $(SYNTH_WORK)/rtl/
	@$(call synthesize,$(SYNTH_RTL),$(SYNTH_SDC),$(SYNTH_WORK))
	cp $(SYNTH_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	echo "source $(abspath constraints/layout.sdc)" > $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(layout_make) do-1_synth

floorplan: $(LAYOUT_RESULTS)/2_floorplan.odb
$(LAYOUT_RESULTS)/2_floorplan.odb: $(DIGESTS)/floorplan
	$(layout_make) do-floorplan
	@$(call export_def,2_floorplan)

# The chains are held to their rules on the netlist that the stitch wrote.
place: $(LAYOUT_RESULTS)/3_place.odb
$(LAYOUT_RESULTS)/3_place.odb: $(DIGESTS)/place
	$(layout_make) do-place
	@$(call export_def,3_place)
	@$(call picture,3_place)
	@mkdir -p $(LAYOUT_WORK)/reports
	python3 scripts/check_scan.py $(LAYOUT_RESULTS)/scan_stitched.v $(LAYOUT_RESULTS)/scan_chains.txt \
	    > $(LAYOUT_WORK)/reports/3_place_scan_check.rpt 2>&1 || (tail -n 20 $(LAYOUT_WORK)/reports/3_place_scan_check.rpt; false)
	@tail -n 2 $(LAYOUT_WORK)/reports/3_place_scan_check.rpt
	@$(foreach corner,$(LAYOUT_CORNERS),$(foreach mode,$(LAYOUT_MODES),$(call timing_report,3_place,$(mode),$(corner),0) &&)) true
	@$(call congestion_report,3_place)

# A pattern through every chain of the stitched netlist, in the simulator; SCAN_NETLIST names
# another, such as the final one.
SCAN_NETLIST ?= $(LAYOUT_RESULTS)/scan_stitched.v
SCAN_TEST := $(LAYOUT_WORK)/scan_test/$(basename $(notdir $(SCAN_NETLIST)))
scan-test: $(SCAN_TEST)/passed
$(SCAN_TEST)/passed: $(LAYOUT_RESULTS)/3_place.odb $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv tests/scan/run_shift_test.py
	@rm -f $@
	@mkdir -p $(SCAN_TEST)
	python3 tests/scan/run_shift_test.py $(SCAN_NETLIST) $(LAYOUT_RESULTS)/scan_chains.txt \
	    --build $(SCAN_TEST) > $(SCAN_TEST).rpt 2>&1 || (tail -n 20 $(SCAN_TEST).rpt; false)
	@tail -n 2 $(SCAN_TEST).rpt
	touch $@

cts: $(LAYOUT_RESULTS)/4_cts.odb
$(LAYOUT_RESULTS)/4_cts.odb: $(DIGESTS)/cts
	$(layout_make) do-cts
	@$(call export_def,4_cts)
	@mkdir -p $(LAYOUT_WORK)/reports
	@$(foreach corner,$(LAYOUT_CORNERS),$(foreach mode,$(LAYOUT_MODES),$(call timing_report,4_cts,$(mode),$(corner),1) &&)) true
	@$(call clock_check,4_cts,,1g25)

route: $(LAYOUT_RESULTS)/5_route.odb
$(LAYOUT_RESULTS)/5_route.odb: $(DIGESTS)/route
	$(layout_make) do-route
	@$(call export_def,5_route)
	@$(foreach corner,$(LAYOUT_CORNERS),$(foreach mode,$(LAYOUT_MODES),$(call timing_report,5_route,$(mode),$(corner),1,extract) &&)) true

# The final DEF and GDS are what sign-off reads; the final netlist gets the chain check again, and
# the spare cells and revision ties must stand where placement put them, wired as they were.
final: $(LAYOUT_RESULTS)/6_final.gds
$(LAYOUT_RESULTS)/6_final.gds: $(DIGESTS)/final
	$(layout_make) do-finish do-gds
	@$(call picture,6_final)
	@$(foreach corner,$(LAYOUT_CORNERS),$(foreach mode,$(LAYOUT_MODES),$(call timing_report,6_final,$(mode),$(corner),1,$(abspath $(LAYOUT_RESULTS))/6_final.spef) &&)) true
	@$(call clock_check,6_final,$(abspath $(LAYOUT_RESULTS))/6_final.spef,$(GRADES))
	python3 scripts/check_scan.py $(LAYOUT_RESULTS)/6_final.v $(LAYOUT_RESULTS)/scan_chains.txt --max-enable-fanout 64 \
	    > $(LAYOUT_WORK)/reports/6_final_scan_check.rpt 2>&1 || (tail -n 20 $(LAYOUT_WORK)/reports/6_final_scan_check.rpt; false)
	@tail -n 2 $(LAYOUT_WORK)/reports/6_final_scan_check.rpt
	$(call FIXED_CELLS_CHECK,$(LAYOUT_RESULTS)/6_final.def,$(LAYOUT_RESULTS)/6_final.v) \
	    > $(LAYOUT_WORK)/reports/6_final_fixed_cells.rpt 2>&1 || (tail -n 20 $(LAYOUT_WORK)/reports/6_final_fixed_cells.rpt; false)
	@tail -n 2 $(LAYOUT_WORK)/reports/6_final_fixed_cells.rpt

# The table of spare cells for the hand-off, from the final layout. USED_SPARES names the list of
# spares that a metal change uses, which the table then marks with their function.
SPARE_TABLE := $(LAYOUT_WORK)/reports/spare_cells.txt
USED_SPARES ?=
spare_table_used = $(if $(USED_SPARES),--used-spares $(USED_SPARES))
.PHONY: spare-table
spare-table: $(LAYOUT_RESULTS)/6_final.gds
	python3 scripts/spare_table.py $(LAYOUT_RESULTS)/6_final.def $(SPARE_TABLE) $(spare_table_used)

# The README's picture of the final layout, at 0.4 um a pixel; it is committed.
.PHONY: layout-picture
layout-picture: final
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(abspath $(LAYOUT_RESULTS))/6_final.def LAYOUT_RESOLUTION=0.4 \
	    LAYOUT_IMAGE=$(abspath doc/layout.png) PLATFORM_HOME=$(PLATFORM_HOME) \
	    $(PICTURE_TOOL) -exit -no_splash flow/picture.tcl > $(LAYOUT_WORK)/logs/layout_picture.log 2>&1

# The timing reports of a saved stage again: make timing TIMING_STAGE=4_cts
TIMING_STAGE ?= 6_final
timing_tree = $(if $(filter 1_% 2_% 3_%,$(TIMING_STAGE)),0,1)
timing_wires = $(if $(filter 5_%,$(TIMING_STAGE)),extract,$(if $(filter 6_%,$(TIMING_STAGE)),$(abspath $(LAYOUT_RESULTS))/6_final.spef))
timing:
	@mkdir -p $(LAYOUT_WORK)/reports
	@$(foreach corner,$(LAYOUT_CORNERS),$(foreach mode,$(LAYOUT_MODES),\
	    $(call timing_report,$(TIMING_STAGE),$(mode),$(corner),$(timing_tree),$(timing_wires)) &&)) true
	@grep -H '^worst register slack' $(foreach corner,$(LAYOUT_CORNERS),$(foreach mode,$(LAYOUT_MODES),\
	    $(LAYOUT_WORK)/reports/$(TIMING_STAGE)_$(mode)_$(corner).rpt))

# Insertion, skew and port register offsets in every mode at both corners on the latest tree, with
# the mode files of each grade named (1g0 in constraints/, 1g25 in constraints/1g25/); the port
# registers are held to the own 30 ps and to 5% of the grade's core period.
# $(call clock_check,stage,SPEF or empty,grades)
GRADES := 1g0 1g25
grade_sdc_prefix = $(if $(filter 1g25,$(1)),1g25/)
define clock_check
	@mkdir -p $(LAYOUT_WORK)/reports
	@status=0; $(foreach grade,$(3),$(foreach corner,$(LAYOUT_CORNERS),$(foreach mode,$(LAYOUT_MODES),\
	    $(call clock_tree_report,$(1),$(call grade_sdc_prefix,$(grade))$(mode),$(corner),$(2)) \
	        > $(LAYOUT_WORK)/reports/$(1)_clock_$(grade)_$(mode)_$(corner).rpt 2>&1 || status=1; \
	    grep -E '^(FIGURE|FAIL|Error)' $(LAYOUT_WORK)/reports/$(1)_clock_$(grade)_$(mode)_$(corner).rpt | sed 's/^/$(grade) /';))) \
	    exit $$status
endef
clocks:
	$(call clock_check,$(or $(CLOCK_STAGE),6_final),$(if $(filter 6_final,$(or $(CLOCK_STAGE),6_final)),$(abspath $(LAYOUT_RESULTS))/6_final.spef),$(GRADES))

# Views for the SoC, from the final layout: the GDS, the abstract as the L, the parasitics at each
# corner that sign-off extracts, a timing view for each mode and corner of each speed grade, the
# final netlist, each mode's constraints of each grade standing alone and the scan chain table. Each
# mode's constraints are read at both corners in one session, which fixes the port reference pins;
# the standalone file must then leave the timer with the same constraints, endpoints and slacks, and read without a warning. The
# timing views are written from copies without the port driving cells, which a view would count
# twice. The own checks run to the end and fail the rule together.
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_TEST := build/handoff_test
HANDOFF_SPEF_CORNERS := slow fast typical
# Each mode of each grade: the 1.0 GHz files in constraints/, the 1.25 GHz ones in constraints/1g25/,
# written to the same places under the hand-off's constraints/, with views gridasm_MODE_CORNER.lib
# and gridasm_1g25_MODE_CORNER.lib.
HANDOFF_MODES := $(foreach grade,$(GRADES),$(addprefix $(call grade_sdc_prefix,$(grade)),$(LAYOUT_MODES)))
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
TECH_LEF := $(PLATFORM_HOME)/lef/asap7_tech_1x_201209.lef
IFFT_STANDIN := tests/fixtures/ifft_standin.lef
HANDOFF_SCRIPTS := flow/handoff.tcl flow/route_trial.tcl $(IFFT_STANDIN) $(addprefix scripts/,handoff_parasitics.tcl \
    sdc_summary.tcl standalone_sdc.tcl lef_overlap.py liberty_note.py scan_table.py check_scan.py check_notch.py \
    check_abstract.py floorplan_outline.py overlap_tech_lef.py route_trial_top.py check_route_trial.py spare_table.py)
FLOORPLAN_DEF := $(LAYOUT_RESULTS)/2_floorplan.def
.PHONY: check-handoff-notch check-handoff-abstract check-handoff-route test-handoff-checks

# $(call same_constraints,mode)
define same_constraints
{ cmp -s $(HANDOFF_WORK)/$(1)_original.sdc $(HANDOFF_WORK)/$(1)_standalone.sdc \
    || { echo "handoff: $(1).sdc leaves other constraints than constraints/$(1).sdc"; exit 1; }; } && \
{ cmp -s $(HANDOFF_WORK)/$(1)_original.txt $(HANDOFF_WORK)/$(1)_standalone.txt || { echo "handoff: $(1).sdc times \
    otherwise than constraints/$(1).sdc"; diff $(HANDOFF_WORK)/$(1)_original.txt $(HANDOFF_WORK)/$(1)_standalone.txt; exit 1; }; } && \
{ ! sed -n '/^SDC READ BEGIN/,/^SDC READ END/p' $(HANDOFF_WORK)/$(1)_standalone.log | grep -E 'WARNING|ERROR|Error' \
    || { echo "handoff: reading $(1).sdc gave the messages above"; exit 1; }; } && \
sed '/^set_driving_cell/d' $(HANDOFF)/constraints/$(1).sdc > $(HANDOFF_WORK)/$(1)_view.sdc && \
! grep -q set_driving_cell $(HANDOFF_WORK)/$(1)_view.sdc
endef

handoff: $(HANDOFF)/passed
$(HANDOFF)/passed: $(LAYOUT_RESULTS)/6_final.gds $(CONSTRAINTS) $(HANDOFF_SCRIPTS) flow/config.mk
	@$(MAKE) --no-print-directory handoff-views
	touch $@

# The views of the final layout in LAYOUT_RESULTS, written to HANDOFF.
.PHONY: handoff-views
handoff-views:
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/constraints/1g25 $(HANDOFF_WORK)/1g25 $(HANDOFF)/logs
	cp $(LAYOUT_RESULTS)/6_final.gds $(HANDOFF)/gridasm.gds
	cp $(LAYOUT_RESULTS)/6_final.def $(HANDOFF)/gridasm.def
	cp $(LAYOUT_RESULTS)/6_final.v $(HANDOFF)/gridasm.v
	$(call handoff_parasitics,$(HANDOFF_WORK)/gridasm.spef) || { tail -n 20 $(HANDOFF)/logs/parasitics.log; exit 1; }
	for corner in $(HANDOFF_SPEF_CORNERS); do cp $(HANDOFF_WORK)/gridasm.spef $(HANDOFF)/gridasm_$$corner.spef; done
	@$(foreach mode,$(HANDOFF_MODES),\
	    echo "constraints: $(mode)" && \
	    { $(call handoff_summary,constraints/$(mode).sdc,$(HANDOFF_WORK)/gridasm.spef,$(HANDOFF_WORK)/$(mode)_original) \
	        || { tail -n 20 $(HANDOFF_WORK)/$(mode)_original.log; exit 1; }; } && \
	    tclsh scripts/standalone_sdc.tcl constraints/$(mode).sdc $(HANDOFF_WORK)/$(mode)_original.pins \
	        > $(HANDOFF)/constraints/$(mode).sdc && \
	    { $(call handoff_summary,$(HANDOFF)/constraints/$(mode).sdc,$(HANDOFF_WORK)/gridasm.spef,$(HANDOFF_WORK)/$(mode)_standalone) \
	        || { tail -n 20 $(HANDOFF_WORK)/$(mode)_standalone.log; exit 1; }; } && \
	    $(call same_constraints,$(mode)) && \
	    cat $(HANDOFF_WORK)/$(mode)_original.pins $(HANDOFF_WORK)/$(mode)_standalone.txt &&) true
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(LAYOUT_CORNERS),\
	    { $(call handoff_views,$(subst /,_,$(mode)),$(corner),$(HANDOFF_WORK)/$(mode)_view.sdc,$(HANDOFF)/gridasm_$(corner).spef) \
	        || { tail -n 20 $(HANDOFF)/logs/views_$(subst /,_,$(mode))_$(corner).log; exit 1; }; } && \
	    python3 scripts/liberty_note.py $(HANDOFF)/gridasm_$(subst /,_,$(mode))_$(corner).lib --sdc $(HANDOFF)/constraints/$(mode).sdc &&)) true
	python3 scripts/lef_overlap.py $(HANDOFF_WORK)/gridasm_blocked.lef $(HANDOFF_WORK)/gridasm_shapes.lef flow/config.mk \
	    $(HANDOFF)/gridasm.lef --tech $(TECH_LEF)
	python3 scripts/scan_table.py $(HANDOFF)/gridasm.v $(LAYOUT_RESULTS)/scan_chains.txt $(HANDOFF)/gridasm_scan_chains.txt
	python3 scripts/spare_table.py $(LAYOUT_RESULTS)/6_final.def $(HANDOFF)/gridasm_spare_cells.txt $(spare_table_used)
	@for file in gridasm.gds gridasm.lef gridasm.v gridasm_scan_chains.txt gridasm_spare_cells.txt \
	    $(foreach corner,$(HANDOFF_SPEF_CORNERS),gridasm_$(corner).spef) \
	    $(foreach mode,$(HANDOFF_MODES),constraints/$(mode).sdc $(foreach corner,$(LAYOUT_CORNERS),gridasm_$(subst /,_,$(mode))_$(corner).lib)); do \
	    test -s $(HANDOFF)/$$file || { echo "handoff: $$file is missing or empty"; exit 1; }; done
	@status=0; for check in check-handoff-notch check-handoff-abstract check-handoff-route; do \
	    $(MAKE) --no-print-directory $$check || status=1; done; exit $$status
	@ls -l $(HANDOFF) $(HANDOFF)/constraints

# No shape of the GDS may reach into the notch; shapes that only touch its faces are allowed. The L
# is the floorplan's die, checked against the notch corner of the settings.
check-handoff-notch:
	@mkdir -p $(HANDOFF)/checks
	@$(HANDOFF_PYTHON) scripts/check_notch.py $(HANDOFF)/gridasm.gds --def $(FLOORPLAN_DEF) --config flow/config.mk \
	    > $(HANDOFF)/checks/notch.rpt 2>&1; status=$$?; cat $(HANDOFF)/checks/notch.rpt; exit $$status

# The abstract's OVERLAP outline must be the floorplan's L, with no obstruction in the notch, and
# the signal layers blocked over the L but for the strip in front of each feed pin.
check-handoff-abstract:
	@mkdir -p $(HANDOFF)/checks
	@$(HANDOFF_PYTHON) scripts/check_abstract.py $(HANDOFF)/gridasm.lef --def $(FLOORPLAN_DEF) --config flow/config.mk \
	    --tech $(TECH_LEF) > $(HANDOFF)/checks/abstract.rpt 2>&1; status=$$?; cat $(HANDOFF)/checks/abstract.rpt; exit $$status

# A top with the abstract in its L and the IFFT engine stand-in in the notch, every feed net routed
# between them by the router. The trial reads a copy of the kit's technology LEF with the OVERLAP
# layer defined. It fails on a net left unrouted or open and on any violation in the router's own
# report. The stand-in is committed, and scripts/ifft_standin.py writes it again from the abstract
# when the feed pins move.
# $(call route_trial,abstract,folder,report)
define route_trial
rm -rf $(2) && mkdir -p $(2) && \
python3 scripts/overlap_tech_lef.py $(TECH_LEF) $(2)/tech.lef > $(3) 2>&1 && \
python3 scripts/route_trial_top.py $(1) $(IFFT_STANDIN) $(2)/top.def --config flow/config.mk >> $(3) 2>&1 && \
{ TRIAL_TECH_LEF=$(abspath $(2))/tech.lef TRIAL_BLOCK_LEF=$(abspath $(1)) TRIAL_ENGINE_LEF=$(abspath $(IFFT_STANDIN)) \
    TRIAL_TOP_DEF=$(abspath $(2))/top.def TRIAL_OUT=$(abspath $(2)) PLATFORM_HOME=$(PLATFORM_HOME) \
    $(call run_layout_script,flow/route_trial.tcl,$(2)/route.log) || echo "FAIL the trial script stopped, see $(2)/route.log" >> $(3); } && \
python3 scripts/check_route_trial.py $(2)/top.def $(2)/routed.def --lef $(1) $(IFFT_STANDIN) --tech $(2)/tech.lef \
    --drc $(2)/drc.rpt --status $(2)/status.txt >> $(3) 2>&1 && ! grep -q '^FAIL' $(3)
endef
check-handoff-route:
	@mkdir -p $(HANDOFF)/checks
	@$(call route_trial,$(HANDOFF)/gridasm.lef,$(HANDOFF_WORK)/route_trial,$(HANDOFF)/checks/route_trial.rpt); \
	    status=$$?; cat $(HANDOFF)/checks/route_trial.rpt; exit $$status

# The checks on bad copies of the views: each copy must fail for its own reason, and a GDS whose
# shapes only touch the notch's faces must pass. Needs the views of make handoff.
# $(call expect_failure,command,log,message pattern,case)
define expect_failure
$(1) > $(2) 2>&1; status=$$?; \
    if [ $$status -ne 0 ] && grep -q -E '$(3)' $(2); then echo "caught: $(4)"; \
    else echo "NOT CAUGHT: $(4) (exit $$status, see $(2))"; exit 1; fi
endef
closed_trial = $(call route_trial,$(HANDOFF_TEST)/closed.lef,$(HANDOFF_TEST)/route_trial,$(HANDOFF_TEST)/route_trial.rpt)
test-handoff-checks:
	@rm -rf $(HANDOFF_TEST) && mkdir -p $(HANDOFF_TEST)
	@$(HANDOFF_PYTHON) scripts/handoff_negatives.py --gds $(HANDOFF)/gridasm.gds --lef $(HANDOFF)/gridasm.lef \
	    --liberty $(HANDOFF)/gridasm_full_slow.lib --sdc constraints/full.sdc --def $(FLOORPLAN_DEF) \
	    --config flow/config.mk --out $(HANDOFF_TEST)
	@$(HANDOFF_PYTHON) scripts/check_notch.py $(HANDOFF_TEST)/touching.gds --def $(FLOORPLAN_DEF) --config flow/config.mk \
	    > $(HANDOFF_TEST)/touching.log 2>&1 && echo "passed: shapes that only touch the notch's faces" \
	    || { echo "FAIL: shapes that only touch the faces were refused, see $(HANDOFF_TEST)/touching.log"; exit 1; }
	@$(call expect_failure,$(HANDOFF_PYTHON) scripts/check_notch.py $(HANDOFF_TEST)/sliver.gds --def $(FLOORPLAN_DEF) \
	    --config flow/config.mk,$(HANDOFF_TEST)/sliver.log,^FAIL 40/0: 1 pieces,M4 box 1 nm across the notch's south face)
	@$(call expect_failure,$(HANDOFF_PYTHON) scripts/check_notch.py $(HANDOFF_TEST)/placed.gds --def $(FLOORPLAN_DEF) \
	    --config flow/config.mk,$(HANDOFF_TEST)/placed.log,^FAIL 70/0,cell with an M7 box placed in the notch)
	@$(call expect_failure,$(HANDOFF_PYTHON) scripts/check_abstract.py $(HANDOFF_TEST)/outline.lef --def $(FLOORPLAN_DEF) \
	    --config flow/config.mk --tech $(TECH_LEF),$(HANDOFF_TEST)/outline.log,^FAIL OVERLAP outline,abstract with the notch corner moved 0.4 um east)
	@$(call expect_failure,$(HANDOFF_PYTHON) scripts/check_abstract.py $(HANDOFF_TEST)/obstruction.lef --def $(FLOORPLAN_DEF) \
	    --config flow/config.mk --tech $(TECH_LEF),$(HANDOFF_TEST)/obstruction.log,^FAIL no obstruction in the notch; M8,abstract with an M8 obstruction in the notch)
	@$(call expect_failure,$(HANDOFF_PYTHON) scripts/check_abstract.py $(HANDOFF_TEST)/closed.lef --def $(FLOORPLAN_DEF) \
	    --config flow/config.mk --tech $(TECH_LEF),\
	    $(HANDOFF_TEST)/closed.log,^FAIL M4 .* 64 openings blocked,abstract with the feed pin openings closed)
	@$(call expect_failure,$(HANDOFF_PYTHON) scripts/check_abstract.py $(HANDOFF_TEST)/extra_opening.lef --def $(FLOORPLAN_DEF) \
	    --config flow/config.mk --tech $(TECH_LEF),\
	    $(HANDOFF_TEST)/extra_opening.log,^FAIL M3 .* open elsewhere,abstract with an M4 feed pin opening copied onto M3)
	@$(call expect_failure,( $(closed_trial); status=$$?; cat $(HANDOFF_TEST)/route_trial.rpt; exit $$status ),\
	    $(HANDOFF_TEST)/route_trial.log,^FAIL [0-9]+ violations in the router.s report; [0-9]+ Short,route trial without the openings)
	@$(call expect_failure,python3 scripts/liberty_note.py $(HANDOFF_TEST)/no_clock_arc.lib --sdc $(HANDOFF)/constraints/full.sdc,\
	    $(HANDOFF_TEST)/no_clock_arc.log,no arc from clk_full to clk_core_out,timing view without the clk_full arcs to clk_core_out)
	@$(call expect_failure,tclsh scripts/standalone_sdc.tcl $(HANDOFF_TEST)/constraints/full.sdc $(HANDOFF_WORK)/full_original.pins,\
	    $(HANDOFF_TEST)/unknown_command.log,invalid command name \"set_clock_sense\",constraints with a command the writer does not know)

# The chain check on netlists that break its rules, each of which must fail for its own reason, and
# a spare flop wired as one, which must pass. SCAN_CHECK_NETLIST names a netlist with spares, such
# as the final one; without spares the case adds one.
SCAN_CHECK_NETLIST ?= $(LAYOUT_RESULTS)/scan_stitched.v
SCAN_CHECK_TEST := build/scan_check_test
# $(call scan_check_cases,folder,chain check options)
define scan_check_cases
@python3 scripts/check_scan.py $(1)/spare_tied.v $(1)/chains.txt $(2) \
    > $(1)/spare_tied.log 2>&1 && echo "passed: spare flop with every input tied and its output open" \
    || { echo "FAIL: a spare flop wired as one was refused, see $(1)/spare_tied.log"; exit 1; }
@$(call expect_failure,python3 scripts/check_scan.py $(1)/lockup_after_fall.v $(1)/lockup_after_fall.txt $(2),\
    $(1)/lockup_after_fall.log,^FAIL .*lockup latch behind falling-edge flop,lockup latch between a falling-edge flop and the next tree)
@$(call expect_failure,python3 scripts/check_scan.py $(1)/spare_untied.v $(1)/chains.txt $(2),\
    $(1)/spare_untied.log,^FAIL spare flop .*: SE is not tied,spare flop with its scan enable off the tie)
endef
.PHONY: test-scan-checks
test-scan-checks: $(LAYOUT_RESULTS)/3_place.odb
	@rm -rf $(SCAN_CHECK_TEST) && mkdir -p $(SCAN_CHECK_TEST)
	@python3 scripts/scan_negatives.py $(SCAN_CHECK_NETLIST) $(LAYOUT_RESULTS)/scan_chains.txt --out $(SCAN_CHECK_TEST)
	$(call scan_check_cases,$(SCAN_CHECK_TEST))

# The fixed cell check on a final layout with a spare moved by one site, on a netlist with a spare
# input off its tie and on one with a buffer behind a revision tie.
FIXED_CELLS_TEST := build/fixed_cells_test
FIXED_CELLS_CHECK = python3 scripts/check_fixed_cells.py $(1) $(2) $(LAYOUT_RESULTS)/fixed_cells.txt \
    --rtl $(SYNTH_WORK)/rtl/ring_regs.v --reference $(SYNTH_NETLIST)
.PHONY: test-fixed-cells-checks
# $(call fixed_cells_cases,check,DEF,netlist,folder)
define fixed_cells_cases
@$(call expect_failure,$(call $(1),$(4)/moved.def,$(3)),\
    $(4)/moved.log,^FAIL spare_[0-9]+_flop moved,spare flop one site off its place)
@$(call expect_failure,$(call $(1),$(2),$(4)/untied.v),\
    $(4)/untied.log,^FAIL spare_[0-9]+_nor2_1/A is not on its group,spare gate input off its tie)
@$(call expect_failure,$(call $(1),$(2),$(4)/buffered.v),\
    $(4)/buffered.log,^FAIL u_regs.u_revision_0.u_[a-z]+ reaches the read logic through,buffer behind a revision tie)
endef
test-fixed-cells-checks: $(LAYOUT_RESULTS)/6_final.gds
	@rm -rf $(FIXED_CELLS_TEST) && mkdir -p $(FIXED_CELLS_TEST)
	@python3 scripts/fixed_cells_negatives.py $(LAYOUT_RESULTS)/6_final.def $(LAYOUT_RESULTS)/6_final.v --out $(FIXED_CELLS_TEST)
	$(call fixed_cells_cases,FIXED_CELLS_CHECK,$(LAYOUT_RESULTS)/6_final.def,$(LAYOUT_RESULTS)/6_final.v,$(FIXED_CELLS_TEST))

# The placed netlist against the RTL that synthesis read.
equivalence: $(LAYOUT_WORK)/equivalence/passed
$(LAYOUT_WORK)/equivalence/passed: $(DIGESTS)/equivalence
	@rm -f $@
	@$(call equivalence,$(SYNTH_RTL),$(abspath $(LAYOUT_RESULTS))/3_place.odb,$(LAYOUT_WORK)/equivalence)
	touch $@
# The tools behind these commands.
include tools/tools.mk
# ==== END OF LAYOUT FLOW ====

include checks.mk
