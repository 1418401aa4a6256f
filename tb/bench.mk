BENCH_DIR ?= $(BUILD)/bench
BENCH_KIT = $(PDK_ROOT)/sky130A/libs.ref
BENCH_SOURCES = -DFUNCTIONAL -DUNIT_DELAY=\#0 $(shell jq -r '.files[]' design.json) \
                $(BENCH_KIT)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v \
                $(SIM_LIBRARY) $(BENCH_KIT)/sky130_fd_sc_hd/verilog/primitives.v \
                $(SIM_LIBRARY) $(BENCH_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
                $(shell jq -r '.bench.files[]' design.json)
BENCH_RUNS = $(shell jq -r '.bench.plusargs[] | gsub(" "; ",")' design.json)

# the kit's SRAM model reports every access, which the logs leave out
BENCH_QUIET = grep -v -e ' Reading ' -e ' Writing '

.PHONY: bench bench-unknown bench-back-to-back bench-one-stage

# every run of design.json in the four-state simulator
bench: $(addprefix bench-run-,$(BENCH_RUNS))

bench-run-%:
	mkdir -p $(BENCH_DIR)
	{ $(SIM) $(SIM_THREADS) $(BENCH_SOURCES) $(SIM_TOP) osrad_tb $(subst $(comma), ,$*) +period_ns=10; echo "simulator exit $$?"; } 2>&1 \
	  | $(BENCH_QUIET) > $(BENCH_DIR)/$(subst +,,$*).log
	grep -qx "BENCH PASS" $(BENCH_DIR)/$(subst +,,$*).log
	grep -qx "simulator exit 0" $(BENCH_DIR)/$(subst +,,$*).log

# no control output is unknown once its domain's reset has acted
bench-unknown:
	mkdir -p $(BENCH_DIR)
	{ $(SIM) $(SIM_THREADS) $(BENCH_SOURCES) $(SIM_TOP) osrad_tb +test=unknown; echo "simulator exit $$?"; } 2>&1 \
	  | $(BENCH_QUIET) > $(BENCH_DIR)/unknown.log
	grep -qx "BENCH PASS" $(BENCH_DIR)/unknown.log
	grep -qx "simulator exit 0" $(BENCH_DIR)/unknown.log

# the back-to-back run alone, and the same run with one stage against the first stage's expected data
BACK_TO_BACK_RUN = +test=back_to_back

bench-back-to-back: bench-run-$(BACK_TO_BACK_RUN)

bench-one-stage:
	mkdir -p $(BENCH_DIR)
	{ $(SIM) $(SIM_THREADS) $(SIM_DEFINE)BENCH_STAGES $(BENCH_SOURCES) $(SIM_TOP) osrad_tb $(SIM_PARAMETER) STAGES=1 \
	  $(BACK_TO_BACK_RUN) +period_ns=10; echo "simulator exit $$?"; } 2>&1 | $(BENCH_QUIET) > $(BENCH_DIR)/one-stage.log
	grep -qx "BENCH PASS" $(BENCH_DIR)/one-stage.log
	grep -qx "simulator exit 0" $(BENCH_DIR)/one-stage.log

comma := ,
