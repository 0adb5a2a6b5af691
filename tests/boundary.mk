# Boundary cells at the signal ports of the final layout and of the stitched placement. Like the other
# own checks it reads its inputs as they are and never starts the layout.

BOUNDARY_DIR = $(OWN_CHECK_DIR)/boundary
FINAL_NETLIST ?= $(FINAL_DEF:.def=.v)
FINAL_SDC ?= $(FINAL_SPEF:.spef=.sdc)
BOUNDARY_LOAD = 50
BOUNDARY_SPEF = $(BOUNDARY_DIR)/final_$(BOUNDARY_LOAD)fF.spef

.PHONY: check-boundary check-boundary-selftest

# Once a SPEF is read, the timer ignores a later set_load on a port, so the load goes into a copy
define boundary_spef
	@mkdir -p $(BOUNDARY_DIR)
	$(PYTHON) scripts/spef_port_load.py $(FINAL_SPEF) $(BOUNDARY_SPEF) --load $(BOUNDARY_LOAD)
endef

# $(call boundary_timer,NETLIST,OUT_DIR)
define boundary_timer
	@rm -f $(2)/transitions.txt $(2)/boundary.rpt
	@mkdir -p $(2)
	@echo "openroad: $(2)/transitions.log"
	@$(VIEWS) NETLIST_FILE=$(1) SDC_FILE=$(FINAL_SDC) SPEF_FILE=$(BOUNDARY_SPEF) SPEF_PORT_LOAD=$(BOUNDARY_LOAD) \
	  OUTPUT=$(2)/transitions.txt $(OPENROAD) scripts/check_boundary.tcl > $(2)/transitions.log 2>&1 \
	  || { tail -20 $(2)/transitions.log; echo "FAIL boundary: the timer failed, see $(2)/transitions.log"; exit 1; }
endef

# $(call boundary_rule,DEF,NETLIST,OUT_DIR)
boundary_rule = $(PYTHON) scripts/check_boundary.py --def $(1) --netlist $(2) --transitions $(3)/transitions.txt \
  --lef $(CELL_LEFS) $(MACRO_LEFS) --report $(3)/boundary.rpt

check-boundary:
	$(call boundary_spef)
	$(call boundary_timer,$(FINAL_NETLIST),$(BOUNDARY_DIR))
	$(call boundary_rule,$(FINAL_DEF),$(FINAL_NETLIST),$(BOUNDARY_DIR))

# Faults in copies of the final DEF and netlist, each on a port that the unchanged layout does not fail
# for that reason, so the test works on a layout that meets the rule and on one that does not
BOUNDARY_SELFTEST = $(BOUNDARY_DIR)/selftest

check-boundary-selftest:
	$(call boundary_spef)
	$(call boundary_timer,$(FINAL_NETLIST),$(BOUNDARY_SELFTEST)/unchanged)
	-@$(call boundary_rule,$(FINAL_DEF),$(FINAL_NETLIST),$(BOUNDARY_SELFTEST)/unchanged) \
	  > $(BOUNDARY_SELFTEST)/unchanged/boundary.log 2>&1
	@tail -1 $(BOUNDARY_SELFTEST)/unchanged/boundary.log | grep -E '^(PASS|FAIL) boundary: [0-9]' \
	  || { tail -5 $(BOUNDARY_SELFTEST)/unchanged/boundary.log; echo "the unchanged layout gave no verdict on its ports"; exit 1; }
	$(PYTHON) tests/cases/boundary_faults.py make --def $(FINAL_DEF) --netlist $(FINAL_NETLIST) \
	  --baseline $(BOUNDARY_SELFTEST)/unchanged/boundary.rpt --out-def $(BOUNDARY_SELFTEST)/faulted.def \
	  --out-netlist $(BOUNDARY_SELFTEST)/faulted.v --expect $(BOUNDARY_SELFTEST)/expect.txt
	$(call boundary_timer,$(BOUNDARY_SELFTEST)/faulted.v,$(BOUNDARY_SELFTEST)/faulted)
	$(call expect_failure,$(call boundary_rule,$(BOUNDARY_SELFTEST)/faulted.def,$(BOUNDARY_SELFTEST)/faulted.v,$(BOUNDARY_SELFTEST)/faulted),$(BOUNDARY_SELFTEST)/faulted/boundary.log,^FAIL boundary: port count)
	$(PYTHON) tests/cases/boundary_faults.py verify --baseline $(BOUNDARY_SELFTEST)/unchanged/boundary.rpt \
	  --faulted $(BOUNDARY_SELFTEST)/faulted/boundary.rpt --expect $(BOUNDARY_SELFTEST)/expect.txt
	@mkdir -p $(BOUNDARY_SELFTEST)/cut
	@head -n -1 $(BOUNDARY_SELFTEST)/unchanged/transitions.txt > $(BOUNDARY_SELFTEST)/cut/transitions.txt
	$(call expect_failure,$(call boundary_rule,$(FINAL_DEF),$(FINAL_NETLIST),$(BOUNDARY_SELFTEST)/cut),$(BOUNDARY_SELFTEST)/cut/boundary.log,^FAIL boundary: check could not run)

