# Release selection. RELEASE=2.0 (the default) signs off the layout that make final builds from the
# tree's own source, against release 1.2's outline and pins, which make release-1.2 rebuilds from its
# commit. RELEASE=1.2 and RELEASE=1.1 take the ECO layouts of eco/eco2.mk and eco/eco.mk, which patch a
# copy of the source: they serve a tree whose source is release 1.0.1's, so build those releases from
# their commits (eco/releases.mk). make signoff, the own checks, the simulations of the final netlist
# and the hand-off all take the chosen release's views.
#
# Included ahead of the simulation, sign-off and hand-off rules, since their prerequisites name these
# files when make reads them; override keeps the plain settings of those files from replacing them.

RELEASE ?= 2.0

ECO = eco1
ECO_DIR = $(BUILD)/$(ECO)
ECO_FINAL = $(ECO_DIR)/final
ECO_RESULTS = $(WORK_HOME)/results/asap7/mikkeli_me/$(ECO)
ECO_NETLIST = $(ECO_DIR)/synth/mikkeli_me.v

ifeq ($(RELEASE),2.0)
SIGNOFF_CONFIG_NAME = mikkeli_me_rev2
SIGNOFF_LAYOUT = final release-1.2
RESET_ARGS += +peak_min
else ifeq ($(RELEASE),1.2)
SIGNOFF_CONFIG_NAME = mikkeli_me_eco2
SIGNOFF_LAYOUT = eco-final eco2-final eco2-timing
FINAL_DEF = $(BUILD)/eco2/final/mikkeli_me.def
FINAL_SPEF = $(WORK_HOME)/results/asap7/mikkeli_me/eco2/6_final.spef
CELL_COUNT_NETLIST = $(ECO_NETLIST)
override SIM_NETLIST_final = $(BUILD)/eco2/final/mikkeli_me.v
override SCAN_CHAIN_FILE_final = $(BUILD)/eco2/final/scan_chains.rpt
override HANDOFF_GDS = $(abspath $(BUILD)/eco2/final/mikkeli_me.gds)
override HANDOFF_NETLIST_FINAL = $(abspath $(BUILD)/eco2/final/mikkeli_me.v)
HANDOFF_LAYOUT_DEF = $(abspath $(BUILD)/eco2/final/mikkeli_me.def)
HANDOFF_LAYOUT_NETLIST = $(abspath $(BUILD)/eco2/final/mikkeli_me.v)
RESET_ARGS += $(if $(filter final,$(SIM_DESIGN)),+peak_min)
else ifeq ($(RELEASE),1.1)
SIGNOFF_CONFIG_NAME = mikkeli_me_eco1
SIGNOFF_LAYOUT = eco-final eco-timing
FINAL_DEF = $(ECO_FINAL)/mikkeli_me.def
FINAL_SPEF = $(ECO_RESULTS)/6_final.spef
CELL_COUNT_NETLIST = $(ECO_NETLIST)
override SIM_NETLIST_final = $(ECO_FINAL)/mikkeli_me.v
override SCAN_CHAIN_FILE_final = $(ECO_FINAL)/scan_chains.rpt
override HANDOFF_GDS = $(abspath $(ECO_FINAL)/mikkeli_me.gds)
override HANDOFF_NETLIST_FINAL = $(abspath $(ECO_FINAL)/mikkeli_me.v)
HANDOFF_LAYOUT_DEF = $(abspath $(ECO_FINAL)/mikkeli_me.def)
HANDOFF_LAYOUT_NETLIST = $(abspath $(ECO_FINAL)/mikkeli_me.v)
RESET_ARGS += $(if $(filter final,$(SIM_DESIGN)),+peak_min)
else ifeq ($(RELEASE),1.0.1)
SIGNOFF_CONFIG_NAME = mikkeli_me
SIGNOFF_LAYOUT = final
else
$(error RELEASE is 2.0, 1.2, 1.1 or 1.0.1, not $(RELEASE))
endif
