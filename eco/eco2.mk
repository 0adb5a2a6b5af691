# Release 1.2: boundary cells at the signal ports, as a second ECO on the routed layout of release 1.1
#
# Release 1.0.1's layout and the first ECO are built as before (eco/eco.mk). The second ECO starts
# from the final database of the first, whose DEF must have release 1.1's checksum:
#   eco2-start     release 1.1's final DEF has its checksum
#   eco2-patch     pin cells at the ports (eco/boundary_patch.tcl)
#   eco2-equiv     the patched netlist against release 1.1's final netlist, before any layout work
#   eco2-place     pin cells in free sites at their pins (eco/eco_place.tcl)
#   eco2-route     incremental routing, hold repair at the ECO's endpoints, setup repair by changing
#                  cells in place on the port paths, fill (eco/eco_route.tcl, eco/boundary_settings.tcl)
#   eco2-final     final report, GDS and final views

ECO2 = eco2
ECO2_DIR = $(BUILD)/$(ECO2)
ECO2_FINAL = $(ECO2_DIR)/final
ECO2_RESULTS = $(WORK_HOME)/results/asap7/mikkeli_me/$(ECO2)
ECO2_LOGS = $(WORK_HOME)/logs/asap7/mikkeli_me/$(ECO2)
ECO2_REPORTS = $(ECO2_DIR)/reports
ECO2_STAMPS = $(ECO2_DIR)/stamps
RELEASE_1_1_DEF_SHA256 = fe2499a04ccf3a787364f33e75d470713152d96f1479f9aa7097db6cf7761173

# Ports whose pin cell goes in series, or takes over the flow's buffer, against the patch's own rule,
# as timing at placement chose (runs/2026-12-21-release-1.2.rst)
ECO2_SERIES_PORTS = tile_data* tile_tag*
ECO2_TAKEOVER_PORTS = tile_ready
# Port paths that the setup repair keeps at the target or as close as the fast flavour allows
ECO2_REPAIR_PORTS = tile_* vec_* reg_*
ECO2_SETUP_TARGET = 10.0
ECO2_PATCH_SETTINGS = SERIES_PORTS="$(ECO2_SERIES_PORTS)" TAKEOVER_PORTS="$(ECO2_TAKEOVER_PORTS)"
ECO2_ROUTE_SETTINGS = ECO_SETTINGS=eco/boundary_settings.tcl REPAIR_PORTS="$(ECO2_REPAIR_PORTS)" \
  SETUP_TARGET=$(ECO2_SETUP_TARGET)

.PHONY: eco2-start eco2-patch eco2-equiv eco2-equiv-selftest eco2-place eco2-route eco2-final eco2 eco2-timing

# The start is release 1.1's layout: its final DEF must have the release's checksum
$(ECO2_DIR)/start.ok: $(ECO_FINAL)/mikkeli_me.def
	@mkdir -p $(@D)
	@sum=$$(sha256sum $< | cut -d ' ' -f 1); \
	  if [ "$$sum" != "$(RELEASE_1_1_DEF_SHA256)" ]; then \
	    echo "FAIL eco2 start: $< has SHA-256 $$sum, release 1.1 has $(RELEASE_1_1_DEF_SHA256)"; exit 1; fi; \
	  echo "PASS eco2 start: $< is release 1.1's ($$sum)" | tee $@

eco2-start: $(ECO2_DIR)/start.ok

# Pin cells on release 1.1's final database
ECO2_PATCH_DIR = $(ECO2_DIR)/patch
$(ECO2_STAMPS)/patch.sha: $(ECO2_DIR)/start.ok FORCE
	$(call content_stamp,$(ECO2_DIR)/start.ok eco/boundary_patch.tcl,$(THREADS) $(LAYOUT_TOOL_VERSION) $(ECO2_PATCH_SETTINGS))

$(ECO2_PATCH_DIR)/patched.odb: $(ECO2_STAMPS)/patch.sha
	@mkdir -p $(@D)
	$(call run_layout,eco/boundary_patch.tcl,$(ECO2_PATCH_DIR)/patch.log,$(ECO2_PATCH_SETTINGS) \
	  INPUT_DB=$(ECO_RESULTS)/6_final.odb OUTPUT_DB=$(ECO2_PATCH_DIR)/patched.odb.new \
	  OUTPUT_NETLIST=$(ECO2_PATCH_DIR)/patched.v REPORT=$(ECO2_PATCH_DIR)/patch.rpt)
	mv $(ECO2_PATCH_DIR)/patched.odb.new $@
	@head -5 $(ECO2_PATCH_DIR)/patch.rpt

$(ECO2_PATCH_DIR)/patched.v: $(ECO2_PATCH_DIR)/patched.odb

eco2-patch: $(ECO2_PATCH_DIR)/patched.odb

