# Older releases rebuilt from their own commits, each in a detached worktree under $(BUILD)/releases,
# and the checks that tie release 2.0's source and frozen start to release 1.2

PYTHON ?= python3
RELEASES_DIR = $(abspath $(BUILD))/releases

# $(call release_worktree,RELEASE,COMMIT)
# Reuses a worktree at the right commit and refuses one at any other. Prune drops the record of a
# worktree whose folder was removed, which would otherwise block the new one.
define release_worktree
	@git cat-file -e '$(2)^{commit}' 2>/dev/null \
	  || { echo "FAIL release $(1): commit $(2) is not in this repository (a clone with full history is needed)"; exit 1; }
	@tree=$(RELEASES_DIR)/$(1); want=$$(git rev-parse '$(2)^{commit}'); \
	  if [ -e $$tree ]; then \
	    top=$$(git -C $$tree rev-parse --show-toplevel 2>/dev/null) && [ "$$top" = "$$(realpath $$tree)" ] \
	      || { echo "FAIL release $(1): $$tree exists but is no git worktree"; exit 1; }; \
	    have=$$(git -C $$tree rev-parse HEAD); \
	    [ "$$have" = "$$want" ] || { echo "FAIL release $(1): $$tree is at $$have, not at $$want"; exit 1; }; \
	    echo "release $(1): reusing $$tree at $(2)"; \
	  else \
	    mkdir -p $(RELEASES_DIR); git worktree prune; \
	    git worktree add --detach $$tree $$want; \
	  fi
endef

# The release's make must not see this make's command-line variables (BUILD, RELEASE and the like),
# which make passes on both in MAKEFLAGS and in the environment.
COMMAND_LINE_VARIABLES = $(foreach setting,$(MAKEOVERRIDES),$(if $(findstring =,$(setting)),$(firstword $(subst :, ,$(subst =, ,$(setting))))))
release_make = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(addprefix -u ,$(COMMAND_LINE_VARIABLES)) $(MAKE) --no-print-directory -C $(RELEASES_DIR)/$(1) $(2) THREADS=$(THREADS)

# $(call release_rule,RELEASE,COMMIT,TARGET,DEF,SHA256)
define release_rule
.PHONY: release-$(1)
release-$(1):
	$$(call release_worktree,$(1),$(2))
	$$(call release_make,$(1),$(3))
	@def=$(RELEASES_DIR)/$(1)/$(4); sum=$$$$(sha256sum $$$$def | cut -d' ' -f1); \
	  if [ "$$$$sum" = $(5) ]; then echo "PASS release $(1) build: $$$$def has release $(1)'s SHA-256 ($$$$sum)"; \
	  else echo "FAIL release $(1) build: $$$$def has SHA-256 '$$$$sum', release $(1)'s is $(5)"; exit 1; fi
endef

$(eval $(call release_rule,1.0.1,735e671,final,build/final/mikkeli_me.def,fb969ff826a7fdefbf1361a3248fd0ac9b2008fd38c3964f8a79acc607d2fb82))
$(eval $(call release_rule,1.1,b2d5364,eco-final,build/eco1/final/mikkeli_me.def,fe2499a04ccf3a787364f33e75d470713152d96f1479f9aa7097db6cf7761173))
$(eval $(call release_rule,1.2,6a25144,eco2-final,build/eco2/final/mikkeli_me.def,04ca482893c2258e76dc2acd50591a309107361599533d9daea7303c458c09fe))

# Release 1.2's patched copy of the source alone
RELEASE_1_2_TREE = $(RELEASES_DIR)/1.2/build/eco1/tree
.PHONY: release-1.2-tree
release-1.2-tree:
	$(call release_worktree,1.2,6a25144)
	$(call release_make,1.2,eco-tree)

# Source against release 1.2's patched copy, whose design.json names its files under the copy
SOURCE_CHECK = $(PYTHON) scripts/check_source.py --copy-prefix build/eco1/tree/
SOURCE_SELFTEST = $(BUILD)/source-selftest

.PHONY: check-source check-source-selftest
check-source: release-1.2-tree
	$(SOURCE_CHECK) --tree . --copy $(RELEASE_1_2_TREE)

# A copy with one changed line, one with a missing file and a missing copy must each fail
check-source-selftest: release-1.2-tree
	@rm -rf $(SOURCE_SELFTEST)
	@mkdir -p $(SOURCE_SELFTEST)
	cp -r $(RELEASE_1_2_TREE) $(SOURCE_SELFTEST)/changed
	sed -i -f tests/cases/source/one_line.sed $(SOURCE_SELFTEST)/changed/rtl/me_reg_port.sv
	@! cmp -s $(RELEASE_1_2_TREE)/rtl/me_reg_port.sv $(SOURCE_SELFTEST)/changed/rtl/me_reg_port.sv
	$(call expect_failure,$(SOURCE_CHECK) --tree . --copy $(SOURCE_SELFTEST)/changed,$(SOURCE_SELFTEST)/changed.log,^FAIL source: rtl/me_reg_port.sv differs)
	cp -r $(RELEASE_1_2_TREE) $(SOURCE_SELFTEST)/missing
	rm $(SOURCE_SELFTEST)/missing/tb/me_vector_sink.sv
	$(call expect_failure,$(SOURCE_CHECK) --tree . --copy $(SOURCE_SELFTEST)/missing,$(SOURCE_SELFTEST)/missing.log,^FAIL source: tb/me_vector_sink.sv is missing from the copy)
	$(call expect_failure,$(SOURCE_CHECK) --tree . --copy $(SOURCE_SELFTEST)/none,$(SOURCE_SELFTEST)/none.log,^FAIL source: no folder)

