# Abstract and timing models of the routed block for the chip, and the check of the models against
# flat timing

# The final DEF and netlist are named by their absolute paths, which have no rule, so that no
# target here can start the layout
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_LAYOUT_DEF ?= $(abspath $(BUILD)/final/mikkeli_me.def)
HANDOFF_LAYOUT_NETLIST ?= $(abspath $(BUILD)/final/mikkeli_me.v)

# Extracted parasitics of each corner: the hand-off's own SPEF where flow/handoff.mk names it, else
# the sign-off's
HANDOFF_SPEF_SS ?= $(BUILD)/signoff-full/parasitics/SS.spef
HANDOFF_SPEF_FF ?= $(BUILD)/signoff-full/parasitics/FF.spef

# Cell libraries of each corner. The SRAM views are typical only, so both corners read them.
MODEL_LIBS_SS = $(SYNTH_LIBS) $(MACRO_LIBS)
MODEL_LIBS_FF = $(subst _SS_nldm_,_FF_nldm_,$(SYNTH_LIBS)) $(MACRO_LIBS)

MODEL_MODES = func shift
MODEL_CORNERS = ss ff
MODEL_CASES = $(foreach mode,$(MODEL_MODES),$(foreach corner,$(MODEL_CORNERS),$(mode)_$(corner)))
HANDOFF_ABSTRACT = $(HANDOFF_DIR)/mikkeli_me.lef
HANDOFF_MODELS = $(foreach case,$(MODEL_CASES),$(HANDOFF_DIR)/mikkeli_me_$(case).lib $(HANDOFF_DIR)/mikkeli_me_$(case)_early.lib)
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
MODEL_WORK_DIR = $(HANDOFF_DIR)/model_work
MODEL_CHECK_DIR = $(HANDOFF_DIR)/checks/timing_model
MODEL_CONSTRAINTS = flow/model_constraints.tcl constraints/clocks.tcl constraints/cases.tcl constraints/derates.tcl \
  constraints/ports.tcl

# Port load of the constraints, where the models are calibrated, and a second output load, where the
# slope of each clock-to-output table is checked, in fF
MODEL_REFERENCE_LOAD := $(shell sed -n 's/^set port_load \([0-9.]*\)$$/\1/p' constraints/ports.tcl)
MODEL_CHECK_LOAD = 12

.PHONY: handoff-abstract handoff-timing-models check-timing-model check-timing-model-selftest

# Abstract
$(HANDOFF_ABSTRACT): $(HANDOFF_LAYOUT_DEF) flow/abstract.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	$(call run_openroad,flow/abstract.tcl,$(HANDOFF_LOGS)/abstract.log,$(VIEWS) DEF_FILE=$< OUTPUT=$@)
	@tail -1 $(HANDOFF_LOGS)/abstract.log

handoff-abstract: $(HANDOFF_ABSTRACT)

# Parasitics of each corner with an output load on every output port, for the flat timing. Once a SPEF
# was read, the timer kept the first set_load on a port and ignored later ones, so the load goes into
# the SPEF.
# $(call loaded_spef,CORNER_NAME,LOAD)
loaded_spef = $(MODEL_WORK_DIR)/parasitics_$(1)_$(2)fF.spef

# $(call spef_rules,CORNER_NAME,LOAD)
define spef_rules
$(call loaded_spef,$(1),$(2)): $(HANDOFF_SPEF_$(1)) scripts/spef_port_load.py
	@mkdir -p $$(@D)
	$(PYTHON) scripts/spef_port_load.py $$< $$@ --load $(2)
endef
$(foreach corner,SS FF,$(foreach load,$(MODEL_REFERENCE_LOAD) $(MODEL_CHECK_LOAD), \
  $(eval $(call spef_rules,$(corner),$(load)))))