# Release 1.1's layout, which the second ECO starts from, has no boundary cells: the check must fail
# on it and name the ports that break the rule
BOUNDARY_RELEASE_1_1 = $(BOUNDARY_DIR)/release_1.1
.PHONY: check-boundary-release-1.1
check-boundary-release-1.1: $(ECO_FINAL)/mikkeli_me.def
	$(call expect_failure,$(MAKE) --no-print-directory check-boundary FINAL_DEF=$(ECO_FINAL)/mikkeli_me.def \
	  FINAL_SPEF=$(ECO_RESULTS)/6_final.spef BOUNDARY_DIR=$(BOUNDARY_RELEASE_1_1),$(BOUNDARY_RELEASE_1_1).log,^FAIL boundary: 164 ports break the rule: reg_addr\[0\] )
	@grep -q 'scan_out\[15\] ' $(BOUNDARY_RELEASE_1_1)/boundary.rpt
	@tail -5 $(BOUNDARY_RELEASE_1_1)/boundary.rpt | head -2
	@echo "PASS boundary on release 1.1: the check fails it and names its 164 ports"

# Same rule on the stitched placement, timed on the wires that the placement estimates. The placement
# is read as it stands, so build it first with make place.
BOUNDARY_PLACED = $(BOUNDARY_DIR)/placed
PLACED_SDC = $(ORFS_RESULTS)/3_place.sdc
PLACED_SPEF = $(BOUNDARY_PLACED)/3_place.spef
PLACED_BOUNDARY = FINAL_DEF=$(PLACED_DEF) FINAL_SDC=$(PLACED_SDC) FINAL_SPEF=$(PLACED_SPEF) \
  BOUNDARY_DIR=$(BOUNDARY_PLACED) BOUNDARY_SPEF=$(BOUNDARY_PLACED)/placed_$(BOUNDARY_LOAD)fF.spef

.PHONY: check-boundary-placed check-boundary-placed-selftest placed-parasitics
placed-parasitics:
	@mkdir -p $(BOUNDARY_PLACED)
	@for file in $(ORFS_RESULTS)/3_place.odb $(PLACED_DEF) $(PLACED_DEF:.def=.v) $(PLACED_SDC); do \
	  test -s $$file || { echo "FAIL boundary: no $$file, run make place first"; exit 1; }; \
	done
	$(call run_layout,flow/place_parasitics.tcl,$(BOUNDARY_PLACED)/parasitics.log,$(VIEWS) \
	  INPUT_DB=$(ORFS_RESULTS)/3_place.odb SDC_FILE=$(PLACED_SDC) SPEF_FILE=$(PLACED_SPEF))

check-boundary-placed: placed-parasitics
	$(MAKE) --no-print-directory check-boundary $(PLACED_BOUNDARY)

check-boundary-placed-selftest: placed-parasitics
	$(MAKE) --no-print-directory check-boundary-selftest $(PLACED_BOUNDARY)
