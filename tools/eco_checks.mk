# ======================================================================
# eco_checks.mk    Equivalence proofs of the monitor ECO netlist
# ======================================================================

# Outside the new cones the ECO netlist keeps the released synthesis, to
# which the patched synthesis' hints do not reach, so the proof against the
# patched RTL can end without an answer (exit 2). The netlist is then
# proved in two steps: the patched synthesis against the patched RTL, and
# the ECO netlist against that synthesis register by register. A
# difference (exit 1) in the first proof fails at once.
ECO_CHECK_PROOF  := $(MONITOR_CHECK_DIR)/proof
ECO_NETLIST_JOB  := tools/eco_netlist_proof.yaml
MONITOR_PROOF_RUN := $(MONITOR_ROOT)/equiv/proof

.PHONY: monitor-proof monitor-proof-steps

monitor-proof:
	@rm -f $(MONITOR_PROOF_RUN)/report.json
	@$(MONITOR_COPY) equivalence -o $(abspath $(MONITOR_NETLIST)); \
	status=$$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['exit_code'])" \
	  $(MONITOR_PROOF_RUN)/report.json 2>/dev/null || echo none); \
	case $$status in \
	  0) echo "equivalence of the ECO netlist with the patched RTL: PASS in one proof" ;; \
	  2) echo "equivalence: no answer in one proof, proving in two steps"; \
	     $(MAKE) --no-print-directory monitor-proof-steps ;; \
	  *) echo "equivalence: FAIL (exit $$status)"; exit 1 ;; \
	esac

monitor-proof-steps:
	@echo "== step 1: patched synthesis against the patched RTL"
	@$(MONITOR_COPY) equivalence -o $(abspath $(MONITOR_NETLIST)) \
	  FINAL_NETLIST=$(abspath $(MONITOR_NETLIST)) EQUIV_RUN=$(abspath $(ECO_CHECK_PROOF))/synthesis
	@echo "== step 2: ECO netlist against the patched synthesis, register by register"
	@$(MONITOR_COPY) $(abspath $(MONITOR_CHECK_NETLIST))
	@rm -rf $(ECO_CHECK_PROOF)/netlist
	@mkdir -p $(ECO_CHECK_PROOF)/netlist/in
	@python3 checks/remove_ports.py $(MONITOR_NETLIST) $(ECO_CHECK_PROOF)/netlist/synthesis.v \
	  --top $(DESIGN_TOP) --port scan_out
	@python3 checks/remove_ports.py $(MONITOR_CHECK_NETLIST) $(ECO_CHECK_PROOF)/netlist/eco.v \
	  --top $(DESIGN_TOP) --port scan_out
	@cd flow && python3 eco_cut.py --released $(abspath $(ECO_CHECK_PROOF))/netlist/synthesis.v \
	  --patched $(abspath $(ECO_CHECK_PROOF))/netlist/eco.v $(addprefix --liberty ,$(LIB_FILES) $(MACRO_LIB_FILES)) \
	  --out-released $(abspath $(ECO_CHECK_PROOF))/netlist/in/synthesis.v \
	  --out-patched $(abspath $(ECO_CHECK_PROOF))/netlist/in/eco.v \
	  --list $(abspath $(ECO_CHECK_PROOF))/netlist/cut.txt
	@sed -e "s/^released/synthesis only/" -e "s/^patched/ECO only/" $(ECO_CHECK_PROOF)/netlist/cut.txt
	@sed -e "s|@TOP@|$(DESIGN_TOP)|" -e "s|@LIBERTY@|$(EQUIV_LIBS)|" \
	  -e "s|@THREADS@|$(CHECK_THREADS)|" -e "s|@WALL@|$(EQUIV_WALL_S)|" \
	  $(ECO_NETLIST_JOB) > $(ECO_CHECK_PROOF)/netlist/job.yaml
	@cd $$(readlink -f $(ECO_CHECK_PROOF)/netlist) && start=$$(date +%s); \
	$(EQUIV_TOOL) --config job.yaml > proof.log 2>&1; status=$$?; \
	echo "register-paired proof: $$(( $$(date +%s) - start )) s, exit $$status"; \
	grep -h "Verdict" proof.log || tail -20 proof.log; \
	if [ $$status -ne 0 ]; then echo "equivalence: FAIL"; exit 1; fi; \
	echo "equivalence of the ECO netlist with the patched RTL: PASS in two steps"
