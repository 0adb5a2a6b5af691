# Hand-off views for chip integration, built from the final layout into build/handoff

HANDOFF_DIR ?= $(BUILD)/handoff
VIEW_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_JOBS ?= 4
HANDOFF_THREADS ?= 1
HANDOFF_MODES = func mbist capture shift tap
SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/report.json

# The views depend on the final DEF by its absolute path, which has no rule. They are rebuilt after
# every layout run, and building them never starts the layout.
HANDOFF_DEF = $(abspath $(FINAL_DEF))
HANDOFF_GDS = $(abspath $(BUILD)/final/mikkeli_me.gds)
# The GDS as the sign-off report names its inputs, relative to the project, for the README. A release
# configuration overrides HANDOFF_GDS, and this follows it.
HANDOFF_GDS_NAME = $(patsubst $(abspath .)/%,%,$(HANDOFF_GDS))
HANDOFF_NETLIST_FINAL = $(abspath $(BUILD)/final/mikkeli_me.v)

FAST_LIBS = $(subst _SS_nldm,_FF_nldm,$(SYNTH_LIBS))
HANDOFF_VIEWS = $(VIEWS) THREADS=$(HANDOFF_THREADS) DEF_FILE=$(HANDOFF_DEF)
HANDOFF_CORNERS = $(HANDOFF_VIEWS) SLOW_LIB_FILES="$(SYNTH_LIBS) $(MACRO_LIBS)" FAST_LIB_FILES="$(FAST_LIBS) $(MACRO_LIBS)" \
  SLOW_SPEF=$(HANDOFF_DIR)/mikkeli_me_ss.spef FAST_SPEF=$(HANDOFF_DIR)/mikkeli_me_ff.spef
HANDOFF_OPENROAD = QT_QPA_PLATFORM=offscreen openroad -threads $(HANDOFF_THREADS) -no_splash -exit

# $(call run_handoff,SCRIPT,LOG,SETTINGS)
define run_handoff
	@echo "openroad: $(2)"
	@$(3) $(HANDOFF_OPENROAD) $(1) > $(2) 2>&1 || (tail -30 $(2); exit 1)
endef
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/mikkeli_me_$(mode).sdc)

# The timing models are made from these parasitics too
HANDOFF_SPEF_SS ?= $(HANDOFF_DIR)/mikkeli_me_ss.spef
HANDOFF_SPEF_FF ?= $(HANDOFF_DIR)/mikkeli_me_ff.spef

.PHONY: handoff handoff-gds handoff-netlist handoff-spef handoff-sdc handoff-pins check-handoff-sdc \
  check-handoff-sdc-selftest check-pin-order check-pin-order-selftest check-handoff-netlist \
  check-handoff-netlist-selftest

handoff: final handoff-gds handoff-netlist handoff-spef handoff-sdc handoff-pins handoff-abstract handoff-timing-models \
  handoff-scan-chains handoff-tap-map check-handoff-netlist check-handoff-sdc check-pin-order check-timing-model \
  check-timing-model-selftest check-abstract check-abstract-selftest
	@echo "PASS handoff: views in $(HANDOFF_DIR), their checks passed"

# GDS and its notes
$(HANDOFF_DIR)/mikkeli_me.gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/README: $(HANDOFF_DIR)/mikkeli_me.gds $(VIEW_LOGS)/macros.txt $(VIEW_LOGS)/parasitics.txt \
  flow/handoff_readme.tcl
	tclsh flow/handoff_readme.tcl $@ $(VIEW_LOGS)/macros.txt $(VIEW_LOGS)/parasitics.txt $(SIGNOFF_REPORT) \
	  $(HANDOFF_GDS_NAME) $$(sha256sum < $< | cut -d' ' -f1)
	@cat $@

handoff-gds: $(HANDOFF_DIR)/mikkeli_me.gds $(HANDOFF_DIR)/README

# Netlist, pin table and SRAM placements
$(HANDOFF_DIR)/mikkeli_me.v $(HANDOFF_DIR)/mikkeli_me_pins.csv $(VIEW_LOGS)/macros.txt &: $(HANDOFF_DEF) flow/handoff_views.tcl
	@mkdir -p $(HANDOFF_DIR) $(VIEW_LOGS)
	$(call run_handoff,flow/handoff_views.tcl,$(VIEW_LOGS)/views.log,$(HANDOFF_VIEWS) NETLIST=$(HANDOFF_DIR)/mikkeli_me.v \
	  PIN_TABLE=$(HANDOFF_DIR)/mikkeli_me_pins.csv MACRO_TABLE=$(VIEW_LOGS)/macros.txt)

