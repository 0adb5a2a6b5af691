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

comma = ,
empty =
space = $(empty) $(empty)
