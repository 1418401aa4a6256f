# testbench patches and their case lists, in the order they apply
ECO1_BENCH_PATCHES = eco/eco1-rounding/tb.patch
REVB_BENCH_PATCHES = $(ECO1_BENCH_PATCHES) eco/eco2-beam-edges/tb.patch
ECO1_BENCH_CASES = eco/eco1-rounding/tb-cases.txt
REVB_BENCH_CASES = $(ECO1_BENCH_CASES) eco/eco2-beam-edges/tb-cases.txt
ECO_MUTANT_LISTS = eco/eco1-rounding/tb-mutants.txt eco/eco2-beam-edges/tb-mutants.txt

# revision A's RTL under the patched bench, and the mutants of revision B's
REVA_BENCH_DIR ?= $(BUILD)/reva-bench
ECO_MUTANT_DIR ?= $(BUILD)/eco-mutants
ECO_UNIT_VECTORS ?= $(BUILD)/eco-units

# directed runs beside those of design.json, and the runs of a mutant
ECO1_DIRECTED_RUNS = +test=rounding
REVB_DIRECTED_RUNS = $(ECO1_DIRECTED_RUNS) +test=edges +test=edge_commits,+seed=1 +test=edge_commits,+seed=2
ECO_MUTANT_RUNS = $(REVB_DIRECTED_RUNS) $(BENCH_RUNS)

# the ECOs' own cases beside revision A's list: expected data of the copy's revision, and under
# contrast/ those of the other revision, which the rounding run compares against
define eco_bench_cases
	cat $(3) > $(1)/tests/cases/eco_cases.txt
	$(MODEL_BIN) case --revision $(2) $(1)/tests/cases/eco_cases.txt $(1)/tests/cases
	$(MODEL_BIN) case --revision $(4) $(1)/tests/cases/eco_cases.txt $(1)/tests/cases/contrast
	touch $(1)/tests/.bench-cases
endef

$(ECO1_DIR)/tests/.bench-cases: $(ECO1_DIR)/tests/.written $(ECO1_BENCH_CASES)
	$(call eco_bench_cases,$(ECO1_DIR),B,$(ECO1_BENCH_CASES),A)

$(REVB_DIR)/tests/.bench-cases: $(REVB_DIR)/tests/.written $(REVB_BENCH_CASES)
	$(call eco_bench_cases,$(REVB_DIR),B,$(REVB_BENCH_CASES),A)

eco1-cases: $(ECO1_DIR)/tests/.bench-cases
revb-cases: $(REVB_DIR)/tests/.bench-cases

# revision A: the frozen RTL with revision B's bench, and every case written for revision A
$(REVA_BENCH_DIR)/.patched: $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(REVB_BENCH_PATCHES) eco/bench.mk
	$(call eco_copy,$(REVA_BENCH_DIR),,$(REVB_BENCH_PATCHES))

$(REVA_BENCH_DIR)/tests/.bench-cases: $(MODEL_BIN) tests/cases/cases.txt $(REVB_BENCH_CASES)
	rm -rf $(REVA_BENCH_DIR)/tests/cases
	mkdir -p $(REVA_BENCH_DIR)/tests/cases
	$(MODEL_BIN) case --revision A tests/cases/cases.txt $(REVA_BENCH_DIR)/tests/cases
	cp tests/cases/cases.txt $(REVA_BENCH_DIR)/tests/cases/
	$(call eco_bench_cases,$(REVA_BENCH_DIR),A,$(REVB_BENCH_CASES),B)

# one run of the top-level bench in a copy: the copy, its plusargs with commas, and the hardware revision
define eco_bench_run
	mkdir -p $(1)/bench
	{ cd $(1) && $(SIM) $(SIM_THREADS) $(BENCH_SOURCES) $(SIM_TOP) osrad_tb $(subst $(comma), ,$(2)) +revision=$(3) \
	  +period_ns=10; echo "simulator exit $$?"; } 2>&1 | $(BENCH_QUIET) > $(1)/bench/$(subst +,,$(2)).log
	grep -qx "BENCH PASS" $(1)/bench/$(subst +,,$(2)).log
	grep -qx "simulator exit 0" $(1)/bench/$(subst +,,$(2)).log
