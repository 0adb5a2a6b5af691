# Worst port figures of each interface in two releases' timing models. OLD_HANDOFF and NEW_HANDOFF are
# hand-off folders, for example release 1.1's and this build's.

NEW_HANDOFF ?= $(HANDOFF_DIR)
OLD_RELEASE ?= 1.1
NEW_RELEASE ?= $(RELEASE)
MODEL_COMPARE_CORNERS ?= ss ff
MODEL_COMPARE_DIR = $(BUILD)/model_compare
compare_release_models = $(PYTHON) scripts/compare_models.py $(1) $(2) --corners $(MODEL_COMPARE_CORNERS)

.PHONY: compare-models compare-models-selftest

require_old_handoff = @test -n "$(OLD_HANDOFF)" || { echo "OLD_HANDOFF must name the earlier release's hand-off folder"; exit 1; }

compare-models:
	$(require_old_handoff)
	@mkdir -p $(MODEL_COMPARE_DIR)
	$(call compare_release_models,$(OLD_HANDOFF),$(NEW_HANDOFF)) --names $(OLD_RELEASE) $(NEW_RELEASE) \
	  --report $(MODEL_COMPARE_DIR)/models_$(OLD_RELEASE)_$(NEW_RELEASE).rpt

# Altered copies of one model of OLD_HANDOFF: a change must show, and a missing pin or table or tables
# that stop short of 50 fF must fail
MODEL_COMPARE_SELFTEST = $(MODEL_COMPARE_DIR)/selftest

compare-models-selftest:
	$(require_old_handoff)
	@mkdir -p $(MODEL_COMPARE_SELFTEST)
	@for case in changed missing_pin missing_table short_tables; do \
	  $(PYTHON) tests/cases/model_faults.py $(OLD_HANDOFF) $(MODEL_COMPARE_SELFTEST)/$$case $$case || exit 1; done
	$(call compare_release_models,$(OLD_HANDOFF),$(OLD_HANDOFF)) > $(MODEL_COMPARE_SELFTEST)/same.log
	@if grep -E '^[a-z]+ +(ss|ff) ' $(MODEL_COMPARE_SELFTEST)/same.log | grep -vE ' \+0(\.00)?$$'; then \
	  echo "a model differs from itself"; exit 1; fi
	$(call compare_release_models,$(OLD_HANDOFF),$(MODEL_COMPARE_SELFTEST)/changed) > $(MODEL_COMPARE_SELFTEST)/changed.log
	@grep -E '^streams +ss +func +clock to output at 4 fF .* tile_ready +\+[1-9]' $(MODEL_COMPARE_SELFTEST)/changed.log \
	  || { cat $(MODEL_COMPARE_SELFTEST)/changed.log; echo "the slower tile_ready did not show"; exit 1; }
	@grep -E '^streams +ss +func +input capacitance .* vec_ready +\+1\.00$$' $(MODEL_COMPARE_SELFTEST)/changed.log \
	  || { cat $(MODEL_COMPARE_SELFTEST)/changed.log; echo "the heavier vec_ready did not show"; exit 1; }
	$(call expect_failure,$(call compare_release_models,$(OLD_HANDOFF),$(MODEL_COMPARE_SELFTEST)/missing_pin),$(MODEL_COMPARE_SELFTEST)/missing_pin.log,^FAIL compare_models: .*no pin vec_data\[5\])
	$(call expect_failure,$(call compare_release_models,$(OLD_HANDOFF),$(MODEL_COMPARE_SELFTEST)/missing_table),$(MODEL_COMPARE_SELFTEST)/missing_table.log,^FAIL compare_models: .*reg_ack has 0 rise_transition tables)
	$(call expect_failure,$(call compare_release_models,$(OLD_HANDOFF),$(MODEL_COMPARE_SELFTEST)/short_tables),$(MODEL_COMPARE_SELFTEST)/short_tables.log,^FAIL compare_models: .*load 50 is outside the table (1 to 25))
	$(call compare_release_models,$(OLD_HANDOFF),$(MODEL_COMPARE_SELFTEST)/short_tables) --extrapolate \
	  > $(MODEL_COMPARE_SELFTEST)/extrapolated.log
	@grep -E '^streams +ss +func +clock to output at 50 fF .*\* tile_ready' $(MODEL_COMPARE_SELFTEST)/extrapolated.log \
	  && grep 'extrapolated linearly to 50 fF' $(MODEL_COMPARE_SELFTEST)/extrapolated.log \
	  || { cat $(MODEL_COMPARE_SELFTEST)/extrapolated.log; echo "extrapolation not marked"; exit 1; }
