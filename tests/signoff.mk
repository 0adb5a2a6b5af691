# Whole sign-off: the layout to GDS, the sign-off command, our own checks and the simulation checks
# on the final netlist

SIGNOFF_CONFIG = signoff/$(SIGNOFF_CONFIG_NAME).toml
SIGNOFF_LIMITS = signoff/$(SIGNOFF_CONFIG_NAME).limits.toml
SIGNOFF_OUT ?= $(BUILD)/signoff-full
# SIGNOFF_RECORD=1 writes the run's figures to runs/signoff.csv
SIGNOFF_OWN = $(BUILD)/signoff-own
SIM_JOBS ?= 4
# The hand-off runs once the sign-off command is done, beside the own checks, so it may take more of
# the machine. With -k a failed check leaves the other views and checks to finish.
SIGNOFF_HANDOFF_JOBS ?= 12

# Inputs of the own checks. They are read as they are, so these targets never start the layout.
OWN_CHECK_DIR = $(BUILD)/own-checks
CELL_COUNT_NETLIST ?= $(BUILD)/synth/mikkeli_me.v
FINAL_DEF ?= $(BUILD)/final/mikkeli_me.def
FINAL_SPEF ?= $(ORFS_RESULTS)/6_final.spef
CLOCK_SDC = constraints/mikkeli_me_func.sdc
ALL_VT_LEFS = $(foreach vt,SL L R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: signoff own-checks own-checks-selftest check-cell-count check-slvt-share check-routed-area \
  check-clock-tree check-floorplan-final check-cell-count-selftest check-slvt-share-selftest \
  check-routed-area-selftest check-clock-tree-selftest

own-checks: check-cell-count check-slvt-share check-routed-area check-clock-tree check-floorplan-final

# Logic cells of the synthesized netlist against the planned size and the limits' ceiling
check-cell-count:
	$(PYTHON) scripts/check_cell_count.py $(CELL_COUNT_NETLIST) --limits $(SIGNOFF_LIMITS) --macros $(MACROS)

# SLVT share of the routed cells
check-slvt-share:
	$(PYTHON) scripts/check_slvt_share.py $(FINAL_DEF) --lef $(ALL_VT_LEFS) $(MACRO_LEFS)

# Routed utilization against the target, and the outline that would meet it
check-routed-area:
	@mkdir -p $(OWN_CHECK_DIR)
	$(call run_openroad,scripts/check_routed_area.tcl,$(OWN_CHECK_DIR)/routed_area.log,$(VIEWS) DEF_FILE=$(FINAL_DEF) REPORT=$(OWN_CHECK_DIR)/routed_area.rpt)
	@cat $(OWN_CHECK_DIR)/routed_area.rpt

# Skew and insertion delay of clk with the final parasitics
check-clock-tree:
	@mkdir -p $(OWN_CHECK_DIR)
	$(call run_openroad,scripts/check_clock_tree.tcl,$(OWN_CHECK_DIR)/clock_tree.log,$(VIEWS) DEF_FILE=$(FINAL_DEF) SDC_FILE=$(CLOCK_SDC) PARASITICS=$(FINAL_SPEF) REPORT=$(OWN_CHECK_DIR)/clock_tree.rpt)
	@cat $(OWN_CHECK_DIR)/clock_tree.rpt

# Floorplan, pin and scan targets held against the routed design. The check's utilization row
# applies to the placed design and counts fill cells, so check-routed-area judges utilization here.
check-floorplan-final:
	@mkdir -p $(OWN_CHECK_DIR)
	@rm -f $(OWN_CHECK_DIR)/floorplan.rpt
	-@$(VIEWS) DEF_FILE=$(FINAL_DEF) REPORT=$(OWN_CHECK_DIR)/floorplan.rpt \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(OWN_CHECK_DIR)/floorplan.log 2>&1
	@test -s $(OWN_CHECK_DIR)/floorplan.rpt || { tail -20 $(OWN_CHECK_DIR)/floorplan.log; echo "FAIL floorplan_final: no report"; exit 1; }
	@sed 's/^\(PASS\|FAIL\) utilization:/NOT JUDGED utilization:/' $(OWN_CHECK_DIR)/floorplan.rpt
	@rows=$$(awk '/^(PASS|FAIL) / && $$2 != "utilization:"' $(OWN_CHECK_DIR)/floorplan.rpt | wc -l); \
	  failed=$$(awk '/^FAIL / && $$2 != "utilization:"' $(OWN_CHECK_DIR)/floorplan.rpt | wc -l); \
	  if [ $$rows -eq 0 ] || [ $$failed -gt 0 ]; then echo "FAIL floorplan_final: $$failed of $$rows rows failed"; exit 1; fi; \
	  echo "PASS floorplan_final: $$rows rows passed, utilization left to check-routed-area"

# Each own check fails on its bad input from tests/cases
own-checks-selftest: check-cell-count-selftest check-slvt-share-selftest check-routed-area-selftest \
  check-clock-tree-selftest

# $(call expect_failure,COMMAND,LOG,TEXT)
define expect_failure
	@if $(1) > $(2) 2>&1; then cat $(2); echo "not detected: $(2)"; exit 1; fi
	@grep -m 1 '$(3)' $(2) || { cat $(2); echo "failed without '$(3)': $(2)"; exit 1; }
endef

check-cell-count-selftest:
	@mkdir -p $(OWN_CHECK_DIR)/selftest
	$(call expect_failure,$(PYTHON) scripts/check_cell_count.py tests/cases/cell_count/over_ceiling.v \
	  --limits tests/cases/cell_count/limits.toml --macros $(MACROS),$(OWN_CHECK_DIR)/selftest/cell_count_over.log,^FAIL cell_count: 5 logic cells)
	$(call expect_failure,$(PYTHON) scripts/check_cell_count.py tests/cases/cell_count/hierarchical.v \
	  --limits $(SIGNOFF_LIMITS) --macros $(MACROS),$(OWN_CHECK_DIR)/selftest/cell_count_hierarchy.log,^FAIL cell_count: expected the flat module)

check-slvt-share-selftest:
	@mkdir -p $(OWN_CHECK_DIR)/selftest
	$(call expect_failure,$(PYTHON) scripts/check_slvt_share.py tests/cases/slvt_share/over_limit.def \
	  --lef $(ALL_VT_LEFS) $(MACRO_LEFS),$(OWN_CHECK_DIR)/selftest/slvt_share.log,^FAIL slvt_share: 30.77%)

check-routed-area-selftest:
	@mkdir -p $(OWN_CHECK_DIR)/selftest
	$(call run_openroad,scripts/check_routed_area.tcl,$(OWN_CHECK_DIR)/selftest/routed_area_good.log,$(VIEWS) \
	  DEF_FILE=tests/cases/routed_area/good.def REPORT=$(OWN_CHECK_DIR)/selftest/routed_area_good.rpt)
	@grep '^PASS routed_utilization: 52.75%' $(OWN_CHECK_DIR)/selftest/routed_area_good.rpt
	$(call expect_failure,$(VIEWS) DEF_FILE=tests/cases/routed_area/over_target.def \
	  REPORT=$(OWN_CHECK_DIR)/selftest/routed_area_over.rpt $(OPENROAD) scripts/check_routed_area.tcl,$(OWN_CHECK_DIR)/selftest/routed_area_over.log,^FAIL routed_utilization: 57.25%)

# Runs on the final layout, since the fault is a delay in its own tree
check-clock-tree-selftest:
	@mkdir -p $(OWN_CHECK_DIR)/selftest
	$(call expect_failure,$(VIEWS) DEF_FILE=$(FINAL_DEF) SDC_FILE=$(CLOCK_SDC) PARASITICS=$(FINAL_SPEF) \
	  FAULTS=tests/cases/clock_tree_faults.tcl REPORT=$(OWN_CHECK_DIR)/selftest/clock_tree.rpt \
	  $(OPENROAD) scripts/check_clock_tree.tcl,$(OWN_CHECK_DIR)/selftest/clock_tree.log,^FAIL clock_skew)
	@grep '^FAIL clock_insertion' $(OWN_CHECK_DIR)/selftest/clock_tree.log

# One step of the sign-off table: runs a make target, keeps its log and adds a row with its last
# line that matches PATTERN to the table, or to the file TABLE where it is given
# $(call signoff_step,NAME,MAKE_ARGUMENTS,PATTERN[,TABLE])
signoff_step_body = start=$$(date +%s); \
  if $(MAKE) --no-print-directory $(2) > $(SIGNOFF_OWN)/$(1).log 2>&1; then result=PASS; else result=FAIL; fi; \
  summary=$$(grep -E -h '$(3)' $(SIGNOFF_OWN)/$(1).log | tail -1 | sed -E 's/^(PASS|FAIL) //'); \
  printf '%-22s %-15s %7s  %s\n' $(1) $$result $$(($$(date +%s) - start))s "$$summary" >> $(or $(4),$(SIGNOFF_OWN)/table)
define signoff_step
	@$(signoff_step_body)
endef

# From a clean checkout to GDS of the release (eco/release.mk), then every check. Each check runs whatever the others gave, and
# make fails at the end if the sign-off command or any own check failed.
signoff: $(SIGNOFF_LAYOUT)
	@rm -rf $(SIGNOFF_OWN)
	@mkdir -p $(SIGNOFF_OWN)
	@printf '%-22s %-15s %7s  %s\n' check result time summary > $(SIGNOFF_OWN)/table
	@start=$$(date +%s); \
	  signoff run $(SIGNOFF_CONFIG) $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY)) $(if $(SIGNOFF_RECORD),--record) \
	    --out $(SIGNOFF_OUT) \
	    > $(SIGNOFF_OWN)/signoff.log 2>&1 && status=0 || status=$$?; \
	  echo $$status > $(SIGNOFF_OWN)/signoff.status; \
	  verdict=$$(grep -E -o 'SIGNOFF [A-Z]+' $(SIGNOFF_OWN)/signoff.log | tail -1); \
	  printf '%-22s %-15s %7s  %s\n' signoff "$${verdict:-no verdict}" $$(($$(date +%s) - start))s \
	    "exit status $$status, report $(SIGNOFF_OUT)" >> $(SIGNOFF_OWN)/table
	@# The hand-off reads only the final views, so it runs beside the own checks; its row joins the
	@# table once both are done
	@rm -f $(SIGNOFF_OWN)/handoff.row
	@{ $(call signoff_step_body,handoff,-k -j$(SIGNOFF_HANDOFF_JOBS) handoff,^(FAIL |PASS handoff:),$(SIGNOFF_OWN)/handoff.row); } \
	  > /dev/null 2>&1 & echo $$! > $(SIGNOFF_OWN)/handoff.pid
	$(call signoff_step,cell-count,check-cell-count,^(PASS|FAIL) cell_count)
	$(call signoff_step,slvt-share,check-slvt-share,^(PASS|FAIL) slvt_share)
	$(call signoff_step,routed-area,check-routed-area,^(PASS|FAIL) routed_utilization)
	$(call signoff_step,clock-tree-skew,check-clock-tree,^(PASS|FAIL) clock_skew)
	@line=$$(grep -E -h '^(PASS|FAIL) clock_insertion' $(SIGNOFF_OWN)/clock-tree-skew.log | tail -1); \
	  result=$${line%% *}; \
	  printf '%-22s %-15s %7s  %s\n' clock-tree-insertion $${result:-FAIL} - "$${line:+$${line#* }}" \
	    >> $(SIGNOFF_OWN)/table
	$(call signoff_step,floorplan-final,check-floorplan-final,^(PASS|FAIL) floorplan_final)
	$(call signoff_step,mbist-sim,-j$(SIM_JOBS) SIM_DESIGN=final mbist-sim,runs passed)
	$(call signoff_step,reset-sim,SIM_DESIGN=final reset-sim,^RESET RESULT)
	$(call signoff_step,scan-sim,SIM_DESIGN=final scan-sim,^SCAN RESULT)
