# Check of the abstract against the final DEF. Included after flow/handoff_timing.mk, which makes the
# abstract.

ABSTRACT_CHECK_DIR = $(HANDOFF_DIR)/checks/abstract
ABSTRACT_CHECK = $(PYTHON) scripts/check_abstract.py --def $(HANDOFF_LAYOUT_DEF) --tech-lef $(TECH_LEF)
ABSTRACT_CASES = $(wildcard tests/cases/abstract/*.py)

.PHONY: check-abstract check-abstract-selftest

check-abstract: $(HANDOFF_ABSTRACT) $(HANDOFF_LAYOUT_DEF) scripts/check_abstract.py
	@mkdir -p $(ABSTRACT_CHECK_DIR)
	$(ABSTRACT_CHECK) --lef $< --report $(ABSTRACT_CHECK_DIR)/abstract.rpt

# Each case writes a changed copy of the abstract, which the check must reject with the problem that
# the case's head names
# $(call abstract_case,NAME,CASE)
define abstract_case
	@grep -q '^# expect: .' $(2) || { echo "$(2): no expect line"; exit 1; }
	$(PYTHON) $(2) $(HANDOFF_ABSTRACT) $(ABSTRACT_CHECK_DIR)/selftest/$(1).lef
	@! cmp -s $(HANDOFF_ABSTRACT) $(ABSTRACT_CHECK_DIR)/selftest/$(1).lef || { echo "$(2) changed nothing"; exit 1; }
	$(call expect_failure,$(ABSTRACT_CHECK) --lef $(ABSTRACT_CHECK_DIR)/selftest/$(1).lef \
	  --report $(ABSTRACT_CHECK_DIR)/selftest/$(1).rpt,$(ABSTRACT_CHECK_DIR)/selftest/$(1).log,^FAIL abstract:)
	@grep -E -m 1 -e '$(shell sed -n 's/^# expect: //p' $(2))' $(ABSTRACT_CHECK_DIR)/selftest/$(1).rpt \
	  || { echo "$(1): the expected problem is not in $(ABSTRACT_CHECK_DIR)/selftest/$(1).rpt"; exit 1; }

endef

check-abstract-selftest: $(HANDOFF_ABSTRACT) $(HANDOFF_LAYOUT_DEF) scripts/check_abstract.py $(ABSTRACT_CASES)
	@test -n "$(ABSTRACT_CASES)" || { echo "no cases in tests/cases/abstract"; exit 1; }
	@mkdir -p $(ABSTRACT_CHECK_DIR)/selftest
	$(foreach case,$(ABSTRACT_CASES),$(call abstract_case,$(basename $(notdir $(case))),$(case)))