# Timing models and the flat arcs they are checked against, for each mode and corner. Each mode and
# corner has a late model for setup and an early one for hold, which the chip reads as
# read_liberty -max LATE -min EARLY. The flat arrivals of the calibration, the model of
# write_timing_model and each load of the flat arcs have sessions of their own.
# $(call model_rules,MODE,CORNER,CORNER_NAME)
define model_rules
$(MODEL_WORK_DIR)/arrivals_$(1)_$(2).txt: $(HANDOFF_LAYOUT_DEF) $(call loaded_spef,$(3),$(MODEL_REFERENCE_LOAD)) \
    constraints/mikkeli_me_$(1).sdc $(MODEL_CONSTRAINTS) flow/timing_model.tcl
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	$$(call run_openroad,flow/timing_model.tcl,$(HANDOFF_LOGS)/arrivals_$(1)_$(2).log,$$(VIEWS) \
	  LIB_FILES="$$(MODEL_LIBS_$(3))" DEF_FILE=$(HANDOFF_LAYOUT_DEF) \
	  SPEF_FILE=$(call loaded_spef,$(3),$(MODEL_REFERENCE_LOAD)) SPEF_PORT_LOAD=$(MODEL_REFERENCE_LOAD) \
	  MODE_SDC=constraints/mikkeli_me_$(1).sdc CORNER=$(3) ARRIVALS=$$@)

$(MODEL_WORK_DIR)/mikkeli_me_$(1)_$(2).lib: $(HANDOFF_LAYOUT_DEF) $(HANDOFF_SPEF_$(3)) constraints/mikkeli_me_$(1).sdc \
    $(MODEL_CONSTRAINTS) flow/timing_model.tcl
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	$$(call run_openroad,flow/timing_model.tcl,$(HANDOFF_LOGS)/timing_model_$(1)_$(2).log,$$(VIEWS) \
	  LIB_FILES="$$(MODEL_LIBS_$(3))" DEF_FILE=$(HANDOFF_LAYOUT_DEF) SPEF_FILE=$(HANDOFF_SPEF_$(3)) \
	  MODE_SDC=constraints/mikkeli_me_$(1).sdc CORNER=$(3) OUTPUT=$$@)

$(HANDOFF_DIR)/mikkeli_me_$(1)_$(2).lib $(HANDOFF_DIR)/mikkeli_me_$(1)_$(2)_early.lib &: \
    $(MODEL_WORK_DIR)/mikkeli_me_$(1)_$(2).lib $(MODEL_WORK_DIR)/arrivals_$(1)_$(2).txt flow/calibrate_timing_model.py
	$(PYTHON) flow/calibrate_timing_model.py $(MODEL_WORK_DIR)/mikkeli_me_$(1)_$(2).lib \
	  $(MODEL_WORK_DIR)/arrivals_$(1)_$(2).txt $(HANDOFF_DIR)/mikkeli_me_$(1)_$(2).lib \
	  $(HANDOFF_DIR)/mikkeli_me_$(1)_$(2)_early.lib --description "mikkeli_me_$(1) at $(3) from the routed design"

$(MODEL_CHECK_DIR)/flat_$(1)_$(2).arcs $(MODEL_CHECK_DIR)/flat_$(1)_$(2)_derated.arcs &: $(HANDOFF_LAYOUT_DEF) \
    $(call loaded_spef,$(3),$(MODEL_REFERENCE_LOAD)) constraints/mikkeli_me_$(1).sdc $(MODEL_CONSTRAINTS) \
    scripts/check_timing_model.tcl
	@mkdir -p $$(@D)
	$$(call run_openroad,scripts/check_timing_model.tcl,$(MODEL_CHECK_DIR)/flat_$(1)_$(2).log,$$(VIEWS) \
	  LIB_FILES="$$(MODEL_LIBS_$(3))" DEF_FILE=$(HANDOFF_LAYOUT_DEF) \
	  SPEF_FILE=$(call loaded_spef,$(3),$(MODEL_REFERENCE_LOAD)) SPEF_PORT_LOAD=$(MODEL_REFERENCE_LOAD) \
	  MODE_SDC=constraints/mikkeli_me_$(1).sdc DESIGN=flat ARCS=$(MODEL_CHECK_DIR)/flat_$(1)_$(2).arcs \
	  DERATED_ARCS=$(MODEL_CHECK_DIR)/flat_$(1)_$(2)_derated.arcs)

