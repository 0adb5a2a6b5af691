# Release 1.1: PEAK_MIN as a functional ECO on the routed layout of release 1.0.1
#
# The released design is built as before (make final). The change is eco/peak_min.patch, applied to a
# copy of rtl/, model/, tb/ and design.json in $(ECO_DIR)/tree. The copy is synthesized for the
# equivalence proof and for the sign-off's files.synth, and the ECO scripts patch the released routed
# database into the layout of release 1.1:
#   eco-start     the released final DEF has the release's checksum
#   eco-patch     new registers and gates, swaps and reconnections (eco/peak_min_patch.tcl)
#   eco-equiv     the patched netlist against the patched RTL, before any layout work
#   eco-place     new cells in free sites, flops on the nearest leaf of their clock root
#   eco-route     incremental global route, detailed route, repair of the ECO's paths, fill
#   eco-final     final report, GDS and the final views, as for the released layout

# ECO, ECO_DIR, ECO_FINAL, ECO_RESULTS and ECO_NETLIST come from eco/release.mk
ECO_TREE = $(ECO_DIR)/tree
ECO_PATCH = eco/peak_min.patch
ECO_SOURCES = $(shell git ls-files rtl model tb 2>/dev/null || find rtl model tb -type f) design.json
RELEASE_DEF_SHA256 = fb969ff826a7fdefbf1361a3248fd0ac9b2008fd38c3964f8a79acc607d2fb82

ECO_RTL_FILELIST = $(ECO_TREE)/files.f
ECO_RTL_FILES = $(addprefix $(ECO_TREE)/,$(RTL_FILES))
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_LOGS = $(WORK_HOME)/logs/asap7/mikkeli_me/$(ECO)
ECO_REPORTS = $(ECO_DIR)/reports
ECO_STAMPS = $(ECO_DIR)/stamps

.PHONY: eco-tree eco-synth eco-start eco-patch eco-equiv eco-equiv-selftest eco-equiv-counterexample eco-place \
  eco-route eco-final eco eco-timing

# Patched copy of the sources. The copy's design.json names the copy's files; the specification and
# the bench cases stay the project's.
$(ECO_STAMPS)/tree.sha: FORCE
	$(call content_stamp,$(ECO_SOURCES) $(ECO_PATCH),)

$(ECO_TREE)/design.json: $(ECO_STAMPS)/tree.sha
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp -r --parents $(ECO_SOURCES) $(ECO_TREE)/
	patch -s -p1 -d $(ECO_TREE) < $(ECO_PATCH)
	sed -E -e 's#"(rtl|tb|model)/#"$(ECO_TREE)/\1/#' $(ECO_TREE)/design.json > $(ECO_TREE)/design.json.new
	mv $(ECO_TREE)/design.json.new $(ECO_TREE)/design.json
	@! grep -q -E '"(rtl|tb|model)/' $(ECO_TREE)/design.json || { echo "the copy's design.json names the project's sources"; exit 1; }
	sed -e 's|^rtl/|$(ECO_TREE)/rtl/|' $(ECO_TREE)/rtl/files.f > $(ECO_RTL_FILELIST)

eco-tree: $(ECO_TREE)/design.json

# Synthesis of the patched copy, as for the released RTL
$(ECO_SYNTH_DIR)/inputs.sha: $(ECO_TREE)/design.json FORCE
	$(call content_stamp,$(ECO_TREE)/design.json $(ECO_RTL_FILES) $(CONSTRAINTS) tools/synth.tcl,$(SYNTH_SETTINGS))

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha
	$(call run_synth,$(ECO_SYNTH_DIR),$(ECO_RTL_FILELIST))

eco-synth: $(ECO_NETLIST)

# The start is the released layout: its final DEF must have the release's checksum
$(ECO_DIR)/start.ok: $(BUILD)/final/mikkeli_me.def
	@mkdir -p $(@D)
	@sum=$$(sha256sum $< | cut -d ' ' -f 1); \
	  if [ "$$sum" != "$(RELEASE_DEF_SHA256)" ]; then \
	    echo "FAIL eco start: $< has SHA-256 $$sum, release 1.0.1 has $(RELEASE_DEF_SHA256)"; exit 1; fi; \
	  echo "PASS eco start: $< is release 1.0.1's ($$sum)" | tee $@

eco-start: $(ECO_DIR)/start.ok

