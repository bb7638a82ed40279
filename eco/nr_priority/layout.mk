# RELEASE 1.1 LAYOUT
# The patched RTL is synthesized with the 1.0 script, its changed logic is found as the fan-in cones
# of the changed endpoints, and eco.tcl puts it into the routed 1.0 database. The flow's own final
# stage then writes the netlist, DEF, parasitics and GDS, and the 1.0 reports, clock checks, chain
# check and hand-off views run on the result with the ECO's folders in place of the 1.0 ones.

ECO_SYNTH := $(ECO_BUILD)/synth
ECO_PATCH := $(ECO_BUILD)/patch
ECO_FLOW := $(ECO_BUILD)/flow
ECO_RESULTS := $(ECO_FLOW)/results
ECO_HANDOFF := $(ECO_BUILD)/handoff
ECO_RTL = $(addprefix $(ECO_SOURCE)/,$(RTL))
ECO_PREFIX := eco_nrp_
ECO_HOLD_MARGIN := 15
ECO_HOLD_BUFFER := BUFx2_ASAP7_75t_R
ECO_OVERRIDES = LAYOUT_WORK=$(ECO_FLOW) LAYOUT_RESULTS=$(ECO_RESULTS) HANDOFF=$(ECO_HANDOFF) \
    FLOORPLAN_DEF=$(FLOORPLAN_DEF) SYNTH_WORK=$(ECO_SYNTH)
ECO_SIGNOFF_CONFIG := signoff/gridasm_nr_priority.toml

.PHONY: eco eco-synth eco-cones eco-layout eco-handoff eco-own-checks eco-finish-stage

eco: eco-handoff

# The 1.0 targets that run again in the ECO's folders are called by a make of their own, which
# leaves out the ECO's file rules, since those would name the same files.
ifneq ($(LAYOUT_RESULTS),$(ECO_RESULTS))

# SYNTHESIS OF THE PATCHED RTL
# Synthesis runs again only when the patched RTL, the constraints or the script change in content.
eco-synth: $(ECO_SYNTH)/gridasm.synth.v
$(ECO_BUILD)/synth.sha256: always | $(ECO_SOURCE)/ready
	@sha256sum $(ECO_RTL) $(CONSTRAINTS) tools/synth.tcl | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco synthesis: inputs changed"; fi