$(MODEL_CHECK_DIR)/flat_$(1)_$(2)_loaded.arcs: $(HANDOFF_LAYOUT_DEF) $(call loaded_spef,$(3),$(MODEL_CHECK_LOAD)) \
    constraints/mikkeli_me_$(1).sdc $(MODEL_CONSTRAINTS) scripts/check_timing_model.tcl
	@mkdir -p $$(@D)
	$$(call run_openroad,scripts/check_timing_model.tcl,$(MODEL_CHECK_DIR)/flat_$(1)_$(2)_loaded.log,$$(VIEWS) \
	  LIB_FILES="$$(MODEL_LIBS_$(3))" DEF_FILE=$(HANDOFF_LAYOUT_DEF) \
	  SPEF_FILE=$(call loaded_spef,$(3),$(MODEL_CHECK_LOAD)) SPEF_PORT_LOAD=$(MODEL_CHECK_LOAD) \
	  MODE_SDC=constraints/mikkeli_me_$(1).sdc DESIGN=flat LOADED_ARCS=$$@)

$(MODEL_CHECK_DIR)/model_$(1)_$(2).arcs $(MODEL_CHECK_DIR)/model_$(1)_$(2)_loaded.arcs &: \
    $(HANDOFF_DIR)/mikkeli_me_$(1)_$(2).lib $(HANDOFF_DIR)/mikkeli_me_$(1)_$(2)_early.lib \
    $(MODEL_CHECK_DIR)/wrapper.v $(MODEL_CONSTRAINTS) scripts/check_timing_model.tcl
	$$(call run_sta,$(MODEL_CHECK_DIR)/model_$(1)_$(2),$(HANDOFF_DIR)/mikkeli_me_$(1)_$(2).lib \
	  $(HANDOFF_DIR)/mikkeli_me_$(1)_$(2)_early.lib $(1))
endef
$(foreach mode,$(MODEL_MODES),$(foreach corner,$(MODEL_CORNERS), \
  $(eval $(call model_rules,$(mode),$(corner),$(shell echo $(corner) | tr a-z A-Z)))))

handoff-timing-models: $(HANDOFF_MODELS)

# Ports of the model timed in a wrapper that holds one instance of it, the late model for max and the
# early one for min analysis. Writes PREFIX.arcs, PREFIX_loaded.arcs and PREFIX.log.
# $(call run_sta,PREFIX,LATE_LIB EARLY_LIB MODE)
define run_sta
	@echo "sta: $(1).log"
	@DESIGN=model LATE_LIB=$(word 1,$(2)) EARLY_LIB=$(word 2,$(2)) MODE_SDC=constraints/mikkeli_me_$(word 3,$(2)).sdc \
	  WRAPPER=$(MODEL_CHECK_DIR)/wrapper.v WRAPPER_TOP=mikkeli_me_model_top ARCS=$(1).arcs \
	  SECOND_LOAD=$(MODEL_CHECK_LOAD) LOADED_ARCS=$(1)_loaded.arcs \
	  sta -threads $(THREADS) -no_splash -exit scripts/check_timing_model.tcl > $(1).log 2>&1 || (tail -30 $(1).log; exit 1)
endef

$(MODEL_CHECK_DIR)/wrapper.v: $(HANDOFF_LAYOUT_NETLIST) scripts/check_timing_model.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/check_timing_model.py wrapper $< $@

# $(call compare_models,FLAT_PREFIX,MODEL_PREFIX,LABEL,REPORT)
compare_models = $(PYTHON) scripts/check_timing_model.py compare $(1).arcs $(2).arcs \
  --flat-loaded $(1)_loaded.arcs --model-loaded $(2)_loaded.arcs --label $(3) --report $(4)

