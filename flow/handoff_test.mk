# Hand-off views for chip test: the scan chain definition and the TAP instruction map, each handed
# off only as the file that a simulation of the design read and passed. Included after tests/sims.mk.

HANDOFF_DIR ?= $(BUILD)/handoff

.PHONY: handoff-scan-chains handoff-tap-map tap-map-sim tap-map-sim-selftest

# Scan chain definition, the copy that the scan shift simulation of the final netlist ran on
HANDOFF_SCAN_CHAINS = $(HANDOFF_DIR)/mikkeli_me_scan_chains.txt

$(HANDOFF_SCAN_CHAINS): $(SCAN_BUILD)/scan.log
	@test "$(SCAN_DESIGN)" = final || { echo "the hand-off takes the final chains, not the $(SCAN_DESIGN) ones"; exit 1; }
	$(call sim_passed,$<,SCAN)
	mkdir -p $(@D)
	cp $(SCAN_BUILD)/scan_chains.rpt $@

handoff-scan-chains: $(HANDOFF_SCAN_CHAINS)

# TAP instruction map, written from the TAP source. The bench reads its own copy of the map, which
# the hand-off takes once the RTL and the final netlist have both passed on it.
TAP_MAP_SOURCE = rtl/me_tap.sv
TAP_MAP_CSV ?= $(BUILD)/tap_map/mikkeli_me_tap.csv
TAP_MAP_BENCH = tests/tap/tap_map_tb.sv tests/mbist/tap_master.sv
TAP_MAP_BUILD = $(SIM_BUILD)/tap_map

$(BUILD)/tap_map/mikkeli_me_tap.csv: $(TAP_MAP_SOURCE) scripts/tap_map.py
	mkdir -p $(@D)
	$(PYTHON) scripts/tap_map.py --rtl $(TAP_MAP_SOURCE) --csv $@

$(TAP_MAP_BUILD)/tap_map.log: $(TAP_MAP_CSV) scripts/tap_map.py $(TAP_MAP_BENCH) $(SIM_DESIGN_SOURCES) $(SIM_CELL_LIBRARIES)
	mkdir -p $(@D)
	cp $(TAP_MAP_CSV) $(@D)/mikkeli_me_tap.csv
	$(PYTHON) scripts/tap_map.py --plusargs $(@D)/mikkeli_me_tap.csv --out $(@D)/tap_map.args
	$(call sim_run,tap_map_tb,$(TAP_MAP_BENCH) $(SIM_DESIGN_SOURCES),$$(cat $(@D)/tap_map.args),$@)

tap-map-sim: $(TAP_MAP_BUILD)/tap_map.log
	$(call sim_passed,$<,TAP_MAP)

HANDOFF_TAP_MAP = $(HANDOFF_DIR)/mikkeli_me_tap.csv

handoff-tap-map:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) tap-map-sim SIM_DESIGN=rtl
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) tap-map-sim SIM_DESIGN=final
	cmp $(BUILD)/sims/rtl/tap_map/mikkeli_me_tap.csv $(BUILD)/sims/final/tap_map/mikkeli_me_tap.csv
	mkdir -p $(HANDOFF_DIR)
	cp $(BUILD)/sims/final/tap_map/mikkeli_me_tap.csv $(HANDOFF_TAP_MAP)

# Maps with one fact wrong, each of which the bench on the RTL must reject
TAP_MAP_CASES = $(wildcard tests/cases/tap_map/*.csv)
TAP_MAP_SELFTEST = $(BUILD)/sims/selftest/tap_map

$(TAP_MAP_SELFTEST)/%.log: tests/cases/tap_map/%.csv scripts/tap_map.py $(TAP_MAP_BENCH) $(SIM_RTL_SOURCES) $(SRAM_MODELS) \
    $(SIM_CELL_LIBRARIES)
	mkdir -p $(@D)
	$(PYTHON) scripts/tap_map.py --plusargs $< --out $(@D)/$*.args
	$(call sim_run,tap_map_tb,$(TAP_MAP_BENCH) $(SIM_RTL_SOURCES) $(SRAM_MODELS),$$(cat $(@D)/$*.args),$@)

tap-map-sim-selftest: $(patsubst tests/cases/tap_map/%.csv,$(TAP_MAP_SELFTEST)/%.log,$(TAP_MAP_CASES))
	@test -n "$(TAP_MAP_CASES)" || { echo "no cases in tests/cases/tap_map"; exit 1; }
	@for case in $(TAP_MAP_CASES); do \
	  grep -q '^# expect: .' $${case%.csv}.txt || { echo "$$case: no expect line in $${case%.csv}.txt"; exit 1; }; \
	done
	@$(foreach case,$(TAP_MAP_CASES),$(call sim_failed,$(case:.csv=.txt),$(TAP_MAP_SELFTEST)/$(basename $(notdir $(case))).log);)