endef

eco1-directed-run-%: eco1-rtl eco1-cases
	$(call eco_bench_run,$(ECO1_DIR),$*,A)

revb-directed-run-%: revb-rtl revb-cases
	$(call eco_bench_run,$(REVB_DIR),$*,B)

reva-bench-run-%: $(REVA_BENCH_DIR)/.patched $(REVA_BENCH_DIR)/tests/.bench-cases
	$(call eco_bench_run,$(REVA_BENCH_DIR),$*,A)

# the update's rounding, from the specification's table and the model's vectors of revision B
ECO_UNIT_VERILATOR = $(VERILATOR) --binary --timing -Wno-fatal -j $(THREADS)

define eco_rounding_unit
	mkdir -p $(1)/unit
	$(SIM) $(SIM_THREADS) $(1)/rtl/osrad_pkg.sv $(1)/rtl/osrad_update.sv $(1)/tb/osrad_rounding_tb.sv \
	  $(SIM_TOP) osrad_rounding_tb +vectors=$(ECO_UNIT_VECTORS)/update.hex > $(1)/unit/rounding.log 2>&1
	$(ECO_UNIT_VERILATOR) --top-module osrad_rounding_tb --Mdir $(1)/unit/rounding $(1)/rtl/osrad_pkg.sv \
	  $(1)/rtl/osrad_update.sv $(1)/tb/osrad_rounding_tb.sv > $(1)/unit/rounding-verilator.log 2>&1
	$(1)/unit/rounding/Vosrad_rounding_tb +verilator+rand+reset+2 +vectors=$(ECO_UNIT_VECTORS)/update.hex \
	  >> $(1)/unit/rounding-verilator.log 2>&1
endef

$(ECO_UNIT_VECTORS)/update.hex: $(MODEL_BIN)
	rm -rf $(ECO_UNIT_VECTORS)
	$(MODEL_BIN) units $(UNIT_SEED) $(UNIT_COUNT) $(ECO_UNIT_VECTORS)

.PHONY: eco1-unit-rounding revb-unit-rounding eco1-directed revb-directed reva-bench eco1-tb revb-tb eco-tb \
        revb-verilator eco-mutants

eco1-unit-rounding: eco1-rtl $(ECO_UNIT_VECTORS)/update.hex
	$(call eco_rounding_unit,$(ECO1_DIR))

revb-unit-rounding: revb-rtl $(ECO_UNIT_VECTORS)/update.hex
	$(call eco_rounding_unit,$(REVB_DIR))

eco1-directed: $(addprefix eco1-directed-run-,$(ECO1_DIRECTED_RUNS))
revb-directed: $(addprefix revb-directed-run-,$(REVB_DIRECTED_RUNS))
reva-bench: $(addprefix reva-bench-run-,$(BENCH_RUNS) $(REVB_DIRECTED_RUNS))

eco1-tb: eco1-bench eco1-directed eco1-unit-rounding
revb-tb: revb-bench revb-directed revb-unit-rounding
eco-tb: eco1-tb revb-tb reva-bench

# the revision B copy's bench in Verilator, as the sign-off command runs it
revb-verilator: revb-rtl revb-cases
	mkdir -p $(REVB_DIR)/verilator
	cd $(REVB_DIR) && $(VERILATOR) --binary --timing -Wno-fatal -j $(THREADS) --top-module osrad_tb --Mdir verilator \
	  $(BENCH_SOURCES) > verilator/build.log 2>&1
	cd $(REVB_DIR) && for run in $(BENCH_RUNS) $(REVB_DIRECTED_RUNS); do \
	  verilator/Vosrad_tb $$(echo $$run | tr , ' ') +period_ns=10 > verilator/$$(echo $$run | tr -d +).log 2>&1; \
	  grep -qx "BENCH PASS" verilator/$$(echo $$run | tr -d +).log || { echo "$$run failed in Verilator"; exit 1; }; \
	done

