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

MODEL_MODES = func mbist capture shift tap
MODEL_CORNERS = ss ff
MODEL_CASES = $(foreach mode,$(MODEL_MODES),$(foreach corner,$(MODEL_CORNERS),$(mode)_$(corner)))
HANDOFF_ABSTRACT = $(HANDOFF_DIR)/mikkeli_me.lef
HANDOFF_MODELS = $(foreach case,$(MODEL_CASES),$(HANDOFF_DIR)/mikkeli_me_$(case).lib $(HANDOFF_DIR)/mikkeli_me_$(case)_early.lib)
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
MODEL_WORK_DIR = $(HANDOFF_DIR)/model_work
MODEL_CHECK_DIR = $(HANDOFF_DIR)/checks/timing_model
MODEL_CONSTRAINTS = flow/model_constraints.tcl constraints/clocks.tcl constraints/cases.tcl constraints/derates.tcl \
  constraints/ports.tcl

# Index points of the models' tables: output load in fF, and the transition at the clock and at the
# data inputs in ps. The transitions are swept at the sweep load, and the loads at the base transition.
MODEL_LOADS = 1 3 10 25 50
MODEL_SWEEP_LOAD = 3
MODEL_CLOCK_TRANSITIONS = 5 20 50 100 150
MODEL_DATA_TRANSITIONS = 5 12 20 35 50 80 115 150
MODEL_BASE_TRANSITION = 20

# Points of the check, between the index points. The port load of the constraints is one of them.
MODEL_REFERENCE_LOAD := $(shell sed -n 's/^set port_load \([0-9.]*\)$$/\1/p' constraints/ports.tcl)
MODEL_CHECK_LOADS = $(MODEL_REFERENCE_LOAD) 12 35
MODEL_CHECK_TRANSITIONS = 10 75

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
$(foreach corner,SS FF,$(foreach load,$(sort $(MODEL_LOADS) $(MODEL_CHECK_LOADS)), \
  $(eval $(call spef_rules,$(corner),$(load)))))

# Flat port timing of one mode and corner at one load, each in a session of its own
# $(call timing_file,MODE,CORNER,LOAD)
timing_file = $(MODEL_WORK_DIR)/timing_$(1)_$(2)_$(3)fF.txt

# $(call timing_rules,MODE,CORNER,CORNER_NAME,LOAD)
define timing_rules
$(call timing_file,$(1),$(2),$(4)): $(HANDOFF_LAYOUT_DEF) $(call loaded_spef,$(3),$(4)) constraints/mikkeli_me_$(1).sdc \
    $(MODEL_CONSTRAINTS) flow/model_timing.tcl
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	$$(call run_handoff,flow/model_timing.tcl,$(HANDOFF_LOGS)/timing_$(1)_$(2)_$(4)fF.log,$$(HANDOFF_VIEWS) \
	  LIB_FILES="$$(MODEL_LIBS_$(3))" DEF_FILE=$(HANDOFF_LAYOUT_DEF) SPEF_FILE=$(call loaded_spef,$(3),$(4)) \
	  SPEF_PORT_LOAD=$(4) MODE_SDC=constraints/mikkeli_me_$(1).sdc CORNER=$(3) OUTPUT=$$@ \
	  BASE_TRANSITION=$(MODEL_BASE_TRANSITION) \
	  $(if $(filter $(4),$(MODEL_SWEEP_LOAD)),CLOCK_TRANSITIONS="$(MODEL_CLOCK_TRANSITIONS)" \
	  DATA_TRANSITIONS="$(MODEL_DATA_TRANSITIONS)"))
endef

# Late and early model of one mode and corner. The chip reads them as read_liberty -max LATE
# -min EARLY.
# $(call model_rules,MODE,CORNER,CORNER_NAME)
define model_rules
$(foreach load,$(MODEL_LOADS),$(eval $(call timing_rules,$(1),$(2),$(3),$(load))))

$(HANDOFF_DIR)/mikkeli_me_$(1)_$(2).lib $(HANDOFF_DIR)/mikkeli_me_$(1)_$(2)_early.lib &: \
    $(foreach load,$(MODEL_LOADS),$(call timing_file,$(1),$(2),$(load))) $(HANDOFF_LAYOUT_DEF) flow/model_liberty.py
	$(PYTHON) flow/model_liberty.py --sweep $(call timing_file,$(1),$(2),$(MODEL_SWEEP_LOAD)) \
	  --loads $(foreach load,$(filter-out $(MODEL_SWEEP_LOAD),$(MODEL_LOADS)),$(call timing_file,$(1),$(2),$(load))) \
	  --clock-transitions $(MODEL_CLOCK_TRANSITIONS) --data-transitions $(MODEL_DATA_TRANSITIONS) \
	  --cell-library $(firstword $(MODEL_LIBS_$(3))) --def $(HANDOFF_LAYOUT_DEF) --name mikkeli_me_$(1)_$(2) \
	  --description "mikkeli_me in $(1) mode at $(3) from the routed design" \
	  --late $(HANDOFF_DIR)/mikkeli_me_$(1)_$(2).lib --early $(HANDOFF_DIR)/mikkeli_me_$(1)_$(2)_early.lib