# Every pair of models against flat timing at its corner. All four are compared before the target fails.
check-timing-model: $(foreach case,$(MODEL_CASES),$(MODEL_CHECK_DIR)/flat_$(case).arcs \
    $(MODEL_CHECK_DIR)/flat_$(case)_loaded.arcs $(MODEL_CHECK_DIR)/flat_$(case)_derated.arcs \
    $(MODEL_CHECK_DIR)/model_$(case).arcs $(MODEL_CHECK_DIR)/model_$(case)_loaded.arcs)
	@status=0; for case in $(MODEL_CASES); do \
	  $(call compare_models,$(MODEL_CHECK_DIR)/flat_$${case},$(MODEL_CHECK_DIR)/model_$${case},$$case,$(MODEL_CHECK_DIR)/timing_model_$$case.rpt) \
	    --derated $(MODEL_CHECK_DIR)/flat_$${case}_derated.arcs || status=1; \
	done; exit $$status

# The check must fail on a model with one arc changed and on one with an arc left out. A case changes
# the late model unless its head says "# model: early".
MODEL_SELFTEST_DIR = $(MODEL_CHECK_DIR)/selftest
MODEL_FAULTS = $(wildcard tests/cases/timing_model/*.py)
MODEL_SELFTEST_LATE = $(HANDOFF_DIR)/mikkeli_me_func_ss.lib
MODEL_SELFTEST_EARLY = $(HANDOFF_DIR)/mikkeli_me_func_ss_early.lib

# $(call fault_target,CASE) is the model that CASE changes, $(call fault_pair,NAME,CASE) the pair that
# the wrapper reads
fault_target = $(if $(shell grep -x '# model: early' $(1)),$(MODEL_SELFTEST_EARLY),$(MODEL_SELFTEST_LATE))
fault_pair = $(if $(shell grep -x '# model: early' $(2)),$(MODEL_SELFTEST_LATE) $(MODEL_SELFTEST_DIR)/$(1).lib,\
  $(MODEL_SELFTEST_DIR)/$(1).lib $(MODEL_SELFTEST_EARLY))

# $(call model_fault,NAME,CASE)
define model_fault
	$(PYTHON) $(2) $(call fault_target,$(2)) $(MODEL_SELFTEST_DIR)/$(1).lib
	@! cmp -s $(call fault_target,$(2)) $(MODEL_SELFTEST_DIR)/$(1).lib || { echo "$(2) changed nothing"; exit 1; }
	$(call run_sta,$(MODEL_SELFTEST_DIR)/$(1),$(call fault_pair,$(1),$(2)) func)
	$(call expect_failure,$(call compare_models,$(MODEL_CHECK_DIR)/flat_func_ss,$(MODEL_SELFTEST_DIR)/$(1),$(1),$(MODEL_SELFTEST_DIR)/$(1).rpt),$(MODEL_SELFTEST_DIR)/$(1).out,^FAIL timing_model $(1):)
	@grep -m 1 '$(shell sed -n 's/^# expect: //p' $(2))' $(MODEL_SELFTEST_DIR)/$(1).rpt \
	  || { echo "$(1): the changed arc is not among the problems of $(MODEL_SELFTEST_DIR)/$(1).rpt"; exit 1; }

endef

check-timing-model-selftest: $(MODEL_SELFTEST_LATE) $(MODEL_SELFTEST_EARLY) $(MODEL_CHECK_DIR)/flat_func_ss.arcs \
    $(MODEL_CHECK_DIR)/flat_func_ss_loaded.arcs $(MODEL_CHECK_DIR)/wrapper.v
	@test -n "$(MODEL_FAULTS)" || { echo "no cases in tests/cases/timing_model"; exit 1; }
	@mkdir -p $(MODEL_SELFTEST_DIR)
	$(foreach fault,$(MODEL_FAULTS),$(call model_fault,$(basename $(notdir $(fault))),$(fault)))
