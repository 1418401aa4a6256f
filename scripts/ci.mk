CASES_CHECK_DIR ?= $(BUILD)/ci/cases
GATE_DIR ?= $(PNR_DIR)/gate
ROUTED_EQUIV_DIR ?= $(BUILD)/osrad/equiv-routed

.PHONY: cases-check flow-gate equiv-routed

# the committed cases must be exactly what the model writes from cases.txt now
cases-check: $(MODEL_BIN) tests/cases/cases.txt
	rm -rf $(CASES_CHECK_DIR)
	mkdir -p $(CASES_CHECK_DIR)
	$(MODEL_BIN) case tests/cases/cases.txt $(CASES_CHECK_DIR)
	diff -r -q -x README.rst -x cases.txt tests/cases $(CASES_CHECK_DIR)

# the routed database against the landing rules; the pending list may hold items open
$(GATE_DIR)/flow_gate.log: private BACK_THREADS = 4
$(GATE_DIR)/flow_gate.log: $(PNR_DIR)/8_route.odb scripts/flow_gate.tcl tools/wiring.tcl $(FLOW_SETTINGS) $(BACK_SDC) \
                           $(wildcard signoff/pending)
	mkdir -p $(GATE_DIR)
	$(PNR_ENV) GATE_DIR=$(GATE_DIR) GATE_WIRING_HOOK=tools/wiring.tcl $(BACK_RUN) -log $(GATE_DIR)/flow_gate.run.log scripts/flow_gate.tcl > /dev/null; \
	  status=$$?; grep -E '^(FAIL|OPEN|flow gate|Error)' $(GATE_DIR)/flow_gate.run.log; exit $$status
	mv $(GATE_DIR)/flow_gate.run.log $@

flow-gate: $(GATE_DIR)/flow_gate.log

# the netlist that the finish step writes beside its DEF, proved against the RTL in a folder of its own
equiv-routed: $(FINAL_DIR)/osrad.v
	$(MAKE) equiv EQUIV_NETLIST=$(FINAL_DIR)/osrad.v EQUIV_DIR=$(ROUTED_EQUIV_DIR)