# The patched netlist against release 1.1's final netlist, scan included. Only exit status 0
# passes, and the layout waits for it.
$(ECO2_DIR)/equiv.ok: $(ECO2_PATCH_DIR)/patched.odb $(ECO_FINAL)/mikkeli_me.v
	$(call prove_netlist_equivalence,$(ECO2_PATCH_DIR)/patched.v,$(ECO_FINAL)/mikkeli_me.v,$(ECO2_DIR)/equivalence)
	@echo "PASS eco2 equivalence: patched netlist equals release 1.1's final netlist" | tee $@

eco2-equiv: $(ECO2_DIR)/equiv.ok

# A bad patch, one output's pin cell an inverter, must fail the same proof with a counter-example
eco2-equiv-selftest: $(ECO2_DIR)/start.ok $(ECO_FINAL)/mikkeli_me.v
	@mkdir -p $(ECO2_DIR)/selftest
	$(call run_layout,eco/boundary_patch.tcl,$(ECO2_DIR)/selftest/patch.log,$(ECO2_PATCH_SETTINGS) ECO_FAULT=pin_inverter \
	  INPUT_DB=$(ECO_RESULTS)/6_final.odb OUTPUT_DB=$(ECO2_DIR)/selftest/patched.odb \
	  OUTPUT_NETLIST=$(ECO2_DIR)/selftest/patched.v REPORT=$(ECO2_DIR)/selftest/patch.rpt)
	@if $(MAKE) --no-print-directory eco2-equiv-run ECO2_EQUIV_NETLIST=$(ECO2_DIR)/selftest/patched.v \
	  ECO2_EQUIV_DIR=$(ECO2_DIR)/selftest/equivalence > $(ECO2_DIR)/selftest/equivalence.log 2>&1; then \
	  tail -5 $(ECO2_DIR)/selftest/equivalence.log; echo "FAIL eco2 equivalence selftest: the inverted pin cell passed"; exit 1; fi
	$(call expect_counterexample_at,$(ECO2_DIR)/selftest/equivalence,vec_data[0])
	@echo "PASS eco2 equivalence selftest: the inverted pin cell fails the proof with a counter-example"

.PHONY: eco2-equiv-run
eco2-equiv-run:
	$(call prove_netlist_equivalence,$(ECO2_EQUIV_NETLIST),$(ECO_FINAL)/mikkeli_me.v,$(ECO2_EQUIV_DIR))

# Placement at the pins, once the proof has passed
ECO2_PLACE_DIR = $(ECO2_DIR)/place
$(ECO2_STAMPS)/place.sha: $(ECO2_DIR)/equiv.ok $(ECO2_STAMPS)/patch.sha FORCE
	$(call content_stamp,$(ECO2_STAMPS)/patch.sha eco/eco_place.tcl $(ECO_SCRIPTS),)

$(ECO2_PLACE_DIR)/placed.odb: $(ECO2_STAMPS)/place.sha
	@mkdir -p $(@D)
	$(call run_layout,eco/eco_place.tcl,$(ECO2_PLACE_DIR)/place.log,INPUT_DB=$(ECO2_PATCH_DIR)/patched.odb \
	  PATCH_REPORT=$(ECO2_PATCH_DIR)/patch.rpt OUTPUT_DB=$@.new REPORT=$(ECO2_PLACE_DIR)/place.rpt)
	mv $@.new $@
	@head -6 $(ECO2_PLACE_DIR)/place.rpt

eco2-place: $(ECO2_PLACE_DIR)/placed.odb

# Routing and repair; the result stands where the flow's final stages of the variant read it
ECO2_ROUTE_DIR = $(ECO2_DIR)/route
$(ECO2_STAMPS)/route.sha: $(ECO2_PLACE_DIR)/placed.odb FORCE
	$(call content_stamp,$(ECO2_STAMPS)/place.sha eco/eco_route.tcl eco/boundary_settings.tcl $(ECO_SCRIPTS),$(ECO_VIEWS) $(ECO2_ROUTE_SETTINGS))