$(ECO_SYNTH)/gridasm.synth.v: $(ECO_BUILD)/synth.sha256
	@rm -rf $(ECO_SYNTH) && mkdir -p $(ECO_SYNTH)
	@$(call synthesize,$(ECO_RTL),constraints/full.sdc,$(ECO_SYNTH)) || { tail -n 20 $(ECO_SYNTH)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(ECO_SYNTH)/synth.log

# CHANGED LOGIC
# The cone report gives the synthesis estimate of the changed logic, which sets the cell goal.
eco-cones: $(ECO_PATCH)/patch.tcl
$(ECO_PATCH)/patch.tcl: $(ECO_SYNTH)/gridasm.synth.v $(LAYOUT_RESULTS)/6_final.gds scripts/eco_cone.py scripts/check_scan.py
	@rm -rf $(ECO_PATCH) && mkdir -p $(ECO_PATCH)/proofs
	python3 scripts/eco_cone.py $(ECO_SYNTH)/gridasm.synth.v $(LAYOUT_RESULTS)/6_final.v \
	    --def $(LAYOUT_RESULTS)/6_final.def --liberty $(SLOW_LIBS) --prefix $(ECO_PREFIX) \
	    --patch $@.new --report $(ECO_PATCH)/cone.rpt --work $(ECO_PATCH)/proofs
	@grep '^FIGURE' $(ECO_PATCH)/cone.rpt
	mv $@.new $@

# THE ECO ON THE ROUTED DATABASE
# The script writes the filled database as the final stage's input, with the 1.0 constraints.
eco-layout: $(ECO_RESULTS)/6_final.gds
$(ECO_RESULTS)/6_final.gds: $(ECO_PATCH)/patch.tcl eco/nr_priority/eco.tcl scripts/eco_chains.py scripts/check_scan.py \
    $(CONSTRAINTS) $(LAYOUT_RESULTS)/6_final.gds
	@rm -rf $(ECO_FLOW) && mkdir -p $(ECO_RESULTS) $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	cp $(LAYOUT_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	ECO_START_DB=$(abspath $(LAYOUT_RESULTS))/6_final.odb ECO_SDC=$(abspath constraints/layout.sdc) \
	    ECO_SLOW_LIBS="$(SLOW_LIBS)" ECO_FAST_LIBS="$(FAST_LIBS)" PLATFORM_HOME=$(PLATFORM_HOME) \
	    ECO_PATCH=$(abspath $<) ECO_CHAINS=$(abspath $(LAYOUT_RESULTS))/scan_chains.txt \
	    ECO_INSERTIONS=$(abspath $(ECO_RESULTS))/scan_insertions.txt ECO_LOG=$(abspath $(ECO_FLOW))/reports/eco.rpt \
	    ECO_DRC=$(abspath $(ECO_FLOW))/reports/eco_drc.rpt ECO_SPEF=$(abspath $(ECO_FLOW))/eco.spef \
	    ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_BUFFER=$(ECO_HOLD_BUFFER) \
	    ECO_RESULT_DB=$(abspath $(ECO_RESULTS))/6_1_fill.odb ECO_RESULT_DEF=$(abspath $(ECO_RESULTS))/5_route.def \
	    $(call run_layout_script,eco/nr_priority/eco.tcl,$(ECO_FLOW)/logs/eco.log) || { tail -n 20 $(ECO_FLOW)/logs/eco.log; exit 1; }
	@grep '^FIGURE\|^scan\|^hold buffer' $(ECO_FLOW)/reports/eco.rpt
	python3 scripts/eco_chains.py $(LAYOUT_RESULTS)/scan_chains.txt $(ECO_RESULTS)/scan_insertions.txt \
	    $(ECO_RESULTS)/scan_chains.txt
	@$(MAKE) --no-print-directory eco-finish-stage $(ECO_OVERRIDES)
	python3 scripts/check_scan.py $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/scan_chains.txt --max-enable-fanout 64 \
	    > $(ECO_FLOW)/reports/6_final_scan_check.rpt 2>&1 || (tail -n 20 $(ECO_FLOW)/reports/6_final_scan_check.rpt; false)
	@tail -n 1 $(ECO_FLOW)/reports/6_final_scan_check.rpt
	@$(MAKE) --no-print-directory timing TIMING_STAGE=6_final $(ECO_OVERRIDES)

endif

# The flow's final stage and GDS merge, run with the ECO's folders.
eco-finish-stage:
	$(layout_make) do-6_report do-gds
	@$(call picture,6_final)

ifneq ($(LAYOUT_RESULTS),$(ECO_RESULTS))
# THE ECO'S HAND-OFF VIEWS AND OWN CHECKS
eco-handoff: $(ECO_HANDOFF)/passed
$(ECO_HANDOFF)/passed: $(ECO_RESULTS)/6_final.gds $(CONSTRAINTS) $(HANDOFF_SCRIPTS) flow/config.mk
	@$(MAKE) --no-print-directory handoff-views $(ECO_OVERRIDES)
	touch $@

endif

# The chain test runs without the 1.0 scan-test rule, which would want the ECO's placed database.
eco-own-checks: eco-layout test-switch eco-check
	@$(MAKE) --no-print-directory layout-checks $(ECO_OVERRIDES) CHECK_WORK=$(ECO_FLOW)/checks
	@mkdir -p $(ECO_FLOW)/scan_test
	python3 tests/scan/run_shift_test.py $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/scan_chains.txt \
	    --build $(ECO_FLOW)/scan_test > $(ECO_FLOW)/scan_test.rpt 2>&1 || (tail -n 20 $(ECO_FLOW)/scan_test.rpt; false)
	@tail -n 2 $(ECO_FLOW)/scan_test.rpt

# The README's picture of the 1.1 layout; it is committed.
.PHONY: eco-layout-picture
eco-layout-picture: eco-layout
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(abspath $(ECO_RESULTS))/6_final.def LAYOUT_RESOLUTION=0.4 \
	    LAYOUT_IMAGE=$(abspath doc/layout_nr_priority.png) PLATFORM_HOME=$(PLATFORM_HOME) \
	    $(PICTURE_TOOL) -exit -no_splash flow/picture.tcl > $(ECO_FLOW)/logs/layout_picture.log 2>&1
