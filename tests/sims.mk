# Simulation checks: memory BIST through the TAP, four-state reset and scan shift

BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
SIMS_DEFAULT_GOAL := $(.DEFAULT_GOAL)

include tools/sims.mk

# Design under test: rtl, synth, placed or final. SIM_NETLIST and SCAN_CHAIN_FILE may name copies
# elsewhere, so that a netlist can be simulated while the layout writes a new one.
SIM_DESIGN ?= rtl
SIM_BUILD = $(BUILD)/sims/$(SIM_DESIGN)
SIM_RTL_SOURCES = $(or $(RTL_FILES),$(wildcard rtl/*.sv))
SRAM_MODELS = $(wildcard tb/models/*.v)
ORFS_RESULTS ?= $(abspath $(BUILD))/results/asap7/mikkeli_me/base
SIM_NETLIST_synth = $(BUILD)/synth/mikkeli_me.v
SIM_NETLIST_placed = $(ORFS_RESULTS)/3_place.v
SIM_NETLIST_final = $(BUILD)/final/mikkeli_me.v
SIM_NETLIST ?= $(SIM_NETLIST_$(SIM_DESIGN))
SIM_DESIGN_SOURCES = $(if $(filter rtl,$(SIM_DESIGN)),$(SIM_RTL_SOURCES),$(SIM_NETLIST)) $(SRAM_MODELS)

# Cell models, read from the kit at run time. The kit models the regular
# threshold cells only, so the other flavours are renamed copies without the
# shared primitives.
CELL_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
SIM_CELL_DIR = $(BUILD)/sims/cells
SIM_CELL_LIBRARIES = $(foreach vt,R L SL,$(SIM_CELL_DIR)/asap7_$(vt).v)

$(SIM_CELL_DIR)/asap7_R.v:
	mkdir -p $(@D)
	cat $(CELL_MODEL_DIR)/asap7sc7p5t_*.v $(CELL_MODEL_DIR)/empty.v > $@

$(SIM_CELL_DIR)/asap7_%.v: $(SIM_CELL_DIR)/asap7_R.v
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $< > $@

# Runs a bench and keeps its log with the exit status as the last line
# $(call sim_run,TOP,SOURCES,PLUSARGS,LOG)
define sim_run
	mkdir -p $(dir $(4))
	status=0; $(call simulate,$(1),$(2),$(SIM_CELL_LIBRARIES),$(3),$(4).run) || status=$$?; \
	  echo "simulator exit status $$status" >> $(4).run
	mv $(4).run $(4)
endef

# Passes when the log ends in exit status 0 and holds the bench's PASS line
# $(call sim_passed,LOG,NAME)
define sim_passed
	@grep -h "^$(2) RESULT" $(1) || { tail -20 $(1); echo "$(2): no result line"; exit 1; }
	@grep -q "^simulator exit status 0$$" $(1) && grep -q "^$(2) RESULT .*result=PASS" $(1) \
	  || { grep -h "ERROR" $(1) | head -20; echo "$(2) check failed, log $(1)"; exit 1; }
endef

# Copy of the RTL list with the file named by a fault case changed by it
# $(call mutate,CASE,DIR)
define mutate
	rm -rf $(2)
	mkdir -p $(2)
	target=$$(sed -n 's/^# file: //p' $(1)); \
	  perl -0777 -p $(1) $$target > $(2)/$$(basename $$target); \
	  if cmp -s $$target $(2)/$$(basename $$target); then echo "$(1) leaves $$target unchanged"; exit 1; fi; \
	  for file in $(SIM_RTL_SOURCES); do \
	    if [ $$(basename $$file) = $$(basename $$target) ]; then echo $(2)/$$(basename $$target); else echo $$file; fi; \
	  done > $(2)/sources; \
	  grep -q "^$(2)/" $(2)/sources || { echo "$$target is not in the RTL list"; exit 1; }
endef

# Passes when a run on a fault case failed with the message the case expects
# $(call sim_failed,CASE,LOG)
define sim_failed
if grep -q "^simulator exit status 0$$" $(2); then echo "$(1): not detected, log $(2)"; exit 1; fi; \
	expect=$$(sed -n 's/^# expect: //p' $(1)); \
	grep -E -m 1 "$$expect" $(2) || { echo "$(1): failed without '$$expect', log $(2)"; exit 1; }; \
	echo "$(1): detected"
endef

.PHONY: sims sims-selftest mbist-sim mbist-sim-selftest reset-sim reset-sim-selftest scan-sim scan-sim-selftest \
  netlist-sim-selftest
sims: mbist-sim reset-sim
sims-selftest: mbist-sim-selftest reset-sim-selftest scan-sim-selftest

# Memory BIST: a clean run and a stuck bit in each macro, named by its wrapper instance. The run
# u_cand_late sets bit 0 of the candidate memory's last word only after its fifth write, the w0 of
# the fifth March element, so that only the final r0 pass can find it.
MBIST_BENCH = tests/mbist/mbist_tb.sv tests/mbist/tap_master.sv
MBIST_FAULTS = u_tile0a u_tile0b u_tile1a u_tile1b u_tr0 u_tr1 u_tr2 u_tr3 u_sp0 u_sp1 u_sp2 u_sp3 u_besterr u_cand
MBIST_LATE_FAULT = +sram_fault=u_cand +sram_fault_word=255 +sram_fault_after=5
MBIST_LOGS = $(foreach run,clean $(MBIST_FAULTS) u_cand_late,$(SIM_BUILD)/mbist/$(run).log)
mbist_args = $(if $(filter clean,$(1)),,$(if $(filter u_cand_late,$(1)),$(MBIST_LATE_FAULT),+sram_fault=$(1)))

$(SIM_BUILD)/mbist/%.log: $(MBIST_BENCH) $(SIM_DESIGN_SOURCES) $(SIM_CELL_LIBRARIES)
	$(call sim_run,mbist_tb,$(MBIST_BENCH) $(SIM_DESIGN_SOURCES),$(call mbist_args,$*),$@)

mbist-sim: $(MBIST_LOGS)
	$(PYTHON) tests/mbist/table.py $^

MBIST_FAULT_CASES = $(wildcard tests/cases/mbist_faults/*.pl)
MBIST_SELFTEST = $(BUILD)/sims/selftest/mbist

$(MBIST_SELFTEST)/%.log: tests/cases/mbist_faults/%.pl $(MBIST_BENCH) $(SIM_RTL_SOURCES) $(SRAM_MODELS) $(SIM_CELL_LIBRARIES)
	$(call mutate,$<,$(MBIST_SELFTEST)/$*)
	$(call sim_run,mbist_tb,$(MBIST_BENCH) $$(cat $(MBIST_SELFTEST)/$*/sources) $(SRAM_MODELS),$$(sed -n 's/^# args: //p' $<),$@)

