# Equivalence of a layout netlist with the RTL (eqcheck, job in eqcheck.yaml)

# The checker refuses paths through symbolic links and inputs in its working folder, so it runs in the
# real folder with its inputs in in/. Scan is checked with scan_en held at 0 and the scan outputs taken
# off both sides, since the RTL ties them low.
# $(call prove_equivalence,NETLIST,DIR)
prove_equivalence = $(call prove_equivalence_with,$(1),$(2),$(RTL_FILES),$(SYNTH_DIR)/stages)

# The same against other RTL, with the hints of its own synthesis
# $(call prove_equivalence_with,NETLIST,DIR,RTL_FILES,STAGES_DIR)
define prove_equivalence_with
	@rm -rf $(2) && mkdir -p $(2)/in
	@echo "equivalence: $(2)/eqcheck.log"
	@gatesyn ref --top mikkeli_me $(addprefix --lib ,$(SYNTH_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
	  --findings $(2)/in/findings.txt -o $(2)/in/ref.v $(3) > $(2)/ref.log 2>&1 || (tail -20 $(2)/ref.log; exit 1)
	@cp -r $(4) $(2)/in/stages
	@sed -e '/^module mikkeli_me/,/);/{/^ *scan_out,$$/d;s/,\( *\)scan_out);$$/);/}' \
	  -e 's/^ *output \[15:0\] scan_out;/ wire [15:0] scan_out;/' $(1) > $(2)/in/net.v
	@sed -e "s|LIBERTY_FILES|[$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(SYNTH_LIBS) $(MACRO_LIBS)))]|" \
	  -e 's|THREADS|$(THREADS)|' tools/eqcheck.yaml > $(2)/job.yaml
	@cd "$$(realpath $(2))" && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -5 run.log; echo "eqcheck exit status $$status"; exit $$status
endef

# A bad netlist must end in a counter-example at PORT: verdict NOT-EQUIVALENT and exit 1 in the
# report of the proof in DIR. Any other verdict fails, no answer (exit 2) among them.
# $(call expect_counterexample_at,DIR,PORT)
define expect_counterexample_at
	@$(PYTHON) tools/eqcheck_counterexample.py $(1)/report.json '$(2)' \
	  || { tail -3 $(1)/run.log 2>/dev/null; exit 1; }
endef

comma = ,
empty =
space = $(empty) $(empty)

# A netlist against another of the same cells, scan included, since both netlists have it. Fill,
# decap and tap cells go, as they have no function.
# $(call prove_netlist_equivalence,NETLIST,GOLDEN_NETLIST,DIR)
netlist_cells_only = sed -E '/^ *(FILLER|DECAP|TAPCELL)[A-Za-z0-9_]* [^ ]+ \(\);$$/d'
define prove_netlist_equivalence
	@rm -rf $(3) && mkdir -p $(3)/in
	@echo "equivalence: $(3)/eqcheck.log"
	@$(netlist_cells_only) $(2) > $(3)/in/golden.v
	@$(netlist_cells_only) $(1) > $(3)/in/net.v
	@gatesyn ref --top mikkeli_me $(addprefix --lib ,$(SYNTH_LIBS) $(MACRO_LIBS)) \
	  --findings $(3)/in/findings.txt -o $(3)/in/ref.v $(3)/in/golden.v > $(3)/ref.log 2>&1 || (tail -20 $(3)/ref.log; exit 1)
	@sed -e "s|LIBERTY_FILES|[$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(SYNTH_LIBS) $(MACRO_LIBS)))]|" \
	  -e 's|THREADS|$(THREADS)|' -e '/^hints:/d' -e '/^constants:/d' tools/eqcheck.yaml > $(3)/job.yaml
	@cd "$$(realpath $(3))" && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -5 run.log; echo "eqcheck exit status $$status"; exit $$status
endef
