# Power of the final layout by unit and by group, from a sign-off power run. Like the own checks it
# reads its inputs as they are and never starts the layout or the sign-off.

SIGNOFF_POWER_OUT ?= $(BUILD)/signoff-full
POWER_CONFIG ?= signoff/$(SIGNOFF_CONFIG_NAME).toml
POWER_SDC ?= constraints/mikkeli_me_func.sdc
POWER_DIR ?= $(BUILD)/power-by-unit
POWER_CORNER = TT

# Cell libraries at the power corner, then the sign-off's power views of the SRAMs
POWER_CELL_LIBS = $(foreach vt,$(VT_LIST),$(subst _SS_,_$(POWER_CORNER)_,$(call vt_libs,$(vt))))
POWER_VIEWS = $(VIEWS) POWER_LIBS="$(POWER_CELL_LIBS) $$(echo $(1)/power/macro*.lib)" DEF_FILE=$(FINAL_DEF) \
  SPEF_FILE=$(1)/parasitics/$(POWER_CORNER).spef PORTS_SDC=$(1)/power/ports.sdc SDC_FILE=$(POWER_SDC)

.PHONY: power-by-unit power-by-unit-selftest

# $(call power_inputs,SIGNOFF_OUT)
define power_inputs
	@for file in $(FINAL_DEF) $(1)/report.json $(1)/activity/activity.tcl $(1)/parasitics/$(POWER_CORNER).spef \
	  $(1)/power/ports.sdc $(firstword $(wildcard $(1)/power/macro*.lib) $(1)/power/macro0.lib); do \
	  test -s $$file || { echo "FAIL power_by_unit: no $$file"; exit 1; }; \
	done
endef

# $(call power_run,ACTIVITY,OUT_DIR[,SETTINGS])
define power_run
	@rm -rf $(2)
	@mkdir -p $(2)
	$(call run_openroad,scripts/power_by_unit.tcl,$(2)/power.log,$(call POWER_VIEWS,$(SIGNOFF_POWER_OUT)) \
	  ACTIVITY_FILE=$(1) OUTPUT_DIR=$(2) $(3))
endef

# $(call power_split,RUN_DIR,SIGNOFF_REPORT)
power_split = $(PYTHON) scripts/power_by_unit.py $(1) --config $(POWER_CONFIG) --signoff-report $(2) \
  --report $(1)/power_by_unit.rpt --units $(1)/units.tsv

power-by-unit:
	$(call power_inputs,$(SIGNOFF_POWER_OUT))
	$(call power_run,$(SIGNOFF_POWER_OUT)/activity/activity.tcl,$(POWER_DIR))
	$(call power_split,$(POWER_DIR),$(SIGNOFF_POWER_OUT)/report.json)

# Bad inputs: an activity file with an instance that the layout does not have, the SRAMs without
# their power views, and copies of a good
# run's results with the per-instance table cut short, pins left without activity (as when the clocks
# are defined before the power is computed), a macro group that the instances do not add up to, and a
# sign-off total 0.15% above the units' sum
POWER_SELFTEST = $(POWER_DIR)-selftest

# $(call power_copy,NAME)
define power_copy
	@rm -rf $(POWER_SELFTEST)/$(1)
	@cp -r $(POWER_DIR) $(POWER_SELFTEST)/$(1)
endef

power-by-unit-selftest: power-by-unit
	@rm -rf $(POWER_SELFTEST)
	@mkdir -p $(POWER_SELFTEST)
	$(call expect_failure,$(MAKE) --no-print-directory power-by-unit-unknown,$(POWER_SELFTEST)/unknown.log,1 of 2 names in .* match nothing in the layout)
	@grep -q 'u_xform.no_such_register' $(POWER_SELFTEST)/unknown.log
	$(call expect_failure,$(MAKE) --no-print-directory power-by-unit-no-macro-views,$(POWER_SELFTEST)/no_macro_views.log,no Liberty power view of the macro fakeram)
	$(call power_copy,cut)
	@head -n -100 $(POWER_DIR)/instances.tsv > $(POWER_SELFTEST)/cut/instances.tsv
	$(call expect_failure,$(call power_split,$(POWER_SELFTEST)/cut,$(SIGNOFF_POWER_OUT)/report.json),$(POWER_SELFTEST)/cut.log,^FAIL power_by_unit: check could not run: .* instances, the timer reported)
	$(call power_copy,unannotated)
	@sed -i 's/^unannotated_pins .*/unannotated_pins 12992/' $(POWER_SELFTEST)/unannotated/summary.txt
	$(call expect_failure,$(call power_split,$(POWER_SELFTEST)/unannotated,$(SIGNOFF_POWER_OUT)/report.json),$(POWER_SELFTEST)/unannotated.log,^FAIL power_by_unit: 12992 pins have no activity)
	$(call power_copy,macro)
	@$(PYTHON) -c 'import json, sys; groups = json.load(open(sys.argv[1])); groups["Macro"]["total"] *= 1.01; \
	  json.dump(groups, open(sys.argv[1], "w"))' $(POWER_SELFTEST)/macro/groups.json
	$(call expect_failure,$(call power_split,$(POWER_SELFTEST)/macro,$(SIGNOFF_POWER_OUT)/report.json),$(POWER_SELFTEST)/macro.log,^FAIL power_by_unit: macro: the instances add up to)
	@$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["power_mw"] *= 1.0015; \
	  json.dump(report, open(sys.argv[2], "w"))' $(SIGNOFF_POWER_OUT)/report.json $(POWER_SELFTEST)/report_high.json
	$(call power_copy,high)
	$(call expect_failure,$(call power_split,$(POWER_SELFTEST)/high,$(POWER_SELFTEST)/report_high.json),$(POWER_SELFTEST)/high.log,^FAIL power_by_unit: total of the units .* more than 0.1% apart)
	@echo "PASS power_by_unit selftest: 6 bad inputs failed"

.PHONY: power-by-unit-unknown power-by-unit-no-macro-views
power-by-unit-unknown:
	$(call power_run,tests/cases/power/unknown_instance.tcl,$(POWER_SELFTEST)/unknown)

power-by-unit-no-macro-views:
	$(call power_run,$(SIGNOFF_POWER_OUT)/activity/activity.tcl,$(POWER_SELFTEST)/no_macro_views,POWER_LIBS="$(POWER_CELL_LIBS)")