# mutants of revision B's changed lines, each a sed script on one file of a copy of its RTL; a mutant
# that changes no line or more than one line fails the rule, and so does one that passes every run
ECO_MUTANTS = $(shell sed -e 's/\#.*//' $(ECO_MUTANT_LISTS) | awk 'NF { print $$1 }')

define eco_mutant_apply
	rm -rf $(ECO_MUTANT_DIR)/$(1)
	mkdir -p $(ECO_MUTANT_DIR)/$(1)/bench $(ECO_MUTANT_DIR)/$(1)/tests
	cp -r $(REVB_DIR)/rtl $(REVB_DIR)/tb $(ECO_MUTANT_DIR)/$(1)/
	ln -s $(abspath $(REVB_DIR))/tests/cases $(ECO_MUTANT_DIR)/$(1)/tests/cases
	sed -e 's/\#.*//' $(ECO_MUTANT_LISTS) | awk -F '\t' '$$1 == "$(1)" { print $$2 "\t" $$3 }' > $(ECO_MUTANT_DIR)/$(1)/mutant.txt
	file=$$(cut -f1 $(ECO_MUTANT_DIR)/$(1)/mutant.txt); \
	sed -i -e "$$(cut -f2 $(ECO_MUTANT_DIR)/$(1)/mutant.txt)" $(ECO_MUTANT_DIR)/$(1)/rtl/$$file; \
	changed=$$(diff $(REVB_DIR)/rtl/$$file $(ECO_MUTANT_DIR)/$(1)/rtl/$$file | grep -c '^>'); \
	if [ "$$changed" != 1 ]; then echo "mutant $(1) changes $$changed lines of $$file"; exit 1; fi
endef

# every run of a mutant and the update's rounding bench, passed or failed, then its verdict
define eco_mutant_runs
	cd $(ECO_MUTANT_DIR)/$(1) && for run in $(ECO_MUTANT_RUNS); do \
	  { $(SIM) $(SIM_THREADS) $(BENCH_SOURCES) $(SIM_TOP) osrad_tb $$(echo $$run | tr , ' ') +revision=B +period_ns=10; \
	    echo "simulator exit $$?"; } 2>&1 | $(BENCH_QUIET) > bench/$$(echo $$run | tr -d +).log; \
	  if grep -qx "BENCH PASS" bench/$$(echo $$run | tr -d +).log \
	     && grep -qx "simulator exit 0" bench/$$(echo $$run | tr -d +).log; then \
	    echo "$$run passed"; else echo "$$run failed"; fi; \
	done > runs.txt
	cd $(ECO_MUTANT_DIR)/$(1) && if $(SIM) $(SIM_THREADS) rtl/osrad_pkg.sv rtl/osrad_update.sv tb/osrad_rounding_tb.sv \
	  $(SIM_TOP) osrad_rounding_tb +vectors=$(abspath $(ECO_UNIT_VECTORS))/update.hex > bench/rounding-unit.log 2>&1; \
	  then echo "unit-rounding passed"; else echo "unit-rounding failed"; fi >> runs.txt
	if grep -q ' failed$$' $(ECO_MUTANT_DIR)/$(1)/runs.txt; then \
	  echo "$(1) caught by $$(grep ' failed$$' $(ECO_MUTANT_DIR)/$(1)/runs.txt | cut -d' ' -f1 | tr '\n' ' ')"; \
	else echo "$(1) survived"; fi > $(ECO_MUTANT_DIR)/$(1)/verdict.txt
endef

# the unchanged copy must pass every run first
eco-mutant-%: revb-tb
	$(call eco_mutant_apply,$*)
	$(call eco_mutant_runs,$*)

eco-mutants: $(addprefix eco-mutant-,$(ECO_MUTANTS))
	cat $(addsuffix /verdict.txt,$(addprefix $(ECO_MUTANT_DIR)/,$(ECO_MUTANTS))) | tee $(ECO_MUTANT_DIR)/verdicts.txt
	! grep -q ' survived$$' $(ECO_MUTANT_DIR)/verdicts.txt
