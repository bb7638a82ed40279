LAYOUT_HOME := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_HOME := $(patsubst %/,%,$(dir $(LAYOUT_HOME)))

# DESIGN
export DESIGN_NAME = gridasm
export DESIGN_NICKNAME = gridasm
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_HOME)/rtl/*.v))
export SDC_FILE = $(PROJECT_HOME)/constraints/layout.sdc
export LAYOUT_SDC = $(SDC_FILE)

# LIBRARIES
# Regular threshold first: it gives the taps, ties and fill, and the platform's cell LEF.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
MEMORIES = fakeram_256x64 fakeram7_128x64
export ADDITIONAL_LEFS += $(foreach name,$(MEMORIES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS += $(foreach name,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# The box is 1.6 wide to 1 tall and the IFFT engine takes its north-east part above the lower
# third, so the die is the L that holds two thirds of the box. The core keeps 1.08 um (four rows,
# twenty sites) inside every edge of the die, the notch faces included. Sizes are
# multiples of 0.108 um in x and 0.81 um in y, so that the corner falls on the site and row grid.
# Synthesis gives 13,790 um2 of cells and macros. The scan swap at the floorplan widens each of the
# 10,426 flops by 0.0729 um2 (760 um2), so the layout starts from 14,550 um2, and at 54% that asks
# for 26,944 um2 of L core. The core L is (W - 2.16)(H - 2.16) - W H / 3 with W = 1.6 H, which
# gives H = 161.57 um. H = 162.0 um (200 times 0.81) and W = 259.2 um give 27,088 um2 (53.7%). The
# floorplan's own timing repair adds about 190 um2, so the floorplan check reads 54.4%.
export OUTLINE_SHAPE = polygon
export OUTLINE_WIDTH = 259.2
export OUTLINE_HEIGHT = 162.0
export NOTCH_X = 129.6
export NOTCH_Y = 54.0
export DIE_AREA = 0 0 259.2 0 259.2 54.0 129.6 54.0 129.6 162.0 0 162.0
export CORE_AREA = 1.08 1.08 258.12 1.08 258.12 52.92 128.52 52.92 128.52 160.92 1.08 160.92
# The database fills the notch of an L die with an obstruction on every layer, and since the
# technology sets USEMINSPACING OBS OFF the router spaces it as wide metal: 0.072 um on M4 and M5.
# The feed pins stop that far short of the notch faces. On a face, each pin shorts the obstruction
# and breaks its end-of-line rule.
export FEED_PIN_GAP = 0.072
export PRE_FLOORPLAN_TCL = $(LAYOUT_HOME)/clock_unit.tcl
export POST_FLOORPLAN_TCL = $(LAYOUT_HOME)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(LAYOUT_HOME)/macros.tcl
export TAPCELL_TCL = $(LAYOUT_HOME)/taps.tcl
export PDN_TCL = $(LAYOUT_HOME)/pdn.tcl
export FASTROUTE_TCL = $(LAYOUT_HOME)/routing.tcl

# SPARE CELLS
# Spare groups stand on a square pitch over the L's core, and four more at a quarter pitch around
# each of the merge, the feed registers, the scheduler and the ring registers. The floorplan is
# made before any cell has a place, so these units are found at the medians of their cells in the
# previous release's placement (x y in um). The first cell of a group is its tie.
export SPARE_PITCH = 30.0
export SPARE_UNITS = u_merge 86.0 68.6 u_feed 135.3 49.1 u_sched 20.5 52.1 u_regs 12.0 84.8
export SPARE_GROUP = TIELOx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R BUFx4_ASAP7_75t_R SDFHx1_ASAP7_75t_R

# PLACEMENT
# The clock unit goes to its pins and the chains are stitched by location once the cells have
# their first places.
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_HOME)/global_place.tcl
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# CLOCK TREE AND REPAIR
export PRE_CTS_TCL = $(LAYOUT_HOME)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LAYOUT_HOME)/post_cts.tcl
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# ROUTING
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# FINISH
export PRE_FINAL_REPORT_TCL = $(LAYOUT_HOME)/final.tcl
export WRITE_ODB_AND_SDC_EACH_STAGE = 1