mbist-sim-selftest: $(patsubst tests/cases/mbist_faults/%.pl,$(MBIST_SELFTEST)/%.log,$(MBIST_FAULT_CASES))
	@$(foreach case,$(MBIST_FAULT_CASES),$(call sim_failed,$(case),$(MBIST_SELFTEST)/$(basename $(notdir $(case))).log);)

# Four-state reset with vec_ready low; RESET_ARGS=+reset_cycles=N changes the 6 cycles of rst_n low,
# and RESET_ARGS=+peak_min adds the PEAK_MIN read (release 1.1 on)
RESET_BENCH = tests/reset/reset_tb.sv tests/mbist/tap_master.sv
RESET_STITCHED = $(if $(filter placed final,$(SIM_DESIGN)),+scan_stitched)

$(SIM_BUILD)/reset/reset.log: $(RESET_BENCH) $(SIM_DESIGN_SOURCES) $(SIM_CELL_LIBRARIES)
	$(call sim_run,reset_tb,$(RESET_BENCH) $(SIM_DESIGN_SOURCES),$(RESET_ARGS) $(RESET_STITCHED),$@)

reset-sim: $(SIM_BUILD)/reset/reset.log
	$(call sim_passed,$<,RESET)

RESET_FAULT_CASES = $(wildcard tests/cases/reset_faults/*.pl)
RESET_SELFTEST = $(BUILD)/sims/selftest/reset

$(RESET_SELFTEST)/%.log: tests/cases/reset_faults/%.pl $(RESET_BENCH) $(SIM_RTL_SOURCES) $(SRAM_MODELS) $(SIM_CELL_LIBRARIES)
	$(call mutate,$<,$(RESET_SELFTEST)/$*)
	$(call sim_run,reset_tb,$(RESET_BENCH) $$(cat $(RESET_SELFTEST)/$*/sources) $(SRAM_MODELS),,$@)