# Release 1.2's pins, rows and outline as the frozen start of later layouts
REDUCED_START = signoff/release_1.2_reduced.def
REDUCED_DIR = $(BUILD)/reduced
reduce_release_1_2 = $(PYTHON) scripts/reduce_def.py $(RELEASES_DIR)/1.2/build/eco2/final/mikkeli_me.def $(1) --release 1.2

# $(call compare_reduced,GENERATED,COMMITTED)
compare_reduced = ( if cmp -s $(1) $(2); then echo "PASS reduced start: $(1) equals $(2)"; \
  else echo "FAIL reduced start: $(1) differs from $(2)"; diff $(2) $(1) | head -8; exit 1; fi )

.PHONY: check-reduced-start check-reduced-start-selftest
check-reduced-start: release-1.2
	@mkdir -p $(REDUCED_DIR)
	$(call reduce_release_1_2,$(REDUCED_DIR)/release_1.2_reduced.def)
	@$(call compare_reduced,$(REDUCED_DIR)/release_1.2_reduced.def,$(REDUCED_START))

# The committed start with one pin moved must not compare equal
check-reduced-start-selftest:
	@mkdir -p $(REDUCED_DIR)/selftest
	sed -f tests/cases/reduced/move_pin.sed $(REDUCED_START) > $(REDUCED_DIR)/selftest/moved_pin.def
	$(call expect_failure,$(call compare_reduced,$(REDUCED_DIR)/selftest/moved_pin.def,$(REDUCED_START)),$(REDUCED_DIR)/selftest/moved_pin.log,^FAIL reduced start: )
	@grep -q '^> .*FIXED ( 42 38796 )' $(REDUCED_DIR)/selftest/moved_pin.log || { cat $(REDUCED_DIR)/selftest/moved_pin.log; echo "the moved pin is not shown"; exit 1; }

# Port paths of each interface and the register port's cone: release 2.0's final layout at placement
# estimates and on the extracted wires, and release 1.2's from its build, by the same script
REV2_REPORTS = $(BUILD)/rev2/reports
REV2_TIMING_STEPS = $(foreach rc,placement routed,$(foreach mode,func shift tap,$(rc)_$(mode)))
REV2_TIMING = $(foreach step,$(REV2_TIMING_STEPS),$(REV2_REPORTS)/ports_$(step).rpt)
rev2_rc_placement = placement
rev2_rc_routed = $(FINAL_SPEF)

$(REV2_REPORTS)/ports_%.rpt: $(BUILD)/final/mikkeli_me.def eco/boundary_timing.tcl eco/eco_load.tcl
	@mkdir -p $(@D)
	$(call run_layout,eco/boundary_timing.tcl,$(REV2_REPORTS)/ports_$*.log,$(ECO_VIEWS) \
	  SDC_FILE=constraints/mikkeli_me_$(call eco2_word,$*,2).sdc INPUT_DB=$(ORFS_RESULTS)/6_final.odb \
	  PARASITICS=$(rev2_rc_$(call eco2_word,$*,1)) INTERFACES="$(eco2_interfaces_$(call eco2_word,$*,2))" \
	  OUTPUT_LOADS="4 50" REPORT=$@ TITLE="release 2.0 $(subst _, ,$*) by eco/boundary_timing.tcl")

RELEASE_1_2_TIMING = $(foreach step,$(REV2_TIMING_STEPS),build/eco2/reports/ports_eco_$(step).rpt)

.PHONY: rev2-timing
rev2-timing: $(REV2_TIMING) release-1.2
	$(call release_make,1.2,$(RELEASE_1_2_TIMING))
	@for step in $(REV2_TIMING_STEPS); do \
	  echo "== $$step"; cat $(RELEASES_DIR)/1.2/build/eco2/reports/ports_eco_$$step.rpt $(REV2_REPORTS)/ports_$$step.rpt; done

# Release 1.2's pin table and abstract from its rebuilt layout, against this build's hand-off
RELEASE_1_2_HANDOFF = $(RELEASES_DIR)/1.2/build/handoff

.PHONY: release-1.2-views compare-release-1.2-views compare-release-1.2-views-selftest
release-1.2-views: release-1.2
	$(call release_make,1.2,handoff-pins handoff-abstract)

compare-release-1.2-views: release-1.2-views
	$(MAKE) --no-print-directory compare-release-views OLD_HANDOFF=$(RELEASE_1_2_HANDOFF)

compare-release-1.2-views-selftest: release-1.2-views
	$(MAKE) --no-print-directory compare-release-views-selftest OLD_HANDOFF=$(RELEASE_1_2_HANDOFF)
