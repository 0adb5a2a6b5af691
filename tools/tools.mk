# Tool invocations for the implementation flow

THREADS ?= 8

# Synthesis: gatesyn with the script in this folder. Scan flops are barred so that every register maps
# to DFFHQN, whose SDFH twin the layout swaps in.
SYNTH_EFFORT ?= medium
SIGNOFF_SDC_DIR ?= /opt/signoff
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF*_ASAP7*
SYNTH_TOOL_VERSION = $(shell gatesyn --version)

# $(call run_synth,OUT_DIR,FILE_LIST)
define run_synth
	@echo "synthesis: $(1)/synth.log"
	@rm -rf $(1)/stages
	@STAGE_DIR=$(1) THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	RTL_FILELIST=$(2) SDC_FILE=$(SDC_FILE) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	SYNTH_LIBS="$(SYNTH_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	gatesyn tools/synth.tcl > $(1)/synth.log 2>&1 || (tail -20 $(1)/synth.log; exit 1)
endef

# Layout: OpenROAD-flow-scripts on laypnr. The netlist and SDC are put in place by the caller, and -o
# keeps the flow from synthesizing them again. Stages are called by their do- targets, since the
# content stamps of the Makefile decide what reruns.
LAYOUT_TOOL = /usr/local/bin/laypnr
LAYOUT_TOOL_VERSION = $(shell $(LAYOUT_TOOL) -version)
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG*
ORFS_RESULTS = $(WORK_HOME)/results/asap7/mikkeli_me/base
ORFS_LOGS = $(WORK_HOME)/logs/asap7/mikkeli_me/base
ORFS_REPORTS = $(WORK_HOME)/reports/asap7/mikkeli_me/base

# $(call run_orfs,TARGETS,EXTRA_VARIABLES)
define run_orfs
	@echo "layout: $(1), logs in $(ORFS_LOGS)"
	@mkdir -p $(ORFS_LOGS)
	@$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(LAYOUT_CONFIG) \
	  WORK_HOME=$(WORK_HOME) OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(THREADS) \
	  SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
	  PLATFORM_TCL=$(CURDIR)/tools/layout_hooks.tcl $(2) \
	  -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc $(1) \
	  > $(ORFS_LOGS)/make_$(firstword $(1)).log 2>&1 \
	  || (tail -40 $(ORFS_LOGS)/make_$(firstword $(1)).log; exit 1)
endef

# The flow's stages on another variant of the layout (FLOW_VARIANT), whose inputs the caller put in place
# $(call run_orfs_variant,VARIANT,TARGETS,LOG_DIR)
define run_orfs_variant
	@echo "layout: $(2), variant $(1), logs in $(3)"
	@mkdir -p $(3)
	@$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(LAYOUT_CONFIG) \
	  WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(1) OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(THREADS) \
	  SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
	  PLATFORM_TCL=$(CURDIR)/tools/layout_hooks.tcl CORNERS="slow fast" $(2) \
	  > $(3)/make_$(firstword $(2)).log 2>&1 \
	  || (tail -40 $(3)/make_$(firstword $(2)).log; exit 1)
endef

# Layout tool on a script of flow/, with the settings of $(3) in its environment
# $(call run_layout,SCRIPT,LOG,SETTINGS)
define run_layout
	@echo "layout: $(2)"
	@$(3) $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 || (tail -30 $(2); exit 1)
endef

# Open tools
OPENROAD = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit

# $(call run_openroad,SCRIPT,LOG,SETTINGS)
define run_openroad
	@echo "openroad: $(2)"
	@$(3) $(OPENROAD) $(1) > $(2) 2>&1 || (tail -30 $(2); exit 1)
endef

include tools/eqcheck.mk

# The four tools must be on the path before anything runs
.PHONY: tool-check
tool-check:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
