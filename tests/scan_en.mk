# Paths from scan_en in every mode at both corners, on the final netlist and the sign-off's
# parasitics. Shift mode must time every scan flop's and clock gate's test enable and meet them.
# Like the other own checks it reads its inputs as they are and never starts the layout.

SCAN_EN_DIR = $(OWN_CHECK_DIR)/scan_en
SCAN_EN_NETLIST ?= $(abspath $(BUILD)/final/mikkeli_me.v)
SCAN_EN_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
SCAN_EN_MODES = func mbist capture shift tap
SCAN_EN_CORNERS = SS FF
SCAN_EN_REQUIRED = shift
SCAN_EN_JOBS ?= 5
SCAN_EN_LIBS_SS = $(SYNTH_LIBS) $(MACRO_LIBS)
SCAN_EN_LIBS_FF = $(subst _SS_nldm,_FF_nldm,$(SYNTH_LIBS)) $(MACRO_LIBS)

.PHONY: check-scan-en-timing check-scan-en-timing-selftest

# One timer session for each mode and corner
# $(call scan_en_table,OUT_DIR,SDC_DIR,MODE,CORNER)
define scan_en_table
	@mkdir -p $(1)
	@echo "sta: $(1)/$(3)_$(4).log"
	@LIB_FILES="$(SCAN_EN_LIBS_$(4))" NETLIST_FILE=$(SCAN_EN_NETLIST) SPEF_FILE=$(SCAN_EN_SPEF_DIR)/$(4).spef \
	  MODE_SDC=$(2)/mikkeli_me_$(3).sdc MODE=$(3) CORNER=$(4) OUTPUT=$(1)/$(3)_$(4).tsv \
	  sta -threads 1 -no_splash -exit scripts/check_scan_en_timing.tcl > $(1)/$(3)_$(4).log 2>&1 \
	  || { tail -20 $(1)/$(3)_$(4).log; echo "FAIL scan_en_timing: the timer failed in $(3) at $(4)"; exit 1; }
endef

SCAN_EN_TABLES = $(foreach mode,$(SCAN_EN_MODES),$(foreach corner,$(SCAN_EN_CORNERS),$(SCAN_EN_DIR)/$(mode)_$(corner).tsv))

$(SCAN_EN_DIR)/%.tsv: FORCE
	@rm -f $@
	$(call scan_en_table,$(SCAN_EN_DIR),constraints,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)))

scan_en_verdict = $(PYTHON) scripts/check_scan_en_timing.py $(1) --require $(SCAN_EN_REQUIRED) \
  --corners $(2) --report $(3)

check-scan-en-timing:
	@rm -rf $(SCAN_EN_DIR)/*.tsv
	@$(MAKE) --no-print-directory -j$(SCAN_EN_JOBS) $(SCAN_EN_TABLES)
	$(call scan_en_verdict,$(SCAN_EN_TABLES),$(SCAN_EN_CORNERS),$(SCAN_EN_DIR)/scan_en_timing.rpt)

# The check must fail where shift mode holds scan_en by case analysis, on a missing corner and on a
# table with a hold miss
SCAN_EN_SELFTEST = $(SCAN_EN_DIR)/selftest

check-scan-en-timing-selftest:
	@rm -rf $(SCAN_EN_SELFTEST)
	@mkdir -p $(SCAN_EN_SELFTEST)/constraints
	cp constraints/*.tcl constraints/*.sdc $(SCAN_EN_SELFTEST)/constraints/
	sed -i 's/^set scan_en_value ""$$/set scan_en_value 1/' $(SCAN_EN_SELFTEST)/constraints/mikkeli_me_shift.sdc
	@! cmp -s constraints/mikkeli_me_shift.sdc $(SCAN_EN_SELFTEST)/constraints/mikkeli_me_shift.sdc \
	  || { echo "the held copy of the shift SDC is unchanged"; exit 1; }
	$(call scan_en_table,$(SCAN_EN_SELFTEST),$(SCAN_EN_SELFTEST)/constraints,shift,SS)
	$(call expect_failure,$(call scan_en_verdict,$(SCAN_EN_SELFTEST)/shift_SS.tsv,SS,$(SCAN_EN_SELFTEST)/held.rpt),$(SCAN_EN_SELFTEST)/held.log,^FAIL scan_en_timing: .*shift SS setup scan flop SE: 0 of [1-9])
	$(call expect_failure,$(call scan_en_verdict,$(SCAN_EN_SELFTEST)/shift_SS.tsv,SS FF,$(SCAN_EN_SELFTEST)/missing.rpt),$(SCAN_EN_SELFTEST)/missing.log,^FAIL scan_en_timing: .*no max paths of shift mode at FF)
	$(call expect_failure,$(call scan_en_verdict,tests/cases/scan_en/hold_miss.tsv,SS,$(SCAN_EN_SELFTEST)/hold_miss.rpt),$(SCAN_EN_SELFTEST)/hold_miss.log,^FAIL scan_en_timing: .*shift SS hold scan flop SE: slack -2.5 ps at u_b/SE)
	@echo "PASS scan_en timing selftest: the held shift mode, a missing corner and a hold miss fail"