# Logical patch of the released routed database
ECO_PATCH_DIR = $(ECO_DIR)/patch
$(ECO_STAMPS)/patch.sha: $(ECO_DIR)/start.ok FORCE
	$(call content_stamp,$(ECO_DIR)/start.ok eco/peak_min_patch.tcl flow/scan_trace.tcl flow/clock_roots.tcl,$(THREADS) $(LAYOUT_TOOL_VERSION))

$(ECO_PATCH_DIR)/patched.odb: $(ECO_STAMPS)/patch.sha
	@mkdir -p $(@D)
	$(call run_layout,eco/peak_min_patch.tcl,$(ECO_PATCH_DIR)/patch.log,INPUT_DB=$(ORFS_RESULTS)/6_final.odb \
	  OUTPUT_DB=$(ECO_PATCH_DIR)/patched.odb.new OUTPUT_NETLIST=$(ECO_PATCH_DIR)/patched.v REPORT=$(ECO_PATCH_DIR)/patch.rpt)
	mv $(ECO_PATCH_DIR)/patched.odb.new $@
	@head -8 $(ECO_PATCH_DIR)/patch.rpt

$(ECO_PATCH_DIR)/patched.v: $(ECO_PATCH_DIR)/patched.odb

eco-patch: $(ECO_PATCH_DIR)/patched.odb

# The patched netlist against the patched RTL. Only exit status 0 passes, and the layout waits for it.
$(ECO_DIR)/equiv.ok: $(ECO_PATCH_DIR)/patched.odb $(ECO_NETLIST)
	$(call prove_equivalence_with,$(ECO_PATCH_DIR)/patched.v,$(ECO_DIR)/equivalence,$(ECO_RTL_FILES),$(ECO_SYNTH_DIR)/stages)
	@echo "PASS eco equivalence: patched netlist equals the patched RTL" | tee $@

eco-equiv: $(ECO_DIR)/equiv.ok

# A bad patch, the height test's sense inverted, must fail the same proof
eco-equiv-selftest: $(ECO_DIR)/start.ok $(ECO_NETLIST)
	@mkdir -p $(ECO_DIR)/selftest
	$(call run_layout,eco/peak_min_patch.tcl,$(ECO_DIR)/selftest/patch.log,ECO_FAULT=compare_sense \
	  INPUT_DB=$(ORFS_RESULTS)/6_final.odb OUTPUT_DB=$(ECO_DIR)/selftest/patched.odb \
	  OUTPUT_NETLIST=$(ECO_DIR)/selftest/patched.v REPORT=$(ECO_DIR)/selftest/patch.rpt)
	@if $(MAKE) --no-print-directory eco-equiv-run ECO_EQUIV_NETLIST=$(ECO_DIR)/selftest/patched.v \
	  ECO_EQUIV_DIR=$(ECO_DIR)/selftest/equivalence > $(ECO_DIR)/selftest/equivalence.log 2>&1; then \
	  cat $(ECO_DIR)/selftest/equivalence.log; echo "FAIL eco equivalence selftest: the inverted height test passed"; exit 1; fi
	@tail -3 $(ECO_DIR)/selftest/equivalence.log
	@echo "PASS eco equivalence selftest: the inverted height test fails the proof"