# Flat arcs of the check, a session for each load, and the model's arcs at every load
$(foreach load,$(MODEL_CHECK_LOADS),$(eval $(call check_rules,$(1),$(2),$(3),$(load))))

$(MODEL_CHECK_DIR)/model_$(1)_$(2).arcs: $(HANDOFF_DIR)/mikkeli_me_$(1)_$(2).lib $(HANDOFF_DIR)/mikkeli_me_$(1)_$(2)_early.lib \
    $(MODEL_CHECK_DIR)/wrapper.v $(MODEL_CONSTRAINTS) scripts/check_timing_model.tcl
	$$(call run_sta,$(MODEL_CHECK_DIR)/model_$(1)_$(2),$(HANDOFF_DIR)/mikkeli_me_$(1)_$(2).lib \
	  $(HANDOFF_DIR)/mikkeli_me_$(1)_$(2)_early.lib $(1))
endef

# $(call check_rules,MODE,CORNER,CORNER_NAME,LOAD)
define check_rules
$(MODEL_CHECK_DIR)/flat_$(1)_$(2)_$(4)fF.arcs: $(HANDOFF_LAYOUT_DEF) $(call loaded_spef,$(3),$(4)) \
    constraints/mikkeli_me_$(1).sdc $(MODEL_CONSTRAINTS) scripts/check_timing_model.tcl
	@mkdir -p $$(@D)
	$$(call run_handoff,scripts/check_timing_model.tcl,$(MODEL_CHECK_DIR)/flat_$(1)_$(2)_$(4)fF.log,$$(HANDOFF_VIEWS) \
	  LIB_FILES="$$(MODEL_LIBS_$(3))" DEF_FILE=$(HANDOFF_LAYOUT_DEF) SPEF_FILE=$(call loaded_spef,$(3),$(4)) \
	  SPEF_PORT_LOAD=$(4) TRANSITIONS="$(MODEL_CHECK_TRANSITIONS)" MODE_SDC=constraints/mikkeli_me_$(1).sdc \
	  DESIGN=flat ARCS=$$@ $(if $(filter $(4),$(MODEL_REFERENCE_LOAD)),DERATED_ARCS=$(MODEL_CHECK_DIR)/flat_$(1)_$(2)_derated.arcs))
endef

$(foreach mode,$(MODEL_MODES),$(foreach corner,$(MODEL_CORNERS), \
  $(eval $(call model_rules,$(mode),$(corner),$(shell echo $(corner) | tr a-z A-Z)))))

handoff-timing-models: $(HANDOFF_MODELS)

# Ports of the model timed in a wrapper that holds one instance of it, the late model for max and the
# early one for min analysis, at every check load and transition. Writes PREFIX.arcs and PREFIX.log.
# $(call run_sta,PREFIX,LATE_LIB EARLY_LIB MODE)
define run_sta
	@echo "sta: $(1).log"
	@DESIGN=model LATE_LIB=$(word 1,$(2)) EARLY_LIB=$(word 2,$(2)) MODE_SDC=constraints/mikkeli_me_$(word 3,$(2)).sdc \
	  WRAPPER=$(MODEL_CHECK_DIR)/wrapper.v WRAPPER_TOP=mikkeli_me_model_top ARCS=$(1).arcs \
	  LOADS="$(MODEL_CHECK_LOADS)" TRANSITIONS="$(MODEL_CHECK_TRANSITIONS)" \
	  sta -threads 1 -no_splash -exit scripts/check_timing_model.tcl > $(1).log 2>&1 || (tail -30 $(1).log; exit 1)
endef

$(MODEL_CHECK_DIR)/wrapper.v: $(HANDOFF_LAYOUT_NETLIST) scripts/check_timing_model.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/check_timing_model.py wrapper $< $@

# $(call flat_arcs,MODE_CORNER)
flat_arcs = $(foreach load,$(MODEL_CHECK_LOADS),$(MODEL_CHECK_DIR)/flat_$(1)_$(load)fF.arcs)

# Ports that have no arcs: the clocks, and scan_en in the modes that hold it by case analysis (all but
# shift). Every other port must be timed in each mode, flat and in the model.
MODEL_UNTIMED_PORTS = clk tck
MODEL_HELD_MODES = func mbist capture tap
MODEL_HELD_PORTS = scan_en

# $(call untimed_ports,MODE_CORNER)
untimed_ports = $(MODEL_UNTIMED_PORTS) $(if $(filter $(MODEL_HELD_MODES),$(firstword $(subst _, ,$(1)))),$(MODEL_HELD_PORTS))

