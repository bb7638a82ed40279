# TOOLS
# The layout flow is OpenROAD-flow-scripts with laypnr in place of openroad. gatesyn writes the
# netlist, and eqcheck proves it against the RTL. Pictures stay with openroad.
LAYOUT_TOOL := $(shell command -v laypnr)
SYNTH_TOOL := $(shell command -v gatesyn)
EQUIV_TOOL := $(shell command -v eqcheck)
PICTURE_TOOL := $(shell command -v openroad)
THREADS := 8

# SYNTHESIS
SLOW_LIBS = $(foreach vt,R L SL,$(foreach group,AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
    OA_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz,\
    $(PLATFORM_HOME)/lib/NLDM/asap7sc7p5t_$(group))) \
    $(PLATFORM_HOME)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_HOME)/lib/NLDM/fakeram7_128x64.lib
FAST_LIBS = $(foreach vt,R L SL,$(foreach group,AO_$(vt)VT_FF_nldm_211120.lib.gz INVBUF_$(vt)VT_FF_nldm_220122.lib.gz \
    OA_$(vt)VT_FF_nldm_211120.lib.gz SEQ_$(vt)VT_FF_nldm_220123.lib SIMPLE_$(vt)VT_FF_nldm_211120.lib.gz,\
    $(PLATFORM_HOME)/lib/NLDM/asap7sc7p5t_$(group))) \
    $(PLATFORM_HOME)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_HOME)/lib/NLDM/fakeram7_128x64.lib
# $(call corner_libs,slow or fast)
corner_libs = $(if $(filter fast,$(1)),$(FAST_LIBS),$(SLOW_LIBS))
SYNTH_LEFS = $(PLATFORM_HOME)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(PLATFORM_HOME)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(PLATFORM_HOME)/lef/fakeram_256x64.lef $(PLATFORM_HOME)/lef/fakeram7_128x64.lef

# $(call synthesize,RTL files,constraints,output folder)
synthesize = SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" \
    SYNTH_RTL="$(abspath $(1))" SYNTH_SDC=$(abspath $(2)) \
    $(SYNTH_TOOL) tools/synth.tcl $(abspath $(3)) > $(3)/synth.log 2>&1

# LAYOUT
# The stock flow with laypnr. The synthesis results are marked old (-o), so that it never starts
# its own synthesis; the project's make rules decide when a stage runs. The platform resets
# DONT_USE_CELLS, so it goes on the command line; DFFHQx4 and DFFLQx4 have no scan twin.
layout_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(LAYOUT_WORK)) \
    RESULTS_DIR=$(abspath $(LAYOUT_RESULTS)) LOG_DIR=$(abspath $(LAYOUT_WORK))/logs \
    REPORTS_DIR=$(abspath $(LAYOUT_WORK))/reports OBJECTS_DIR=$(abspath $(LAYOUT_WORK))/objects \
    OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(THREADS) \
    DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*" \
    SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
    -o $(abspath $(LAYOUT_RESULTS))/1_2_yosys.v -o $(abspath $(LAYOUT_RESULTS))/1_2_yosys.sdc

# laypnr's databases are its own: every stage is also written as DEF for openroad and sign-off.
# $(call export_def,stage)
export_def = DEF_SOURCE=$(abspath $(LAYOUT_RESULTS))/$(1).odb DEF_RESULT=$(abspath $(LAYOUT_RESULTS))/$(1).def \
    $(LAYOUT_TOOL) -exit -no_splash tools/export_def.tcl > $(LAYOUT_WORK)/logs/$(1)_def.log 2>&1

# A layout script of the project on a saved database; the environment names its inputs.
# $(call run_layout_script,script,log)
run_layout_script = $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1

# $(call picture,stage)
picture = QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(abspath $(LAYOUT_RESULTS))/$(1).def \
    LAYOUT_IMAGE=$(abspath $(LAYOUT_WORK))/$(1).png PLATFORM_HOME=$(PLATFORM_HOME) \
    $(PICTURE_TOOL) -exit -no_splash flow/picture.tcl > $(LAYOUT_WORK)/logs/$(1)_picture.log 2>&1

