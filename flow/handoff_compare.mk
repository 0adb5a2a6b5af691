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

# Pin table and abstract PIN sections of OLD_HANDOFF and NEW_HANDOFF, which must be equal byte for byte
RELEASE_VIEWS_DIR = $(BUILD)/release_views
RELEASE_VIEWS_SELFTEST = $(RELEASE_VIEWS_DIR)/selftest
compare_release_views = $(PYTHON) scripts/compare_release_views.py $(1) $(2)

.PHONY: compare-release-views compare-release-views-selftest

compare-release-views:
	$(require_old_handoff)
	$(call compare_release_views,$(OLD_HANDOFF),$(NEW_HANDOFF))

# OLD_HANDOFF against itself must pass. Copies with clk moved one track in the abstract or in the pin
# table, and a folder without the abstract, must each fail on that view alone.
compare-release-views-selftest:
	$(require_old_handoff)
	@rm -rf $(RELEASE_VIEWS_SELFTEST)
	@mkdir -p $(RELEASE_VIEWS_SELFTEST)/moved_rect $(RELEASE_VIEWS_SELFTEST)/moved_row $(RELEASE_VIEWS_SELFTEST)/no_abstract
	$(call compare_release_views,$(OLD_HANDOFF),$(OLD_HANDOFF)) > $(RELEASE_VIEWS_SELFTEST)/same.log \
	  || { cat $(RELEASE_VIEWS_SELFTEST)/same.log; echo "OLD_HANDOFF differs from itself"; exit 1; }
	@test "$$(grep -c '^PASS release_views ' $(RELEASE_VIEWS_SELFTEST)/same.log)" = 2 \
	  || { cat $(RELEASE_VIEWS_SELFTEST)/same.log; echo "not both views passed"; exit 1; }

	cp $(OLD_HANDOFF)/mikkeli_me_pins.csv $(RELEASE_VIEWS_SELFTEST)/moved_rect/
	sed -f tests/cases/release_views/moved_rect.sed $(OLD_HANDOFF)/mikkeli_me.lef > $(RELEASE_VIEWS_SELFTEST)/moved_rect/mikkeli_me.lef
	@! cmp -s $(OLD_HANDOFF)/mikkeli_me.lef $(RELEASE_VIEWS_SELFTEST)/moved_rect/mikkeli_me.lef \
	  || { echo "moved_rect.sed changed nothing"; exit 1; }
	$(call expect_failure,$(call compare_release_views,$(OLD_HANDOFF),$(RELEASE_VIEWS_SELFTEST)/moved_rect),$(RELEASE_VIEWS_SELFTEST)/moved_rect.log,^FAIL release_views abstract pins: 1 of [0-9]* PIN sections .* clk differs at line 6 of its section)
	@grep -q '^PASS release_views pin table' $(RELEASE_VIEWS_SELFTEST)/moved_rect.log \
	  || { echo "the unchanged pin table did not pass"; exit 1; }

	cp $(OLD_HANDOFF)/mikkeli_me.lef $(RELEASE_VIEWS_SELFTEST)/moved_row/
	sed -f tests/cases/release_views/moved_row.sed $(OLD_HANDOFF)/mikkeli_me_pins.csv > $(RELEASE_VIEWS_SELFTEST)/moved_row/mikkeli_me_pins.csv
	@! cmp -s $(OLD_HANDOFF)/mikkeli_me_pins.csv $(RELEASE_VIEWS_SELFTEST)/moved_row/mikkeli_me_pins.csv \
	  || { echo "moved_row.sed changed nothing"; exit 1; }
	$(call expect_failure,$(call compare_release_views,$(OLD_HANDOFF),$(RELEASE_VIEWS_SELFTEST)/moved_row),$(RELEASE_VIEWS_SELFTEST)/moved_row.log,^FAIL release_views pin table: .* first at line 5: .clk)
	@grep -q '^PASS release_views abstract pins' $(RELEASE_VIEWS_SELFTEST)/moved_row.log \
	  || { echo "the unchanged abstract did not pass"; exit 1; }

	cp $(OLD_HANDOFF)/mikkeli_me_pins.csv $(RELEASE_VIEWS_SELFTEST)/no_abstract/
	$(call expect_failure,$(call compare_release_views,$(OLD_HANDOFF),$(RELEASE_VIEWS_SELFTEST)/no_abstract),$(RELEASE_VIEWS_SELFTEST)/no_abstract.log,^FAIL release_views abstract pins: cannot read)
	@echo "PASS release views selftest: a moved abstract pin, a moved pin-table row and a missing abstract each failed on their view alone"