handoff-netlist: $(HANDOFF_DIR)/mikkeli_me.v
handoff-pins: $(HANDOFF_DIR)/mikkeli_me_pins.csv

# Parasitics at both corners
$(HANDOFF_DIR)/mikkeli_me_ss.spef $(HANDOFF_DIR)/mikkeli_me_ff.spef $(VIEW_LOGS)/parasitics.txt &: $(HANDOFF_DEF) \
  flow/handoff_spef.tcl flow/rc.tcl
	@mkdir -p $(HANDOFF_DIR) $(VIEW_LOGS)
	$(call run_handoff,flow/handoff_spef.tcl,$(VIEW_LOGS)/spef.log,$(HANDOFF_CORNERS) NOTE=$(VIEW_LOGS)/parasitics.txt)

handoff-spef: $(HANDOFF_DIR)/mikkeli_me_ss.spef $(HANDOFF_DIR)/mikkeli_me_ff.spef

# Standalone SDC of each mode
$(HANDOFF_DIR)/mikkeli_me_%.sdc: constraints/mikkeli_me_%.sdc $(CONSTRAINTS) $(HANDOFF_DIR)/mikkeli_me_ss.spef \
  $(HANDOFF_DIR)/mikkeli_me_ff.spef flow/handoff_sdc.tcl flow/handoff_corners.tcl
	@mkdir -p $(VIEW_LOGS)
	$(call run_handoff,flow/handoff_sdc.tcl,$(VIEW_LOGS)/sdc_$*.log,$(HANDOFF_CORNERS) MODE=$* SDC_FILE=$< OUTPUT=$@)

handoff-sdc: $(HANDOFF_SDCS)

# Each standalone SDC timed on the hand-off netlist against the original SDC of its mode and against
# sign-off. A failed report is kept, and only the pass mark is removed.
SDC_CHECK = $(HANDOFF_DIR)/checks/sdc
SDC_CHECK_INPUTS = $(HANDOFF_DIR)/mikkeli_me.v $(HANDOFF_DIR)/mikkeli_me_ss.spef $(HANDOFF_DIR)/mikkeli_me_ff.spef \
  scripts/check_handoff_sdc.tcl flow/handoff_corners.tcl
SDC_CHECK_VIEWS = $(HANDOFF_CORNERS) NETLIST=$(HANDOFF_DIR)/mikkeli_me.v

.SECONDARY: $(foreach mode,$(HANDOFF_MODES),$(SDC_CHECK)/$(mode)_original.tsv)

$(SDC_CHECK)/%_original.tsv: constraints/mikkeli_me_%.sdc $(CONSTRAINTS) $(SDC_CHECK_INPUTS)
	@mkdir -p $(@D)
	$(call run_handoff,scripts/check_handoff_sdc.tcl,$(SDC_CHECK)/$*_original.log,$(SDC_CHECK_VIEWS) MODE=$* SDC_FILE=$< TABLE=$@)

$(SDC_CHECK)/%.pass: $(HANDOFF_DIR)/mikkeli_me_%.sdc $(SDC_CHECK)/%_original.tsv $(SIGNOFF_REPORT)
	@rm -f $(SDC_CHECK)/$*.rpt
	-@$(SDC_CHECK_VIEWS) MODE=$* SDC_FILE=$< TABLE=$(SDC_CHECK)/$*.tsv REFERENCE=$(SDC_CHECK)/$*_original.tsv \
	  SIGNOFF_REPORT=$(SIGNOFF_REPORT) REPORT=$(SDC_CHECK)/$*.rpt \
	  $(HANDOFF_OPENROAD) scripts/check_handoff_sdc.tcl > $(SDC_CHECK)/$*.log 2>&1
	@test -s $(SDC_CHECK)/$*.rpt || { tail -20 $(SDC_CHECK)/$*.log; echo "FAIL handoff_sdc: no report for $*"; exit 1; }
	@cat $(SDC_CHECK)/$*.rpt
	@! grep -q '^FAIL' $(SDC_CHECK)/$*.rpt
	@touch $@

check-handoff-sdc: $(foreach mode,$(HANDOFF_MODES),$(SDC_CHECK)/$(mode).pass)
	@echo "PASS handoff_sdc: $(words $(HANDOFF_MODES)) modes match their original SDC and sign-off"