# EQUIVALENCE
# make eqcheck is the project's equivalence target under the tool's name.
EQUIVALENCE_INPUTS = tools/eqcheck/job.yaml tools/eqcheck/run.sh tools/eqcheck/write_netlist.tcl
.PHONY: eqcheck
eqcheck: equivalence
# $(call equivalence,RTL files,layout database,folder[,synthesized netlist[,edit of the layout's netlist]])
# With a synthesized netlist the proof runs in two steps, through that netlist (tools/eqcheck/run.sh).
equivalence = THREADS=$(THREADS) SLOW_LIBS="$(SLOW_LIBS)" STAGES=$(abspath $(SYNTH_WORK))/stages \
    $(if $(4),MIDDLE=$(abspath $(4))) $(if $(5),CANDIDATE_EDIT="$(5)") tools/eqcheck/run.sh $(3) $(2) $(1)

# REPORTS
# $(call timing_report,stage,mode,corner,tree built 0 or 1[,extract or a SPEF])
timing_report = REPORT_LIBS="$(call corner_libs,$(3))" REPORT_DB=$(abspath $(LAYOUT_RESULTS))/$(1).odb \
    REPORT_SDC=$(abspath $(REPORT_CONSTRAINTS)/$(2).sdc) REPORT_CORNER=$(3) REPORT_TREE=$(4) REPORT_PARASITICS=$(5) \
    PLATFORM_HOME=$(PLATFORM_HOME) \
    $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) flow/report_timing.tcl > $(LAYOUT_WORK)/reports/$(1)_$(2)_$(3).rpt 2>&1
# $(call congestion_report,stage)
congestion_report = REPORT_LIBS="$(SLOW_LIBS)" REPORT_DB=$(abspath $(LAYOUT_RESULTS))/$(1).odb \
    REPORT_CONGESTION=$(abspath $(LAYOUT_WORK))/reports/$(1)_congestion.rpt \
    $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) flow/congestion.tcl > $(LAYOUT_WORK)/reports/$(1)_route_estimate.log 2>&1
# $(call clock_tree_report,stage,mode,corner[,SPEF])
clock_tree_report = REPORT_LIBS="$(call corner_libs,$(3))" REPORT_DB=$(abspath $(LAYOUT_RESULTS))/$(1).odb \
    REPORT_SDC=$(abspath constraints/$(2).sdc) REPORT_CORNER=$(3) REPORT_SPEF=$(4) PLATFORM_HOME=$(PLATFORM_HOME) \
    $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) scripts/clock_tree_report.tcl

# HAND-OFF
# The parasitics come from openroad on the final DEF, as sign-off extracts them. laypnr reads the
# constraints of each mode at both corners, and writes a timing view in one session for each mode
# and corner; the abstract comes with full mode's slow session.
HANDOFF_EXTRACTOR := $(PICTURE_TOOL)
HANDOFF_THREADS := 4
# $(call handoff_parasitics,SPEF)
handoff_parasitics = PARASITICS_LEFS="$(SYNTH_LEFS)" PARASITICS_DEF=$(abspath $(LAYOUT_RESULTS))/6_final.def \
    PARASITICS_SPEF=$(abspath $(1)) PLATFORM_HOME=$(PLATFORM_HOME) \
    $(HANDOFF_EXTRACTOR) -exit -no_splash -threads 1 scripts/handoff_parasitics.tcl > $(HANDOFF)/logs/parasitics.log 2>&1
# $(call handoff_summary,SDC,SPEF,output prefix)
handoff_summary = SUMMARY_SLOW_LIBS="$(SLOW_LIBS)" SUMMARY_FAST_LIBS="$(FAST_LIBS)" \
    SUMMARY_DB=$(abspath $(LAYOUT_RESULTS))/6_final.odb SUMMARY_SDC=$(abspath $(1)) SUMMARY_SPEF=$(abspath $(2)) \
    SUMMARY_OUT=$(abspath $(3)) $(LAYOUT_TOOL) -exit -no_splash -threads $(HANDOFF_THREADS) scripts/sdc_summary.tcl > $(3).log 2>&1
# $(call handoff_views,mode,corner,SDC,SPEF)
handoff_views = VIEW_LIBS="$(call corner_libs,$(2))" VIEW_DB=$(abspath $(LAYOUT_RESULTS))/6_final.odb \
    VIEW_SDC=$(abspath $(3)) VIEW_SPEF=$(abspath $(4)) VIEW_LIB=$(abspath $(HANDOFF))/gridasm_$(1)_$(2).lib \
    $(if $(filter full-slow,$(1)-$(2)),VIEW_ABSTRACT=$(abspath $(HANDOFF))/work/gridasm) \
    $(LAYOUT_TOOL) -exit -no_splash -threads $(HANDOFF_THREADS) flow/handoff.tcl > $(HANDOFF)/logs/views_$(1)_$(2).log 2>&1