ifeq ($(RELEASE),2.0)
	$(call signoff_step,boundary,check-boundary,^(PASS|FAIL) boundary:)
	$(call signoff_step,boundary-selftest,check-boundary-selftest,^(PASS|FAIL) boundary selftest)
	$(call signoff_step,reduced-start,check-reduced-start,^(PASS|FAIL) reduced start)
	$(call signoff_step,source,check-source,^(PASS|FAIL) source)
	$(call signoff_step,scan-en-timing,check-scan-en-timing,^(PASS|FAIL) scan_en_timing)
	$(call signoff_step,scan-en-selftest,check-scan-en-timing-selftest,^(PASS|FAIL) scan_en timing selftest)
endif
ifeq ($(RELEASE),1.2)
	$(call signoff_step,boundary,check-boundary,^(PASS|FAIL) boundary:)
	$(call signoff_step,boundary-selftest,check-boundary-selftest,^(PASS|FAIL) boundary selftest)
	$(call signoff_step,eco2-equiv-selftest,eco2-equiv-selftest,^(PASS|FAIL) eco2 equivalence selftest)
endif
ifneq ($(filter 1.1 1.2,$(RELEASE)),)
	$(call signoff_step,eco-equiv-counterexample,eco-equiv-counterexample,^(PASS|FAIL) eco equivalence counter-example)
	$(call signoff_step,eco-equiv-selftest,eco-equiv-selftest,^(PASS|FAIL) eco equivalence selftest)
endif
	@while kill -0 $$(cat $(SIGNOFF_OWN)/handoff.pid) 2> /dev/null; do sleep 20; done
	@if [ -s $(SIGNOFF_OWN)/handoff.row ]; then cat $(SIGNOFF_OWN)/handoff.row >> $(SIGNOFF_OWN)/table; \
	  else printf '%-22s %-15s %7s  %s\n' handoff FAIL - "no result" >> $(SIGNOFF_OWN)/table; fi
ifeq ($(RELEASE),2.0)
	$(call signoff_step,release-1.2-views,compare-release-1.2-views,^(PASS|FAIL) release_views)
	$(call signoff_step,release-views-selftest,compare-release-1.2-views-selftest,^(PASS|FAIL) release views selftest)
endif
	@echo
	@cat $(SIGNOFF_OWN)/table
	@echo "logs in $(SIGNOFF_OWN)"
	@test "$$(cat $(SIGNOFF_OWN)/signoff.status)" = 0 || { echo "the sign-off command failed"; exit 1; }
	@! grep -q '^[a-z-]* *FAIL ' $(SIGNOFF_OWN)/table || { echo "own checks failed"; exit 1; }
