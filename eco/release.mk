# Release selection. RELEASE=1.2 (the default) signs off the boundary-cell layout of eco/eco2.mk,
# RELEASE=1.1 the first ECO's layout of eco/eco.mk: make signoff, the own checks, the simulations of
# the final netlist and the hand-off all take the chosen release's views. RELEASE=1.0.1 signs off the
# released layout of make final as before.
#
# Included ahead of the simulation, sign-off and hand-off rules, since their prerequisites name these
# files when make reads them; override keeps the plain settings of those files from replacing them.

RELEASE ?= 1.2

ECO = eco1
ECO_DIR = $(BUILD)/$(ECO)
ECO_FINAL = $(ECO_DIR)/final
ECO_RESULTS = $(WORK_HOME)/results/asap7/mikkeli_me/$(ECO)
ECO_NETLIST = $(ECO_DIR)/synth/mikkeli_me.v

ifeq ($(RELEASE),1.2)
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
$(error RELEASE is 1.2, 1.1 or 1.0.1, not $(RELEASE))
endif
