# External load on the outputs up to which each interface meets its budget at the slow corner. Like the
# own checks it reads the final views as they are (FINAL_DEF, FINAL_NETLIST, FINAL_SPEF) and never
# starts the layout.

OUTPUT_LOAD_DIR ?= $(OWN_CHECK_DIR)/output_load
OUTPUT_LOADS ?= 4 50 100 200 400
OUTPUT_LOAD_JOBS ?= 4
OUTPUT_LOAD_MODES = func shift tap
output_load_interfaces_func = streams register
output_load_interfaces_shift = scan
output_load_interfaces_tap = tap
OUTPUT_LOAD_OPENROAD = QT_QPA_PLATFORM=offscreen openroad -threads 1 -no_splash -exit
OUTPUT_LOAD_VIEWS = $(VIEWS) NETLIST_FILE=$(abspath $(FINAL_NETLIST))
OUTPUT_LOAD_RESULTS = $(foreach mode,$(OUTPUT_LOAD_MODES),$(foreach load,$(OUTPUT_LOADS),$(OUTPUT_LOAD_DIR)/$(mode)_$(load)fF.txt))
output_load_summary = $(PYTHON) scripts/output_load_reach.py $(1) --libs $(SYNTH_LIBS) --title "$(2)"

.PHONY: output-load-reach output-load-reach-selftest

# Each run starts afresh, since the views are not prerequisites and may change under the same names
output-load-reach:
	@rm -rf $(OUTPUT_LOAD_DIR)
	@mkdir -p $(OUTPUT_LOAD_DIR)
	@$(MAKE) --no-print-directory -j$(OUTPUT_LOAD_JOBS) $(OUTPUT_LOAD_DIR)/reach.rpt
	@cat $(OUTPUT_LOAD_DIR)/reach.rpt

$(OUTPUT_LOAD_DIR)/reach.rpt: $(OUTPUT_LOAD_RESULTS) scripts/output_load_reach.py
	$(call output_load_summary,$(OUTPUT_LOAD_RESULTS),$(abspath $(FINAL_NETLIST))) --report $@ > $(@D)/reach.log \
	  || { cat $(@D)/reach.log; exit 1; }

# Once a SPEF is read, the timer ignores a later set_load on a port, so each load goes into a copy. The
# copies are large and are removed once the timer has read them.
.INTERMEDIATE: $(foreach load,$(OUTPUT_LOADS),$(OUTPUT_LOAD_DIR)/final_$(load)fF.spef)
$(OUTPUT_LOAD_DIR)/final_%fF.spef:
	$(PYTHON) scripts/spef_port_load.py $(FINAL_SPEF) $@ --load $*

# Budgets resolved with the wires read, as sign-off picks the reference register
$(OUTPUT_LOAD_DIR)/%.sdc: constraints/mikkeli_me_%.sdc $(CONSTRAINTS) scripts/output_load_sdc.tcl
	@echo "openroad: $(@D)/$*_sdc.log"
	@$(OUTPUT_LOAD_VIEWS) SDC_FILE=$< SPEF_FILE=$(FINAL_SPEF) OUTPUT=$@ \
	  $(OUTPUT_LOAD_OPENROAD) scripts/output_load_sdc.tcl > $(@D)/$*_sdc.log 2>&1 \
	  || { tail -20 $(@D)/$*_sdc.log; rm -f $@; exit 1; }

define output_load_rule
$(OUTPUT_LOAD_DIR)/$(1)_$(2)fF.txt: $(OUTPUT_LOAD_DIR)/$(1).sdc $(OUTPUT_LOAD_DIR)/final_$(2)fF.spef scripts/output_load_reach.tcl
	@echo "openroad: $(OUTPUT_LOAD_DIR)/$(1)_$(2)fF.log"
	@$(OUTPUT_LOAD_VIEWS) SDC_FILE=$(OUTPUT_LOAD_DIR)/$(1).sdc SPEF_FILE=$(OUTPUT_LOAD_DIR)/final_$(2)fF.spef \
	  SPEF_PORT_LOAD=$(2) INTERFACES="$(output_load_interfaces_$(1))" OUTPUT=$$@ \
	  $(OUTPUT_LOAD_OPENROAD) scripts/output_load_reach.tcl > $(OUTPUT_LOAD_DIR)/$(1)_$(2)fF.log 2>&1 \
	  || { tail -20 $(OUTPUT_LOAD_DIR)/$(1)_$(2)fF.log; rm -f $$@; exit 1; }
endef
$(foreach mode,$(OUTPUT_LOAD_MODES),$(foreach load,$(OUTPUT_LOADS),$(eval $(call output_load_rule,$(mode),$(load)))))

# Bad inputs on the results of output-load-reach: a load missing from the sweep, a cut result, and a
# timer run whose SPEF lacks the load it claims
OUTPUT_LOAD_SELFTEST = $(OUTPUT_LOAD_DIR)/selftest

output-load-reach-selftest:
	@test -f $(OUTPUT_LOAD_DIR)/reach.rpt || { echo "run make output-load-reach first"; exit 1; }
	@mkdir -p $(OUTPUT_LOAD_SELFTEST)
	$(call expect_failure,$(call output_load_summary,$(filter-out %_50fF.txt,$(OUTPUT_LOAD_RESULTS)) \
	  $(OUTPUT_LOAD_DIR)/func_50fF.txt),$(OUTPUT_LOAD_SELFTEST)/missing.log,^FAIL output_load_reach: scan has no result at 50 fF)
	@grep -v '^driver register reg_ack ' $(OUTPUT_LOAD_DIR)/func_100fF.txt > $(OUTPUT_LOAD_SELFTEST)/func_100fF.txt
	$(call expect_failure,$(call output_load_summary,$(filter-out %/func_100fF.txt,$(OUTPUT_LOAD_RESULTS)) \
	  $(OUTPUT_LOAD_SELFTEST)/func_100fF.txt),$(OUTPUT_LOAD_SELFTEST)/cut.log,^FAIL output_load_reach: .*: 32 drivers for the 33 register outputs)
	$(call expect_failure,$(OUTPUT_LOAD_VIEWS) SDC_FILE=$(OUTPUT_LOAD_DIR)/tap.sdc SPEF_FILE=$(FINAL_SPEF) \
	  SPEF_PORT_LOAD=400 INTERFACES=tap OUTPUT=$(OUTPUT_LOAD_SELFTEST)/unloaded.txt \
	  $(OUTPUT_LOAD_OPENROAD) scripts/output_load_reach.tcl,$(OUTPUT_LOAD_SELFTEST)/unloaded.log,less than the 400 fF of the SPEF copy)