# A bad patch that the proof must refute, with reg_rdata[15] reading bit 14 of PEAK_MIN. Its netlist
# must differ from the patched one in one pin. Only a counter-example at that port passes, and a proof
# that ends undecided or out of time fails the target.
ECO_COUNTEREXAMPLE_DIR = $(ECO_DIR)/counterexample
eco-equiv-counterexample: $(ECO_DIR)/start.ok $(ECO_NETLIST) $(ECO_PATCH_DIR)/patched.v
	@mkdir -p $(ECO_COUNTEREXAMPLE_DIR)
	$(call run_layout,eco/peak_min_patch.tcl,$(ECO_COUNTEREXAMPLE_DIR)/patch.log,ECO_FAULT=read_term \
	  INPUT_DB=$(ORFS_RESULTS)/6_final.odb OUTPUT_DB=$(ECO_COUNTEREXAMPLE_DIR)/patched.odb \
	  OUTPUT_NETLIST=$(ECO_COUNTEREXAMPLE_DIR)/patched.v REPORT=$(ECO_COUNTEREXAMPLE_DIR)/patch.rpt)
	@status=0; diff $(ECO_PATCH_DIR)/patched.v $(ECO_COUNTEREXAMPLE_DIR)/patched.v \
	  > $(ECO_COUNTEREXAMPLE_DIR)/netlist.diff || status=$$?; \
	  test $$status = 1 || { echo "FAIL eco equivalence counter-example: diff of the netlists ended with $$status"; exit 1; }; \
	  changed=$$(grep -c '^[<>]' $(ECO_COUNTEREXAMPLE_DIR)/netlist.diff); \
	  test $$changed = 2 || { cat $(ECO_COUNTEREXAMPLE_DIR)/netlist.diff; \
	    echo "FAIL eco equivalence counter-example: the netlists differ in $$changed lines, not in one pin"; exit 1; }
	@cat $(ECO_COUNTEREXAMPLE_DIR)/netlist.diff
	@if $(MAKE) --no-print-directory eco-equiv-run ECO_EQUIV_NETLIST=$(ECO_COUNTEREXAMPLE_DIR)/patched.v \
	  ECO_EQUIV_DIR=$(ECO_COUNTEREXAMPLE_DIR)/equivalence > $(ECO_COUNTEREXAMPLE_DIR)/equivalence.log 2>&1; then \
	  cat $(ECO_COUNTEREXAMPLE_DIR)/equivalence.log; echo "FAIL eco equivalence counter-example: the wrong read term passed the proof"; exit 1; fi
	$(call expect_counterexample_at,$(ECO_COUNTEREXAMPLE_DIR)/equivalence,reg_rdata[15])
	@echo "PASS eco equivalence counter-example: the wrong read term differs at reg_rdata[15]"

.PHONY: eco-equiv-run
eco-equiv-run:
	$(call prove_equivalence_with,$(ECO_EQUIV_NETLIST),$(ECO_EQUIV_DIR),$(ECO_RTL_FILES),$(ECO_SYNTH_DIR)/stages)

# Libraries and settings of the layout scripts of the ECO
ECO_FAST_LIBS = $(subst _SS_,_FF_,$(SYNTH_LIBS))
ECO_FILL_CELLS = $(foreach vt,L R,$(addsuffix $(vt),FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ DECAPx1_ASAP7_75t_ \
  DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_))
ECO_VIEWS = PLATFORM_DIR=$(PLATFORM_DIR) SLOW_LIBS="$(SYNTH_LIBS) $(MACRO_LIBS)" \
  FAST_LIBS="$(ECO_FAST_LIBS) $(MACRO_LIBS)" SDC_FILE=$(ORFS_RESULTS)/6_final.sdc \
  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 FILL_CELLS="$(ECO_FILL_CELLS)"
ECO_SCRIPTS = eco/eco_load.tcl flow/clock_roots.tcl flow/scan_trace.tcl

# Placement, once the proof has passed
ECO_PLACE_DIR = $(ECO_DIR)/place
$(ECO_STAMPS)/place.sha: $(ECO_DIR)/equiv.ok $(ECO_STAMPS)/patch.sha FORCE
	$(call content_stamp,$(ECO_STAMPS)/patch.sha eco/eco_place.tcl $(ECO_SCRIPTS),)

$(ECO_PLACE_DIR)/placed.odb: $(ECO_STAMPS)/place.sha
	@mkdir -p $(@D)
	$(call run_layout,eco/eco_place.tcl,$(ECO_PLACE_DIR)/place.log,INPUT_DB=$(ECO_PATCH_DIR)/patched.odb \
	  PATCH_REPORT=$(ECO_PATCH_DIR)/patch.rpt OUTPUT_DB=$@.new REPORT=$(ECO_PLACE_DIR)/place.rpt)
	mv $@.new $@
	@head -6 $(ECO_PLACE_DIR)/place.rpt

eco-place: $(ECO_PLACE_DIR)/placed.odb

