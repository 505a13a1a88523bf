# ======================================================================
# eco.mk    Proof of the changed registers for the monitor ECO
# ======================================================================

# The released and patched netlists are compared register by register,
# with the one-sided registers cut, in the real folder as the proof asks.
ECO_PROOF_JOB    := tools/eco_proof.yaml
ECO_PROOF_WALL_S ?= 1200

$(MONITOR_DIFFERENCES): $(NETLIST) $(MONITOR_NETLIST) flow/eco_cut.py flow/eco_netlist.py \
                        $(ECO_PROOF_JOB) tools/eco_differences.py
	@echo "== changed registers of the patched netlist"
	@rm -rf $(MONITOR_PROOF)
	@mkdir -p $(MONITOR_PROOF)/in
	@python3 flow/eco_cut.py --released $(NETLIST) --patched $(MONITOR_NETLIST) \
	  $(addprefix --liberty ,$(LIB_FILES) $(MACRO_LIB_FILES)) \
	  --out-released $(MONITOR_PROOF)/in/released.v --out-patched $(MONITOR_PROOF)/in/patched.v \
	  --list $(MONITOR_PROOF)/cut.txt
	@sed -e "s|@TOP@|$(DESIGN_TOP)|" -e "s|@LIBERTY@|$(EQUIV_LIBS)|" \
	  -e "s|@THREADS@|$(CHECK_THREADS)|" -e "s|@WALL@|$(ECO_PROOF_WALL_S)|" \
	  $(ECO_PROOF_JOB) > $(MONITOR_PROOF)/job.yaml
	@cd $$(readlink -f $(MONITOR_PROOF)) && start=$$(date +%s); \
	$(EQUIV_TOOL) --config job.yaml > proof.log 2>&1; status=$$?; \
	echo "proof: $$(( $$(date +%s) - start )) s, exit $$status"; \
	grep -h "Verdict" proof.log || tail -20 proof.log; \
	if [ $$status -gt 1 ]; then echo "proof: FAIL (no answer)"; exit 1; fi
	@python3 tools/eco_differences.py $(MONITOR_PROOF)/report.json > $@.tmp || { rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@
	@echo "$$(grep -c '^register' $@) registers differ"