$(ECO2_RESULTS)/6_1_fill.odb: $(ECO2_STAMPS)/route.sha
	@mkdir -p $(ECO2_ROUTE_DIR) $(ECO2_RESULTS)
	$(call run_layout,eco/eco_route.tcl,$(ECO2_ROUTE_DIR)/route.log,$(ECO_VIEWS) $(ECO2_ROUTE_SETTINGS) \
	  INPUT_DB=$(ECO2_PLACE_DIR)/placed.odb PATCH_REPORT=$(ECO2_PATCH_DIR)/patch.rpt \
	  OUTPUT_DB=$@.new REPORT_DIR=$(ECO2_ROUTE_DIR))
	mv $@.new $@
	cp $(ECO_RESULTS)/6_final.sdc $(ECO2_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/6_final.sdc $(ECO2_RESULTS)/6_final.sdc
	@cat $(ECO2_ROUTE_DIR)/timing_repaired.rpt

eco2-route: $(ECO2_RESULTS)/6_1_fill.odb

# Final report, parasitics and GDS as for the released layouts, then the final views
$(ECO2_FINAL)/mikkeli_me.def: $(ECO2_RESULTS)/6_1_fill.odb
	$(call run_orfs_variant,$(ECO2),do-6_report do-gds,$(ECO2_LOGS))
	@mkdir -p $(@D)
	$(call run_layout,flow/final_views.tcl,$(ECO2_FINAL)/final_views.log,$(VIEWS) INPUT_DB=$(ECO2_RESULTS)/6_final.odb OUTPUT_DIR=$(ECO2_FINAL))
	cp $(ECO2_RESULTS)/6_final.gds $(ECO2_FINAL)/mikkeli_me.gds

$(ECO2_FINAL)/mikkeli_me.v $(ECO2_FINAL)/scan_chains.rpt $(ECO2_FINAL)/mikkeli_me.gds: $(ECO2_FINAL)/mikkeli_me.def

eco2-final: $(ECO2_FINAL)/mikkeli_me.def
eco2: eco2-final

# Port paths of each interface under its own mode's constraints, and the register port's cone with
# its outputs at 4 and 50 fF: release 1.1 and release 1.2, at placement and on the extracted wires
ECO2_TIMING_STEPS = $(foreach layout,release eco,$(foreach rc,placement routed,$(foreach mode,func shift tap,$(layout)_$(rc)_$(mode))))
ECO2_TIMING = $(foreach step,$(ECO2_TIMING_STEPS),$(ECO2_REPORTS)/ports_$(step).rpt)
eco2_db_release_placement = $(ECO_RESULTS)/6_final.odb
eco2_db_eco_placement = $(ECO2_PLACE_DIR)/placed.odb
eco2_db_release_routed = $(ECO_RESULTS)/6_final.odb
eco2_db_eco_routed = $(ECO2_RESULTS)/6_final.odb
eco2_rc_release_placement = placement
eco2_rc_eco_placement = placement
eco2_rc_release_routed = $(ECO_RESULTS)/6_final.spef
eco2_rc_eco_routed = $(ECO2_RESULTS)/6_final.spef
eco2_interfaces_func = streams register
eco2_interfaces_shift = scan
eco2_interfaces_tap = tap
eco2_word = $(word $(2),$(subst _, ,$(1)))

$(ECO2_REPORTS)/ports_%.rpt: $(ECO2_FINAL)/mikkeli_me.def eco/boundary_timing.tcl eco/eco_load.tcl
	@mkdir -p $(@D)
	$(call run_layout,eco/boundary_timing.tcl,$(ECO2_REPORTS)/ports_$*.log,$(ECO_VIEWS) \
	  SDC_FILE=constraints/mikkeli_me_$(call eco2_word,$*,3).sdc \
	  INPUT_DB=$(eco2_db_$(call eco2_word,$*,1)_$(call eco2_word,$*,2)) \
	  PARASITICS=$(eco2_rc_$(call eco2_word,$*,1)_$(call eco2_word,$*,2)) \
	  INTERFACES="$(eco2_interfaces_$(call eco2_word,$*,3))" OUTPUT_LOADS="4 50" REPORT=$@ \
	  TITLE="$(subst _, ,$*) by eco/boundary_timing.tcl")

eco2-timing: $(ECO2_TIMING)
	@cat $^

# Continuous integration of the second ECO's configuration: its lock and design checks (the bench is
# the first ECO's, which eco-ci-function runs)
.PHONY: eco2-ci-function
eco2-ci-function: $(ECO_TREE)/design.json
	signoff run signoff/mikkeli_me_eco2.toml -D build=$(BUILD) --only lock,design --out $(BUILD)/signoff-eco2-function \
	  > $(BUILD)/signoff-eco2-function.log 2>&1 || { tail -40 $(BUILD)/signoff-eco2-function.log; exit 1; }
	@tail -3 $(BUILD)/signoff-eco2-function.log

# Picture of the ECO's cells on the die
ECO2_PICTURE = $(ECO2_DIR)/images/eco2.png
$(ECO2_PICTURE): $(ECO2_FINAL)/mikkeli_me.def eco/eco_picture.tcl flow/shrink_png.py
	@mkdir -p $(@D)
	$(call run_openroad,eco/eco_picture.tcl,$(@D)/picture.log,$(VIEWS) DEF_FILE=$(ECO2_FINAL)/mikkeli_me.def \
	  PATCH_REPORT=$(ECO2_PATCH_DIR)/patch.rpt ROUTE_REPORT=$(ECO2_ROUTE_DIR)/route.rpt IMAGE=$(@D)/eco2_full.png)
	python3 flow/shrink_png.py --factor 2 $(@D)/eco2_full.png $@

.PHONY: eco2-picture
eco2-picture: $(ECO2_PICTURE)
	cp $(ECO2_PICTURE) doc/images/eco2.png
