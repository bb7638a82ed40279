# RELEASE 1.3 LAYOUT
# A metal-only change on the rebuilt 1.2 layout R26: eco.tcl wires spare cells and a revision tie
# into the routed database and routes the touched nets again. The flow's final stage then writes
# the netlist, DEF, parasitics and GDS, and the 1.2 reports, clock checks, chain check and hand-off
# views run on the result with the ECO's folders in place of the 1.2 ones. The patched RTL is
# synthesized with the 1.2 script only as the reference of the equivalence checks.

ECO_SYNTH := $(ECO_BUILD)/synth
ECO_FLOW := $(ECO_BUILD)/flow
ECO_RESULTS := $(ECO_FLOW)/results
ECO_HANDOFF := $(ECO_BUILD)/handoff
ECO_RTL = $(addprefix $(ECO_SOURCE)/,$(RTL))
ECO_USED_SPARES := $(ECO_RESULTS)/used_spares.txt
ECO_OVERRIDES = LAYOUT_WORK=$(ECO_FLOW) LAYOUT_RESULTS=$(ECO_RESULTS) HANDOFF=$(ECO_HANDOFF) \
    FLOORPLAN_DEF=$(FLOORPLAN_DEF) SYNTH_WORK=$(ECO_SYNTH) USED_SPARES=$(abspath $(ECO_USED_SPARES)) \
    CHECK_WORK=$(ECO_FLOW)/checks

# $(call endpoint_slack,mode,corner,report)
endpoint_slack = REPORT_LIBS="$(call corner_libs,$(2))" REPORT_DB=$(abspath $(ECO_RESULTS))/6_final.odb \
    REPORT_SDC=$(abspath constraints/$(1).sdc) REPORT_CORNER=$(2) REPORT_SPEF=$(abspath $(ECO_RESULTS))/6_final.spef \
    REPORT_ENDPOINTS=$(abspath $(ECO_RESULTS))/endpoints.txt PLATFORM_HOME=$(PLATFORM_HOME) \
    $(call run_layout_script,eco/count_hold/endpoint_slack.tcl,$(3))

.PHONY: eco eco-synth eco-layout eco-handoff eco-own-checks eco-finish-stage eco-equivalence eco-layout-picture

eco: eco-handoff

# The 1.2 targets that run again in the ECO's folders are called by a make of their own, which
# leaves out the ECO's file rules, since those would name the same files.
ifneq ($(LAYOUT_RESULTS),$(ECO_RESULTS))

# SYNTHESIS OF THE PATCHED RTL
eco-synth: $(ECO_SYNTH)/gridasm.synth.v
$(ECO_BUILD)/synth.sha256: always | $(ECO_SOURCE)/ready
	@sha256sum $(ECO_RTL) $(CONSTRAINTS) tools/synth.tcl | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco synthesis: inputs changed"; fi
$(ECO_SYNTH)/gridasm.synth.v: $(ECO_BUILD)/synth.sha256
	@rm -rf $(ECO_SYNTH) && mkdir -p $(ECO_SYNTH)/rtl
	cp $(ECO_RTL) $(ECO_SYNTH)/rtl/
	@$(call synthesize,$(addprefix $(ECO_SYNTH)/rtl/,$(notdir $(RTL))),constraints/full.sdc,$(ECO_SYNTH)) \
	    || { tail -n 20 $(ECO_SYNTH)/synth.log; exit 1; }