# A budget changed in one port of the func SDC must be found, and a port that the SDC leaves untimed
# must fail even where the original agrees
check-handoff-sdc-selftest: $(HANDOFF_DIR)/mikkeli_me_func.sdc $(SDC_CHECK)/func_original.tsv
	@mkdir -p $(SDC_CHECK)/selftest
	sed -f tests/cases/handoff_sdc/budget.sed $< > $(SDC_CHECK)/selftest/mikkeli_me_func.sdc
	@! cmp -s $< $(SDC_CHECK)/selftest/mikkeli_me_func.sdc || { echo "the bad case changed nothing"; exit 1; }
	$(call expect_failure,$(SDC_CHECK_VIEWS) MODE=func SDC_FILE=$(SDC_CHECK)/selftest/mikkeli_me_func.sdc \
	  TABLE=$(SDC_CHECK)/selftest/func.tsv REFERENCE=$(SDC_CHECK)/func_original.tsv SIGNOFF_REPORT=$(SIGNOFF_REPORT) \
	  REPORT=$(SDC_CHECK)/selftest/func.rpt $(HANDOFF_OPENROAD) scripts/check_handoff_sdc.tcl,$(SDC_CHECK)/selftest/func.log,^FAIL func ports)
	@grep -A1 '^FAIL func ports' $(SDC_CHECK)/selftest/func.rpt
	sed -f tests/cases/handoff_sdc/untimed.sed $< > $(SDC_CHECK)/selftest/untimed_func.sdc
	@! cmp -s $< $(SDC_CHECK)/selftest/untimed_func.sdc || { echo "the untimed case changed nothing"; exit 1; }
	@$(SDC_CHECK_VIEWS) MODE=func SDC_FILE=$(SDC_CHECK)/selftest/untimed_func.sdc TABLE=$(SDC_CHECK)/selftest/untimed_original.tsv \
	  $(HANDOFF_OPENROAD) scripts/check_handoff_sdc.tcl > $(SDC_CHECK)/selftest/untimed_original.log 2>&1 \
	  || { tail -20 $(SDC_CHECK)/selftest/untimed_original.log; exit 1; }
	$(call expect_failure,$(SDC_CHECK_VIEWS) MODE=func SDC_FILE=$(SDC_CHECK)/selftest/untimed_func.sdc \
	  TABLE=$(SDC_CHECK)/selftest/untimed.tsv REFERENCE=$(SDC_CHECK)/selftest/untimed_original.tsv SIGNOFF_REPORT=$(SIGNOFF_REPORT) \
	  REPORT=$(SDC_CHECK)/selftest/untimed.rpt $(HANDOFF_OPENROAD) scripts/check_handoff_sdc.tcl,$(SDC_CHECK)/selftest/untimed.log,^FAIL func ports: 327 of 327 within .* 326 of them timed for setup)

# Pin order
check-pin-order: $(HANDOFF_DIR)/mikkeli_me_pins.csv
	tclsh scripts/check_pin_order.tcl $<

check-pin-order-selftest:
	@mkdir -p $(HANDOFF_DIR)/checks/selftest
	$(call expect_failure,tclsh scripts/check_pin_order.tcl tests/cases/pin_order/swapped.csv,$(HANDOFF_DIR)/checks/selftest/pins_swapped.log,^FAIL south_order: .* tile_data\[4\] where tile_data\[3\])
	$(call expect_failure,tclsh scripts/check_pin_order.tcl tests/cases/pin_order/wrong_layer.csv,$(HANDOFF_DIR)/checks/selftest/pins_layer.log,^FAIL west_order: .* reg_ack on west M5)

# Netlist against the one that the gate-level simulation and equivalence read
check-handoff-netlist: $(HANDOFF_DIR)/mikkeli_me.v $(HANDOFF_NETLIST_FINAL)
	tclsh scripts/check_handoff_netlist.tcl $^

check-handoff-netlist-selftest:
	@mkdir -p $(HANDOFF_DIR)/checks/selftest
	tclsh scripts/check_handoff_netlist.tcl tests/cases/handoff_netlist/good.v tests/cases/handoff_netlist/final.v
	$(call expect_failure,tclsh scripts/check_handoff_netlist.tcl tests/cases/handoff_netlist/rewired.v \
	  tests/cases/handoff_netlist/final.v,$(HANDOFF_DIR)/checks/selftest/netlist_rewired.log,^FAIL netlist_instances: .* 1 missing: _2_)