reset-sim-selftest: $(patsubst tests/cases/reset_faults/%.pl,$(RESET_SELFTEST)/%.log,$(RESET_FAULT_CASES))
	@$(foreach case,$(RESET_FAULT_CASES),$(call sim_failed,$(case),$(RESET_SELFTEST)/$(basename $(notdir $(case))).log);)

# A fault made in the netlist itself, which the four-state run of that netlist must see
NETLIST_FAULT_CASES = $(wildcard tests/cases/netlist_faults/*.sed)
NETLIST_SELFTEST = $(SIM_BUILD)/selftest

$(NETLIST_SELFTEST)/%.log: tests/cases/netlist_faults/%.sed $(RESET_BENCH) $(SIM_NETLIST) $(SRAM_MODELS) $(SIM_CELL_LIBRARIES)
	mkdir -p $(@D)/$*
	sed -f $< $(SIM_NETLIST) > $(@D)/$*/mikkeli_me.v
	@if cmp -s $(SIM_NETLIST) $(@D)/$*/mikkeli_me.v; then echo "$< changes nothing"; exit 1; fi
	$(call sim_run,reset_tb,$(RESET_BENCH) $(@D)/$*/mikkeli_me.v $(SRAM_MODELS),$(RESET_STITCHED),$@)

netlist-sim-selftest: $(patsubst tests/cases/netlist_faults/%.sed,$(NETLIST_SELFTEST)/%.log,$(NETLIST_FAULT_CASES))
	@test "$(SIM_DESIGN)" != rtl || { echo "SIM_DESIGN names no netlist"; exit 1; }
	@$(foreach case,$(NETLIST_FAULT_CASES),$(call sim_failed,$(case),$(NETLIST_SELFTEST)/$(basename $(notdir $(case))).log);)

# Scan shift through every chain of a stitched netlist, the final one unless SIM_DESIGN names the
# placed one
SCAN_BENCH = tests/scan/scan_tb.sv tests/mbist/tap_master.sv
SCAN_DESIGN = $(if $(filter placed,$(SIM_DESIGN)),placed,final)
SCAN_NETLIST ?= $(if $(filter placed final,$(SIM_DESIGN)),$(SIM_NETLIST),$(SIM_NETLIST_final))
SCAN_CHAIN_FILE_placed = $(ORFS_RESULTS)/scan_chains.rpt
SCAN_CHAIN_FILE_final = $(BUILD)/final/scan_chains.rpt
SCAN_CHAIN_FILE ?= $(SCAN_CHAIN_FILE_$(SCAN_DESIGN))
SCAN_BUILD = $(BUILD)/sims/$(SCAN_DESIGN)/scan

# The definition is copied first, so that the hand-off takes exactly the file that was simulated
$(SCAN_BUILD)/scan.log: $(SCAN_BENCH) $(SCAN_NETLIST) $(SCAN_CHAIN_FILE) tests/scan/chains.py $(SRAM_MODELS) $(SIM_CELL_LIBRARIES)
	mkdir -p $(@D)
	cp $(SCAN_CHAIN_FILE) $(@D)/scan_chains.rpt
	$(PYTHON) tests/scan/chains.py $(@D)/scan_chains.rpt --netlist $(SCAN_NETLIST) --args $(@D)/chains.args
	$(call sim_run,scan_tb,$(SCAN_BENCH) $(SCAN_NETLIST) $(SRAM_MODELS),$$(cat $(@D)/chains.args),$@)

scan-sim: $(SCAN_BUILD)/scan.log
	$(call sim_passed,$<,SCAN)

# Hand-made netlist: passes as it is, and fails with each fault case applied
SCAN_CASE = tests/cases/scan_tiny
SCAN_CASE_SOURCES = rtl/me_tap.sv rtl/me_sync.sv
SCAN_SELFTEST = $(BUILD)/sims/selftest/scan
SCAN_FAULT_CASES = $(wildcard $(SCAN_CASE)/*.sed)

$(SCAN_SELFTEST)/%.log: $(SCAN_CASE)/mikkeli_me.v $(SCAN_CASE)/scan_chains.rpt $(SCAN_FAULT_CASES) $(SCAN_BENCH) \
    tests/scan/chains.py $(SCAN_CASE_SOURCES) $(SIM_CELL_LIBRARIES)
	rm -rf $(@D)/$*
	mkdir -p $(@D)/$*
	cp $(SCAN_CASE)/mikkeli_me.v $(SCAN_CASE)/scan_chains.rpt $(@D)/$*/
	@if [ $* != good ]; then \
	  case $$(sed -n 's/^# target: //p' $(SCAN_CASE)/$*.sed) in \
	    netlist) sed -f $(SCAN_CASE)/$*.sed $(SCAN_CASE)/mikkeli_me.v > $(@D)/$*/mikkeli_me.v ;; \
	    chains) sed -f $(SCAN_CASE)/$*.sed $(SCAN_CASE)/scan_chains.rpt > $(@D)/$*/scan_chains.rpt ;; \
	    *) echo "$(SCAN_CASE)/$*.sed names no target"; exit 1 ;; \
	  esac; \
	  if cmp -s $(SCAN_CASE)/mikkeli_me.v $(@D)/$*/mikkeli_me.v && cmp -s $(SCAN_CASE)/scan_chains.rpt $(@D)/$*/scan_chains.rpt; \
	  then echo "$(SCAN_CASE)/$*.sed changes nothing"; exit 1; fi; \
	fi
	@if $(PYTHON) tests/scan/chains.py $(@D)/$*/scan_chains.rpt --netlist $(@D)/$*/mikkeli_me.v \
	    --args $(@D)/$*/chains.args > $(@D)/$*/chains.log 2>&1; then \
	  $(call simulate,scan_tb,$(SCAN_BENCH) $(@D)/$*/mikkeli_me.v $(SCAN_CASE_SOURCES),$(SIM_CELL_LIBRARIES),$$(cat $(@D)/$*/chains.args),$@.run) \
	    && status=0 || status=$$?; \
	else \
	  cp $(@D)/$*/chains.log $@.run; status=chains; \
	fi; \
	echo "simulator exit status $$status" >> $@.run
	mv $@.run $@

scan-sim-selftest: $(SCAN_SELFTEST)/good.log $(patsubst $(SCAN_CASE)/%.sed,$(SCAN_SELFTEST)/%.log,$(SCAN_FAULT_CASES))
	$(call sim_passed,$(SCAN_SELFTEST)/good.log,SCAN)
	@$(foreach case,$(SCAN_FAULT_CASES),$(call sim_failed,$(case),$(SCAN_SELFTEST)/$(basename $(notdir $(case))).log);)

.DEFAULT_GOAL := $(SIMS_DEFAULT_GOAL)
