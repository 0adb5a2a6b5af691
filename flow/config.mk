# mikkeli_me layout settings for OpenROAD-flow-scripts

FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = mikkeli_me
export PLATFORM = asap7

# Design
# Synthesis runs outside the flow, so the flow starts from our netlist and the functional constraints.
# After clock tree synthesis the layout's own SDC is read, under a name the flow leaves alone. It leaves
# scan_en and test_mode free, so that hold repair covers the paths of every mode.
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/mikkeli_me.v
export SDC_FILE = $(PROJECT_DIR)/constraints/mikkeli_me_func.sdc
export MIKKELI_SDC = $(FLOW_DIR)/mikkeli_me_flow.sdc

# Libraries: LVT and RVT at the slow corner, LVT first for ties, taps and fill
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
MACROS = fakeram_256x128 fakeram7_64x256 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Both corners for the stages that repair hold. The SRAM views are typical only, so each corner reads them.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# 1.4:1 with the long edge south: 761 rows of 0.27 um and 5343 sites of 0.054 um, with a margin of
# four rows all round, so the die is 290.68 x 207.63 um. The first routed run at LANES=4 held 31,443 um2
# of cells, taps and macros, and this core of 59,283 um2 puts that at 53%. With a margin of four rows
# the die keeps 1.4:1 when the sites are seven times the rows plus 16.
CORE_ROWS = 761
CORE_SITES = 5343
CORE_MARGIN_UM = 1.08
core_width := $(shell awk 'BEGIN { printf "%.3f", $(CORE_SITES) * 0.054 }')
core_height := $(shell awk 'BEGIN { printf "%.3f", $(CORE_ROWS) * 0.27 }')
export DIE_AREA = 0 0 $(shell awk 'BEGIN { printf "%.3f %.3f", $(core_width) + 2 * $(CORE_MARGIN_UM), $(core_height) + 2 * $(CORE_MARGIN_UM) }')
export CORE_AREA = $(CORE_MARGIN_UM) $(CORE_MARGIN_UM) $(shell awk 'BEGIN { printf "%.3f %.3f", $(core_width) + $(CORE_MARGIN_UM), $(core_height) + $(CORE_MARGIN_UM) }')

# Signals on M2 to M7, clock trunks on M4 to M7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/power.tcl

# Placement
export PLACE_DENSITY = 0.62
# The boundary cells are the port buffers, so the flow adds none of its own
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/boundary_cells.tcl
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_views.tcl

# Clock tree
# The SRAM clock pins leave the tree while it is built and join the register tree after it, each on a
# buffer of its own a few levels up. The port budgets follow the tree, so the SDC is read again before
# timing repair.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_sram_clocks.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# The tree builder trades skew for slack unless bounded. The sign-off keeps port registers within
# 5% of the period (47 ps) of their mean arrival. Left to itself it builds the tree of RVT buffers,
# which are about a fifth slower than LVT at the slow corner and set 420 ps of insertion delay.
CTS_BUFFERS = BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24
export CTS_ARGS = -max_skew 25 -buf_list {$(foreach cell,$(CTS_BUFFERS),$(cell)_ASAP7_75t_L)}

# Hold is repaired to 10 ps and no further. Repair stops at the margin, and the extracted wires at
# sign-off took up to 6 ps from the estimates of global route (a scan input port's path).
export HOLD_SLACK_MARGIN = 10

# Routing and final views
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/rc.tcl