# THE CHANGE ON THE ROUTED DATABASE
# The start must be the released R26, so the digest check runs first and stops the change on a
# mismatch. The script writes the routed database as the final stage's input, with the 1.2
# constraints, the list of used spares and the chain insertion.
eco-layout: $(ECO_RESULTS)/6_final.gds
$(ECO_RESULTS)/6_final.gds: eco/count_hold/eco.tcl scripts/eco_chains.py flow/routing.tcl $(CONSTRAINTS) \
    $(LAYOUT_RESULTS)/6_final.gds runs/release_1_2.sha256
	@$(MAKE) --no-print-directory check-release-1-2
	@rm -rf $(ECO_FLOW) && mkdir -p $(ECO_RESULTS) $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	cp $(LAYOUT_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	ECO_START_DB=$(abspath $(LAYOUT_RESULTS))/6_final.odb ECO_SDC=$(abspath constraints/layout.sdc) \
	    ECO_SLOW_LIBS="$(SLOW_LIBS)" ECO_FAST_LIBS="$(FAST_LIBS)" PLATFORM_HOME=$(PLATFORM_HOME) \
	    ECO_ROUTING_TCL=$(abspath flow/routing.tcl) ECO_LOG=$(abspath $(ECO_FLOW))/reports/eco.rpt \
	    ECO_USED_SPARES=$(abspath $(ECO_USED_SPARES)) ECO_INSERTIONS=$(abspath $(ECO_RESULTS))/scan_insertions.txt \
	    ECO_ENDPOINTS=$(abspath $(ECO_RESULTS))/endpoints.txt ECO_DRC=$(abspath $(ECO_FLOW))/reports/eco_drc.rpt ECO_RESULT_DB=$(abspath $(ECO_RESULTS))/6_1_fill.odb \
	    $(call run_layout_script,eco/count_hold/eco.tcl,$(ECO_FLOW)/logs/eco.log) \
	    || { grep -v -e STA-1122 -e STA-3582 $(ECO_FLOW)/logs/eco.log | tail -n 20; exit 1; }
	@grep '^FIGURE' $(ECO_FLOW)/reports/eco.rpt
	python3 scripts/eco_chains.py $(LAYOUT_RESULTS)/scan_chains.txt $(ECO_RESULTS)/scan_insertions.txt \
	    $(ECO_RESULTS)/scan_chains.txt
	@$(MAKE) --no-print-directory eco-finish-stage $(ECO_OVERRIDES)
	python3 scripts/check_scan.py $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/scan_chains.txt --max-enable-fanout 64 \
	    --used-spares $(ECO_USED_SPARES) > $(ECO_FLOW)/reports/6_final_scan_check.rpt 2>&1 \
	    || (tail -n 20 $(ECO_FLOW)/reports/6_final_scan_check.rpt; false)
	@tail -n 2 $(ECO_FLOW)/reports/6_final_scan_check.rpt
	@$(MAKE) --no-print-directory timing TIMING_STAGE=6_final $(ECO_OVERRIDES)
	@$(foreach corner,$(LAYOUT_CORNERS),$(foreach mode,$(LAYOUT_MODES),\
	    $(call endpoint_slack,$(mode),$(corner),$(ECO_FLOW)/reports/6_final_endpoints_$(mode)_$(corner).rpt) \
	    || { tail -n 20 $(ECO_FLOW)/reports/6_final_endpoints_$(mode)_$(corner).rpt; exit 1; };)) true
	@grep -h -E '^(MODE|endpoint)' $(ECO_FLOW)/reports/6_final_endpoints_*.rpt | sort -k 5 -g | head -n 4

endif

# The flow's final stage and GDS merge, run with the ECO's folders. The routed database before the
# final stage is also written as 5_route.def, which the floorplan check reads as for 1.2.
eco-finish-stage:
	$(layout_make) do-6_report do-gds
	@$(call picture,6_final)
	@DEF_SOURCE=$(abspath $(LAYOUT_RESULTS))/6_1_fill.odb DEF_RESULT=$(abspath $(LAYOUT_RESULTS))/5_route.def \
	    $(LAYOUT_TOOL) -exit -no_splash tools/export_def.tcl > $(LAYOUT_WORK)/logs/5_route_def.log 2>&1

ifneq ($(LAYOUT_RESULTS),$(ECO_RESULTS))
# THE ECO'S HAND-OFF VIEWS
eco-handoff: $(ECO_HANDOFF)/passed
$(ECO_HANDOFF)/passed: $(ECO_RESULTS)/6_final.gds $(CONSTRAINTS) $(HANDOFF_SCRIPTS) flow/config.mk
	@$(MAKE) --no-print-directory handoff-views $(ECO_OVERRIDES)
	touch $@

# The ECO netlist against the patched RTL, scan held off as for 1.2. The metal change shares no
# net names with the patched RTL's synthesis, and a proof in one step, with that synthesis's
# stages as hints, ends undecided (exit 2, no relation found between the registers; S21). The
# proof therefore runs through the synthesized netlist of the patched RTL: the RTL against that
# netlist with its stages as hints, then that netlist against the ECO netlist, gate for gate.
# Both steps must pass. The check runs in a make of its own with the ECO's synthesis folder,
# which no rule of the 1.2 flow may see. test-eco-equivalence shows the second step failing on a
# copy of the ECO netlist whose REVISION bit 0 is back on its low tie: the prover names the
# register that bit 0 loads as the point that differs, and ends with exit 2 (no trace from reset
# reaches a read of REVISION within its search) or exit 1.
ECO_EQUIVALENCE_INPUTS := $(EQUIVALENCE_INPUTS) scripts/bit0_low.py scripts/fixed_cells_negatives.py scripts/scan_negatives.py
eco-equivalence: $(ECO_FLOW)/equivalence/passed
$(ECO_FLOW)/equivalence/passed: $(ECO_RESULTS)/6_final.gds $(ECO_SYNTH)/gridasm.synth.v $(ECO_EQUIVALENCE_INPUTS)
	@rm -f $@
	@$(MAKE) --no-print-directory eco-equivalence-run SYNTH_WORK=$(ECO_SYNTH)
	@$(MAKE) --no-print-directory test-eco-equivalence SYNTH_WORK=$(ECO_SYNTH)
	touch $@
endif

# RELEASE 1.3 LAYOUT CHECKS
# The metal change of 1.3 on R26, in ECO_RESULTS, with the list of the spares it uses in
# USED_SPARES. The fixed-cell check holds it to the places of R26 and to the 1.2 synthesized
# netlist, and takes REVISION from the patched register file. Both checks must pass on the change
# as it stands before their negatives are made from it.
ECO_DEF ?= $(ECO_RESULTS)/6_final.def
ECO_NETLIST ?= $(ECO_RESULTS)/6_final.v
ECO_CHAINS ?= $(ECO_RESULTS)/scan_chains.txt
ECO_REGISTER_RTL ?= $(ECO_SOURCE)/rtl/ring_regs.v
ECO_CHECK_TEST := build/eco_check_test
ECO_FIXED_CELLS_CHECK = python3 scripts/check_fixed_cells.py $(1) $(2) $(LAYOUT_RESULTS)/fixed_cells.txt \
    --rtl $(ECO_REGISTER_RTL) --reference $(SYNTH_NETLIST) --used-spares $(USED_SPARES)
.PHONY: eco-fixed-cells-checks eco-scan-checks
eco-fixed-cells-checks: $(ECO_DEF) $(ECO_NETLIST) $(USED_SPARES) $(ECO_REGISTER_RTL) $(LAYOUT_RESULTS)/fixed_cells.txt
	@test -n "$(USED_SPARES)" || { echo "eco-fixed-cells-checks: USED_SPARES names no list of used spares"; exit 1; }
	@rm -rf $(ECO_CHECK_TEST)/fixed_cells && mkdir -p $(ECO_CHECK_TEST)/fixed_cells
	@$(call ECO_FIXED_CELLS_CHECK,$(ECO_DEF),$(ECO_NETLIST)) > $(ECO_CHECK_TEST)/fixed_cells/change.rpt 2>&1; \
	    status=$$?; tail -n 4 $(ECO_CHECK_TEST)/fixed_cells/change.rpt; exit $$status
	@python3 scripts/fixed_cells_negatives.py $(ECO_DEF) $(ECO_NETLIST) --used-spares $(USED_SPARES) \
	    --out $(ECO_CHECK_TEST)/fixed_cells
	$(call fixed_cells_cases,ECO_FIXED_CELLS_CHECK,$(ECO_DEF),$(ECO_NETLIST),$(ECO_CHECK_TEST)/fixed_cells)
	@$(call expect_failure,$(call ECO_FIXED_CELLS_CHECK,$(ECO_DEF),$(ECO_CHECK_TEST)/fixed_cells/on_tie.v),\
	    $(ECO_CHECK_TEST)/fixed_cells/on_tie.log,^FAIL used spare spare_[0-9]+_[a-z0-9_]+ is still on its group.s tie,used spare with every input back on its tie)
	@$(call expect_failure,$(call ECO_FIXED_CELLS_CHECK,$(ECO_DEF),$(ECO_CHECK_TEST)/fixed_cells/bit0_low.v),\
	    $(ECO_CHECK_TEST)/fixed_cells/bit0_low.log,^FAIL u_regs.u_revision_0.u_low is the open tie of bit 0 but drives,revision bit 0 left on u_low)

eco-scan-checks: $(ECO_NETLIST) $(ECO_CHAINS) $(USED_SPARES)
	@test -n "$(USED_SPARES)" || { echo "eco-scan-checks: USED_SPARES names no list of used spares"; exit 1; }
	@rm -rf $(ECO_CHECK_TEST)/scan && mkdir -p $(ECO_CHECK_TEST)/scan
	@python3 scripts/check_scan.py $(ECO_NETLIST) $(ECO_CHAINS) --max-enable-fanout 64 --used-spares $(USED_SPARES) \
	    > $(ECO_CHECK_TEST)/scan/change.rpt 2>&1; status=$$?; tail -n 2 $(ECO_CHECK_TEST)/scan/change.rpt; exit $$status
	@python3 scripts/scan_negatives.py $(ECO_NETLIST) $(ECO_CHAINS) --used-spares $(USED_SPARES) --out $(ECO_CHECK_TEST)/scan
	$(call scan_check_cases,$(ECO_CHECK_TEST)/scan,--used-spares $(USED_SPARES))
	@$(call expect_failure,python3 scripts/check_scan.py $(ECO_CHECK_TEST)/scan/used_off_chain.v \
	    $(ECO_CHECK_TEST)/scan/used_off_chain.txt --used-spares $(USED_SPARES),\
	    $(ECO_CHECK_TEST)/scan/used_off_chain.log,^FAIL used spare flop spare_[0-9]+_flop is in no chain,used spare flop left off the chains)

# THE ECO'S OWN CHECKS
# The 1.2 scripts on the 1.3 layout: SLVT share, floorplan check, clock tree report, the fixed-cell
# and chain checks with their bad copies, the untouched-wire check of the change with its bad
# copies, the scan shift test through every chain, equivalence and the function checks of the
# patched sources.
eco-own-checks: eco-layout eco-check eco-vectors eco-vectors-negative eco-bench test-switch
	@$(MAKE) --no-print-directory layout-checks $(ECO_OVERRIDES)
	@$(MAKE) --no-print-directory eco-fixed-cells-checks eco-scan-checks eco-wire-checks USED_SPARES=$(abspath $(ECO_USED_SPARES))
	@mkdir -p $(ECO_FLOW)/scan_test
	python3 tests/scan/run_shift_test.py $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/scan_chains.txt \
	    --build $(ECO_FLOW)/scan_test > $(ECO_FLOW)/scan_test.rpt 2>&1 || (tail -n 20 $(ECO_FLOW)/scan_test.rpt; false)
	@tail -n 2 $(ECO_FLOW)/scan_test.rpt
	@$(MAKE) --no-print-directory eco-equivalence

# Only the nets that the change touched may differ from R26: every other net keeps its
# connections and wires byte for byte, and the power nets are unchanged. The touched nets are the
# old and new nets of the report's rewired pins, as many as its touched-net figure. Seen failing
# on a copy with one untouched net's route moved and on one with a power stripe moved.
ECO_WIRE_CHECK = python3 scripts/check_untouched_wires.py $(LAYOUT_RESULTS)/6_final.def $(1) $(ECO_FLOW)/reports/eco.rpt
.PHONY: eco-wire-checks
eco-wire-checks: $(ECO_DEF) $(LAYOUT_RESULTS)/6_final.def $(ECO_FLOW)/reports/eco.rpt
	@rm -rf $(ECO_CHECK_TEST)/wires && mkdir -p $(ECO_CHECK_TEST)/wires
	@$(call ECO_WIRE_CHECK,$(ECO_DEF)) > $(ECO_CHECK_TEST)/wires/change.rpt 2>&1; \
	    status=$$?; grep -v '^check_untouched_wires: nets that differ' $(ECO_CHECK_TEST)/wires/change.rpt; exit $$status
	@python3 scripts/untouched_wires_negatives.py $(ECO_DEF) $(ECO_FLOW)/reports/eco.rpt --out $(ECO_CHECK_TEST)/wires
	@$(call expect_failure,$(call ECO_WIRE_CHECK,$(ECO_CHECK_TEST)/wires/moved_wire.def),\
	    $(ECO_CHECK_TEST)/wires/moved_wire.log,^FAIL untouched net .* changed its connections or wires,route of an untouched net moved)
	@$(call expect_failure,$(call ECO_WIRE_CHECK,$(ECO_CHECK_TEST)/wires/power.def),\
	    $(ECO_CHECK_TEST)/wires/power.log,^FAIL power nets changed: VDD,power stripe moved)

# R27 as released: its final DEF and netlist must equal the digests in runs/release_1_3.sha256,
# taken from S25's build (make signoff from a clean checkout with the layout inputs of the release
# commit), so that a later change can start from the released layout as 1.3 started from R26. The
# negative puts R26's final DEF where R27's belongs, beside R27's netlist: the DEF must fail and
# the netlist pass.
RELEASE_1_3_TEST := $(ECO_CHECK_TEST)/release_1_3
RELEASE_1_3_COPY := $(RELEASE_1_3_TEST)/$(ECO_RESULTS)
.PHONY: check-release-1-3 test-release-1-3-check
check-release-1-3: $(ECO_DEF) $(ECO_NETLIST) runs/release_1_3.sha256
	sha256sum --check runs/release_1_3.sha256
test-release-1-3-check: check-release-1-3
	@rm -rf $(RELEASE_1_3_TEST) && mkdir -p $(RELEASE_1_3_COPY)
	@cp $(LAYOUT_RESULTS)/6_final.def $(RELEASE_1_3_COPY)/6_final.def
	@cp $(ECO_NETLIST) $(RELEASE_1_3_COPY)/6_final.v
	@$(call digest_copy_caught,runs/release_1_3.sha256,$(RELEASE_1_3_TEST),$(ECO_RESULTS),R26's final DEF in place of R27's)

.PHONY: eco-equivalence-run test-eco-equivalence
eco-equivalence-run:
	@$(call equivalence,$(SYNTH_RTL),$(abspath $(ECO_RESULTS))/6_final.odb,$(ECO_FLOW)/equivalence,$(SYNTH_NETLIST))
test-eco-equivalence:
	@$(call expect_failure,$(call equivalence,$(SYNTH_RTL),$(abspath $(ECO_RESULTS))/6_final.odb,\
	    $(ECO_FLOW)/equivalence_bit0_low,$(SYNTH_NETLIST),python3 scripts/bit0_low.py),\
	    $(ECO_FLOW)/equivalence_bit0_low.log,^proof exit [12] in .*/layout$$,REVISION bit 0 back on its low tie)
	@grep -q -E 'points that differ.*u_regs\.ring_read_data\[0\]' $(ECO_FLOW)/equivalence_bit0_low.log \
	    && echo "caught: the difference found at u_regs.ring_read_data[0], which bit 0 loads" \
	    || { echo "NOT CAUGHT: the proof of the bad copy names no difference at u_regs.ring_read_data[0]"; exit 1; }

# The README's picture of the 1.3 layout; it is committed.
eco-layout-picture: eco-layout
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(abspath $(ECO_RESULTS))/6_final.def LAYOUT_RESOLUTION=0.4 \
	    LAYOUT_IMAGE=$(abspath doc/layout_count_hold.png) PLATFORM_HOME=$(PLATFORM_HOME) \
	    $(PICTURE_TOOL) -exit -no_splash flow/picture.tcl > $(ECO_FLOW)/logs/layout_picture.log 2>&1