# Routing and repair; the result stands where the flow's final stages of the variant read it
ECO_ROUTE_DIR = $(ECO_DIR)/route
$(ECO_STAMPS)/route.sha: $(ECO_PLACE_DIR)/placed.odb FORCE
	$(call content_stamp,$(ECO_STAMPS)/place.sha eco/eco_route.tcl $(ECO_SCRIPTS),$(ECO_VIEWS))

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_STAMPS)/route.sha
	@mkdir -p $(ECO_ROUTE_DIR) $(ECO_RESULTS)
	$(call run_layout,eco/eco_route.tcl,$(ECO_ROUTE_DIR)/route.log,$(ECO_VIEWS) \
	  INPUT_DB=$(ECO_PLACE_DIR)/placed.odb PATCH_REPORT=$(ECO_PATCH_DIR)/patch.rpt \
	  OUTPUT_DB=$@.new REPORT_DIR=$(ECO_ROUTE_DIR))
	mv $@.new $@
	cp $(ORFS_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ORFS_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	@cat $(ECO_ROUTE_DIR)/timing_repaired.rpt

eco-route: $(ECO_RESULTS)/6_1_fill.odb

# Final report, parasitics and GDS as for the released layout, then the final views
$(ECO_FINAL)/mikkeli_me.def: $(ECO_RESULTS)/6_1_fill.odb
	$(call run_orfs_variant,$(ECO),do-6_report do-gds,$(ECO_LOGS))
	@mkdir -p $(@D)
	$(call run_layout,flow/final_views.tcl,$(ECO_FINAL)/final_views.log,$(VIEWS) INPUT_DB=$(ECO_RESULTS)/6_final.odb OUTPUT_DIR=$(ECO_FINAL))
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/mikkeli_me.gds

$(ECO_FINAL)/mikkeli_me.v $(ECO_FINAL)/scan_chains.rpt $(ECO_FINAL)/mikkeli_me.gds: $(ECO_FINAL)/mikkeli_me.def

eco-final: $(ECO_FINAL)/mikkeli_me.def
eco: eco-final

# Timing of the register port's cone before and after the ECO: placement estimates on the released
# final database and on the ECO's placed one, then the extracted wires of each final layout
ECO_TIMING = $(foreach step,release_placement eco_placement release_routed eco_routed,$(ECO_REPORTS)/timing_$(step).rpt)
eco_timing_db_release_placement = $(ORFS_RESULTS)/6_final.odb
eco_timing_db_eco_placement = $(ECO_PLACE_DIR)/placed.odb
eco_timing_db_release_routed = $(ORFS_RESULTS)/6_final.odb
eco_timing_db_eco_routed = $(ECO_RESULTS)/6_final.odb
eco_timing_rc_release_placement = placement
eco_timing_rc_eco_placement = placement
eco_timing_rc_release_routed = $(ORFS_RESULTS)/6_final.spef
eco_timing_rc_eco_routed = $(ECO_RESULTS)/6_final.spef

$(ECO_REPORTS)/timing_%.rpt: $(ECO_FINAL)/mikkeli_me.def eco/eco_timing.tcl eco/eco_load.tcl
	@mkdir -p $(@D)
	$(call run_layout,eco/eco_timing.tcl,$(ECO_REPORTS)/timing_$*.log,$(ECO_VIEWS) INPUT_DB=$(eco_timing_db_$*) \
	  PARASITICS=$(eco_timing_rc_$*) REPORT=$@ TITLE="$(subst _, at ,$*) by eco/eco_timing.tcl")

eco-timing: $(ECO_TIMING)
	@cat $^

# Continuous integration of the ECO: the ECO configuration's lock, design and bench checks on the
# patched copy (the proof, eco-equiv, runs in the layout group of make ci)
.PHONY: eco-ci-function eco-picture
eco-ci-function: $(ECO_TREE)/design.json
	signoff run signoff/mikkeli_me_eco1.toml -D build=$(BUILD) --only lock,design,bench --out $(BUILD)/signoff-eco1-function \
	  > $(BUILD)/signoff-eco1-function.log 2>&1 || { tail -40 $(BUILD)/signoff-eco1-function.log; exit 1; }
	@tail -3 $(BUILD)/signoff-eco1-function.log

# Picture of the ECO's cells and wires on the die
ECO_PICTURE = $(ECO_DIR)/images/eco1.png
$(ECO_PICTURE): $(ECO_FINAL)/mikkeli_me.def eco/eco_picture.tcl flow/shrink_png.py
	@mkdir -p $(@D)
	$(call run_openroad,eco/eco_picture.tcl,$(@D)/picture.log,$(VIEWS) DEF_FILE=$(ECO_FINAL)/mikkeli_me.def \
	  PATCH_REPORT=$(ECO_PATCH_DIR)/patch.rpt IMAGE=$(@D)/eco1_full.png)
	python3 flow/shrink_png.py --factor 2 $(@D)/eco1_full.png $@

eco-picture: $(ECO_PICTURE)
	cp $(ECO_PICTURE) doc/images/eco1.png
