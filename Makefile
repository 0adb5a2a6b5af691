# mikkeli_me implementation flow

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build
RTL_FILELIST ?= rtl/files.f
SDC_FILE ?= constraints/mikkeli_me_func.sdc
CONSTRAINTS = $(sort $(wildcard constraints/*.sdc constraints/*.tcl))
LAYOUT_CONFIG = flow/config.mk
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
WORK_HOME = $(abspath $(BUILD))

include tools/tools.mk

# Libraries at the slow corner, standard cells before macros
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
VT_LIST = LVT RVT
vt_libs = $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz
MACROS = fakeram_256x128 fakeram7_64x256 fakeram_256x64
SYNTH_LIBS = $(foreach vt,$(VT_LIST),$(call vt_libs,$(vt)))
MACRO_LIBS = $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)

# Views for the scripts that run outside the flow. They go to each command's environment alone, because
# the flow sets variables of the same names for itself.
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,L R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
VIEWS = TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" \
  LIB_FILES="$(SYNTH_LIBS) $(MACRO_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS)

RTL_FILES = $(shell sed -e 's/\#.*//' -e '/^[[:space:]]*$$/d' $(RTL_FILELIST) 2>/dev/null)

# A stage reruns only when the content of its inputs changes. The new stamp has a name of its own for
# each shell, since make ci checks the same stamps from two makes at once.
define content_stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { cat $(1); echo '$(2)'; } | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

.PHONY: all synth floorplan place cts route final picture doc-picture routed-picture doc-routed-picture check-constraints check-floorplan \
  check-floorplan-faults equivalence early ci-flow ci-function ci clean FORCE
all: place

# Synthesis
SYNTH_DIR = $(BUILD)/synth
NETLIST = $(SYNTH_DIR)/mikkeli_me.v

SYNTH_INPUTS = $(RTL_FILELIST) $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl
SYNTH_SETTINGS = $(SYNTH_LIBS) $(MACRO_LIBS) $(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(THREADS) $(SYNTH_TOOL_VERSION)

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call content_stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	$(call run_synth,$(SYNTH_DIR),$(RTL_FILELIST))

synth: $(NETLIST)

# Layout stages. Each stamp holds the previous stage's stamp, so a change reruns every later stage.
STAMPS = $(BUILD)/stamps
LAYOUT_SETTINGS = $(LAYOUT_CONFIG) flow/settings.tcl tools/tools.mk tools/layout_hooks.tcl
FLOORPLAN_HOOKS = flow/macros.tcl flow/macro_place.tcl flow/pin_order.tcl flow/pins.tcl flow/tapcell.tcl \
  flow/power.tcl flow/clock_roots.tcl flow/scan_swap.tcl
PLACE_HOOKS = flow/boundary_cells.tcl flow/pin_cells.tcl flow/scan_stitch.tcl flow/place_repair.tcl flow/scan_trace.tcl flow/place_views.tcl
CTS_HOOKS = flow/cts_sram_clocks.tcl flow/cts_repair.tcl flow/mikkeli_me_flow.sdc
FINAL_HOOKS = flow/rc.tcl flow/final_views.tcl
BOTH_CORNERS = CORNERS="slow fast"

$(STAMPS)/floorplan.sha: $(NETLIST) FORCE
	$(call content_stamp,$(NETLIST) $(CONSTRAINTS) $(LAYOUT_SETTINGS) $(FLOORPLAN_HOOKS),$(LAYOUT_DONT_USE) $(THREADS) $(LAYOUT_TOOL_VERSION))

$(ORFS_RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	@mkdir -p $(ORFS_RESULTS)
	cp $(NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	echo 'source $(abspath $(SDC_FILE))' > $(ORFS_RESULTS)/1_2_yosys.sdc
	$(call run_orfs,do-1_synth do-floorplan)

$(STAMPS)/place.sha: $(ORFS_RESULTS)/2_floorplan.odb FORCE
	$(call content_stamp,$(STAMPS)/floorplan.sha $(PLACE_HOOKS),)

$(ORFS_RESULTS)/3_place.odb: $(STAMPS)/place.sha
	$(call run_orfs,do-place)
	@mkdir -p $(BUILD)/final
	cp $(ORFS_RESULTS)/scan_chains.rpt $(BUILD)/final/scan_chains.rpt
	@head -3 $(ORFS_REPORTS)/3_place_timing.rpt

$(STAMPS)/cts.sha: $(ORFS_RESULTS)/3_place.odb FORCE
	$(call content_stamp,$(STAMPS)/place.sha $(CTS_HOOKS),)

$(ORFS_RESULTS)/4_cts.odb: $(STAMPS)/cts.sha
	$(call run_orfs,do-cts,$(BOTH_CORNERS))

$(STAMPS)/route.sha: $(ORFS_RESULTS)/4_cts.odb FORCE
	$(call content_stamp,$(STAMPS)/cts.sha,)

$(ORFS_RESULTS)/5_route.odb: $(STAMPS)/route.sha
	$(call run_orfs,do-route,$(BOTH_CORNERS))

$(STAMPS)/final.sha: $(ORFS_RESULTS)/5_route.odb FORCE
	$(call content_stamp,$(STAMPS)/route.sha $(FINAL_HOOKS),)

$(BUILD)/final/mikkeli_me.def: $(STAMPS)/final.sha
	$(call run_orfs,do-finish do-gds,$(BOTH_CORNERS))
	@mkdir -p $(@D)
	$(call run_layout,flow/final_views.tcl,$(BUILD)/final/final_views.log,$(VIEWS) INPUT_DB=$(ORFS_RESULTS)/6_final.odb OUTPUT_DIR=$(BUILD)/final)
	cp $(ORFS_RESULTS)/6_final.gds $(BUILD)/final/mikkeli_me.gds

$(BUILD)/final/mikkeli_me.v $(BUILD)/final/scan_chains.rpt: $(BUILD)/final/mikkeli_me.def

floorplan: $(ORFS_RESULTS)/2_floorplan.odb
place: $(ORFS_RESULTS)/3_place.odb
cts: $(ORFS_RESULTS)/4_cts.odb
route: $(ORFS_RESULTS)/5_route.odb
final: $(BUILD)/final/mikkeli_me.def

PLACED_DEF = $(ORFS_RESULTS)/3_place.def

# Picture of the placed design
PICTURE = $(BUILD)/images/placed.png

# The layout viewer leaves out cells under a pixel or so, so the picture is drawn large and then
# shrunk to a size that can be committed.
$(PICTURE): $(ORFS_RESULTS)/3_place.odb flow/picture.tcl flow/shrink_png.py
	@mkdir -p $(@D)
	$(call run_openroad,flow/picture.tcl,$(BUILD)/images/picture.log,$(VIEWS) DEF_FILE=$(PLACED_DEF) IMAGE=$(@D)/placed_full.png)
	python3 flow/shrink_png.py --factor 2 $(@D)/placed_full.png $@

picture: $(PICTURE)

doc-picture: $(PICTURE)
	cp $(PICTURE) doc/images/placed.png

# Picture of the routed design
ROUTED_PICTURE = $(BUILD)/images/routed.png

$(ROUTED_PICTURE): $(BUILD)/final/mikkeli_me.def flow/picture.tcl flow/shrink_png.py
	@mkdir -p $(@D)
	$(call run_openroad,flow/picture.tcl,$(BUILD)/images/routed_picture.log,$(VIEWS) DEF_FILE=$< IMAGE=$(@D)/routed_full.png)
	python3 flow/shrink_png.py --factor 3 $(@D)/routed_full.png $@

routed-picture: $(ROUTED_PICTURE)

doc-routed-picture: $(ROUTED_PICTURE)
	cp $(ROUTED_PICTURE) doc/images/routed.png

# Every endpoint constrained, every object of the SDC found, macros legal, supply grids connected
check-constraints: $(ORFS_RESULTS)/3_place.odb
	@mkdir -p $(BUILD)/checks
	$(call run_layout,flow/check_constraints.tcl,$(BUILD)/checks/constraints.log,$(VIEWS) INPUT_DB=$< SDC_FILE=$(SDC_FILE) REPORT=$(BUILD)/checks/constraints.rpt)
	@cat $(BUILD)/checks/constraints.rpt

# Floorplan and scan targets on the placed design
check-floorplan: $(ORFS_RESULTS)/3_place.odb
	@mkdir -p $(BUILD)/checks
	$(call run_openroad,scripts/check_floorplan.tcl,$(BUILD)/checks/floorplan.log,$(VIEWS) DEF_FILE=$(PLACED_DEF) REPORT=$(BUILD)/checks/floorplan.rpt)
	@cat $(BUILD)/checks/floorplan.rpt

# The same check must fail on a placement with known faults, each of them found
check-floorplan-faults: $(ORFS_RESULTS)/3_place.odb
	@mkdir -p $(BUILD)/checks
	@if $(VIEWS) DEF_FILE=$(PLACED_DEF) FAULTS=tests/cases/floorplan_faults.tcl REPORT=$(BUILD)/checks/floorplan_faults.rpt \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/checks/floorplan_faults.log 2>&1; \
	  then echo "injected faults were not detected"; exit 1; fi
	@test -s $(BUILD)/checks/floorplan_faults.rpt || { tail -20 $(BUILD)/checks/floorplan_faults.log; exit 1; }
	@cat $(BUILD)/checks/floorplan_faults.rpt
	@expected=$$(sed -n 's/^# expect: //p' tests/cases/floorplan_faults.tcl); test -n "$$expected"; \
	  for check in $$expected; do \
	    grep -q "^FAIL $$check:" $(BUILD)/checks/floorplan_faults.rpt || { echo "fault in $$check not detected"; exit 1; }; \
	  done
	@echo "every injected fault was detected"

# Placed netlist against the RTL
equivalence: $(ORFS_RESULTS)/3_place.odb $(NETLIST)
	$(call prove_equivalence,$(ORFS_RESULTS)/3_place.v,$(BUILD)/equivalence)

# Sign-off's early checks on the placed design
early: $(ORFS_RESULTS)/3_place.odb
	signoff run signoff/mikkeli_me_rev2.toml --early $(PLACED_DEF) --out $(BUILD)/signoff-early \
	  > $(BUILD)/signoff-early.log 2>&1 || { tail -40 $(BUILD)/signoff-early.log; exit 1; }
	@tail -3 $(BUILD)/signoff-early.log

ci-flow: synth floorplan place picture check-constraints check-floorplan check-floorplan-faults check-boundary-placed \
  equivalence early

# Which release the sign-off, the own checks and the hand-off judge
include eco/release.mk

# Simulation checks
include tests/sims.mk

# Whole sign-off with the own checks
include tests/signoff.mk
include tests/boundary.mk
include tests/scan_en.mk

# Power of the final layout by unit and by group
include tests/power.mk

# Hand-off views for chip integration and their checks
include flow/handoff.mk
include flow/handoff_timing.mk
include flow/handoff_abstract.mk
include flow/handoff_test.mk
include flow/handoff_compare.mk
include flow/output_load.mk

# Release 1.1: the functional ECO on the released layout
include eco/eco.mk

# Release 1.2: boundary cells at the ports, a second ECO on release 1.1's layout
include eco/eco2.mk

# Earlier releases built from their release commits, the source check and the reduced frozen start
include eco/releases.mk

# Function: sign-off's lock, design, bench, mutants and coverage checks on the RTL
ci-function:
	@mkdir -p $(BUILD)
	signoff run signoff/mikkeli_me_rev2.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff-function \
	  > $(BUILD)/signoff-function.log 2>&1 || { tail -40 $(BUILD)/signoff-function.log; exit 1; }
	@tail -3 $(BUILD)/signoff-function.log

# The test command of the README: three groups side by side, each in order. The function group also
# compares the source with release 1.2's patched copy; the layout group takes the new source to a
# stitched placement and checks it.
CI_CHECKS = sims sims-selftest check-cell-count-selftest check-slvt-share-selftest check-routed-area-selftest \
  check-pin-order-selftest check-handoff-netlist-selftest tap-map-sim tap-map-sim-selftest
.PHONY: ci-group-function ci-group-checks ci-group-layout
ci:
	$(MAKE) --no-print-directory -j3 ci-group-function ci-group-checks ci-group-layout

ci-group-function:
	$(MAKE) --no-print-directory -j1 ci-function check-source check-source-selftest check-reduced-start-selftest

ci-group-checks:
	$(MAKE) --no-print-directory -j1 $(CI_CHECKS)

ci-group-layout:
	$(MAKE) --no-print-directory -j1 ci-flow

clean:
	rm -rf $(SYNTH_DIR) $(STAMPS) $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects \
	  $(BUILD)/final $(BUILD)/images $(BUILD)/checks $(BUILD)/equivalence $(BUILD)/signoff-early*
