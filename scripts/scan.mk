SCAN_DIR ?= $(BUILD)/osrad/scan
SCAN_NETLIST ?= $(FINAL_DIR)/osrad.v
SCAN_CHAINS = 16
SCAN_PERIOD_NS = 50
SCAN_CELL_MODELS = $(PDK_REF)/sky130_fd_sc_hd/verilog/primitives.v $(PDK_REF)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SCAN_SRAM_MODEL = $(PDK_REF)/sky130_sram_macros/verilog/$(SRAM_MASTER).v

.PHONY: scan-shift

# the finish step writes the routed netlist beside its DEF
$(FINAL_DIR)/osrad.v: $(FINAL_DIR)/osrad.def ;

# shift mode: both clocks at 20 MHz, scan_en and test_mode high, both resets held inactive
$(SCAN_DIR)/scan_shift.log: $(SCAN_NETLIST) scripts/scan_shift.py scripts/scan.mk
	rm -f $@
	mkdir -p $(SCAN_DIR)
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --liberty $(CELL_LIBERTY_SLOW) --top $(TOP) \
	  --chains $(SCAN_CHAINS) --clock clk --clock ring_clk --period $(SCAN_PERIOD_NS) \
	  --hold scan_en=1 --hold test_mode=1 --hold rst_n=1 --hold ring_rst_n=1 --macro $(SRAM_MASTER) \
	  --bench $(SCAN_DIR)/scan_shift_tb.sv --report $(SCAN_DIR)/chains.rpt
	printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(SCAN_CELL_MODELS) $(SCAN_SRAM_MODEL) $(SCAN_NETLIST) \
	  $(SCAN_DIR)/scan_shift_tb.sv > $(SCAN_DIR)/files.f
	$(SIM) $(SIM_THREADS) $(SIM_FILELIST) $(SCAN_DIR)/files.f $(SIM_TOP) scan_shift_tb > $(SCAN_DIR)/scan_shift.run.log 2>&1 \
	  || (grep -v simultaneously $(SCAN_DIR)/scan_shift.run.log | tail -30; exit 1)
	grep -q '^SCAN SHIFT PASS$$' $(SCAN_DIR)/scan_shift.run.log
	mv $(SCAN_DIR)/scan_shift.run.log $@

scan-shift: $(SCAN_DIR)/scan_shift.log