# $(call compare_models,MODE_CORNER,MODEL_ARCS,LATE_LIB,LABEL,REPORT[,FLAT_ARCS[,UNTIMED]])
compare_models = $(PYTHON) scripts/check_timing_model.py compare --flat $(if $(6),$(6),$(call flat_arcs,$(1))) \
  --model $(2) --late-lib $(3) --label $(4) --report $(5) --wrapper $(MODEL_CHECK_DIR)/wrapper.v \
  --untimed $(if $(7),$(7),$(call untimed_ports,$(1)))

# Every pair of models against flat timing at its mode and corner. All are compared before the target fails.
check-timing-model: $(foreach case,$(MODEL_CASES),$(call flat_arcs,$(case)) $(MODEL_CHECK_DIR)/model_$(case).arcs) \
    $(MODEL_CHECK_DIR)/wrapper.v
	@status=0; for case in $(MODEL_CASES); do \
	  untimed="$(MODEL_UNTIMED_PORTS)"; \
	  case " $(MODEL_HELD_MODES) " in *" $${case%_*} "*) untimed="$$untimed $(MODEL_HELD_PORTS)";; esac; \
	  $(call compare_models,$${case},$(MODEL_CHECK_DIR)/model_$${case}.arcs,$(HANDOFF_DIR)/mikkeli_me_$${case}.lib,$${case},$(MODEL_CHECK_DIR)/timing_model_$${case}.rpt,,$$untimed) \
	    $$(test -f $(MODEL_CHECK_DIR)/flat_$${case}_derated.arcs && echo --derated $(MODEL_CHECK_DIR)/flat_$${case}_derated.arcs) || status=1; \
	done; exit $$status

# The check must fail on models with a known fault. A case changes the late model unless its head says
# "# model: early".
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
	$(call expect_failure,$(call compare_models,func_ss,$(MODEL_SELFTEST_DIR)/$(1).arcs,$(MODEL_SELFTEST_LATE),$(1),$(MODEL_SELFTEST_DIR)/$(1).rpt),$(MODEL_SELFTEST_DIR)/$(1).out,^FAIL timing_model $(1):)
	@grep -m 1 '$(shell sed -n 's/^# expect: //p' $(2))' $(MODEL_SELFTEST_DIR)/$(1).rpt \
	  || { echo "$(1): the changed arc is not among the problems of $(MODEL_SELFTEST_DIR)/$(1).rpt"; exit 1; }

endef

# Ports that flat timing and the model both leave untimed: every arc of scan_en, one scan input
# behind a clock gate and one scan output taken out of the shift mode's flat and model arcs
MODEL_UNTIMED_CASE = scan_en|scan_in\[0\]|scan_out\[14\]
MODEL_UNTIMED_FLAT = $(foreach load,$(MODEL_CHECK_LOADS),$(MODEL_SELFTEST_DIR)/untimed_flat_$(load)fF.arcs)

check-timing-model-selftest: $(MODEL_SELFTEST_LATE) $(MODEL_SELFTEST_EARLY) $(call flat_arcs,func_ss) \
    $(call flat_arcs,shift_ss) $(MODEL_CHECK_DIR)/model_shift_ss.arcs $(MODEL_CHECK_DIR)/wrapper.v
	@test -n "$(MODEL_FAULTS)" || { echo "no cases in tests/cases/timing_model"; exit 1; }
	@mkdir -p $(MODEL_SELFTEST_DIR)
	$(foreach fault,$(MODEL_FAULTS),$(call model_fault,$(basename $(notdir $(fault))),$(fault)))
	@for load in $(MODEL_CHECK_LOADS); do \
	  grep -Ev '^($(MODEL_UNTIMED_CASE)) ' $(MODEL_CHECK_DIR)/flat_shift_ss_$${load}fF.arcs \
	    > $(MODEL_SELFTEST_DIR)/untimed_flat_$${load}fF.arcs; done
	@grep -Ev '^($(MODEL_UNTIMED_CASE)) ' $(MODEL_CHECK_DIR)/model_shift_ss.arcs > $(MODEL_SELFTEST_DIR)/untimed_model.arcs
	@! cmp -s $(MODEL_CHECK_DIR)/model_shift_ss.arcs $(MODEL_SELFTEST_DIR)/untimed_model.arcs \
	  || { echo "the shift model has no arc of the untimed case's ports"; exit 1; }
	$(call expect_failure,$(call compare_models,shift_ss,$(MODEL_SELFTEST_DIR)/untimed_model.arcs,$(HANDOFF_DIR)/mikkeli_me_shift_ss.lib,untimed,$(MODEL_SELFTEST_DIR)/untimed.rpt,$(MODEL_UNTIMED_FLAT)),$(MODEL_SELFTEST_DIR)/untimed.out,^FAIL timing_model untimed:)
	@grep -m 1 'ports untimed in the flat design: scan_en (no arc), scan_in\[0\] (no arc), scan_out\[14\] (no arc)' $(MODEL_SELFTEST_DIR)/untimed.rpt \
	  || { echo "untimed: the three ports are not among the problems of $(MODEL_SELFTEST_DIR)/untimed.rpt"; exit 1; }
