ECO1_DIR ?= $(BUILD)/eco1
REVB_DIR ?= $(BUILD)/revb
ECO_WORK ?= $(BUILD)/eco-work
ECO_THREADS ?= 4

# patches in the order they apply, each on the copy that the ones before it left
ECO1_PATCHES = eco/eco1-rounding/rounding.patch
REVB_PATCHES = $(ECO1_PATCHES) eco/eco2-beam-edges/beam-edges.patch

include eco/bench.mk
# bench patches for a revision's copy of tb/
ECO1_BENCH_PATCHES ?=
REVB_BENCH_PATCHES ?=

# a hunk that does not match exactly fails the rule and leaves no stamp
ECO_PATCH = patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=-

# a copy is a small project root: patched rtl/, tb/ and the cases with revision B's expected frames
define eco_copy
	rm -rf $(1)/rtl $(1)/tb
	mkdir -p $(1)
	cp -r rtl $(1)/rtl
	cp -r tb $(1)/tb
	for patch in $(2) $(3); do \
	  echo "applying $$patch to $(1)"; \
	  $(ECO_PATCH) -d $(1) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	touch $(1)/.patched
endef

define eco_cases
	rm -rf $(1)/tests/cases
	mkdir -p $(1)/tests/cases
	$(MODEL_BIN) case --revision B tests/cases/cases.txt $(1)/tests/cases
	cp tests/cases/cases.txt $(1)/tests/cases/
	touch $(1)/tests/.written
endef

$(ECO1_DIR)/.patched: $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(ECO1_PATCHES) $(ECO1_BENCH_PATCHES) eco/eco.mk
	$(call eco_copy,$(ECO1_DIR),$(ECO1_PATCHES),$(ECO1_BENCH_PATCHES))

$(REVB_DIR)/.patched: $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(REVB_PATCHES) $(REVB_BENCH_PATCHES) eco/eco.mk
	$(call eco_copy,$(REVB_DIR),$(REVB_PATCHES),$(REVB_BENCH_PATCHES))

$(ECO1_DIR)/tests/.written: $(MODEL_BIN) tests/cases/cases.txt
	$(call eco_cases,$(ECO1_DIR))

$(REVB_DIR)/tests/.written: $(MODEL_BIN) tests/cases/cases.txt
	$(call eco_cases,$(REVB_DIR))

# synthesis and equivalence by revision A's rules, on the copy's files and in the copy's folders
ECO1_FILES = $(patsubst rtl/%,$(ECO1_DIR)/rtl/%,$(RTL_FILES))
REVB_FILES = $(patsubst rtl/%,$(REVB_DIR)/rtl/%,$(RTL_FILES))
ECO_SETTINGS = VIEWS_DIR=$(ECO_WORK)/views SYNTH_THREADS=$(ECO_THREADS) THREADS=$(ECO_THREADS)
ECO1_SETTINGS = $(ECO_SETTINGS) RTL_FILES="$(ECO1_FILES)" SYNTH_DIR=$(ECO1_DIR)/synth EQUIV_DIR=$(ECO1_DIR)/equiv
REVB_SETTINGS = $(ECO_SETTINGS) RTL_FILES="$(REVB_FILES)" SYNTH_DIR=$(REVB_DIR)/synth EQUIV_DIR=$(REVB_DIR)/equiv

# revision A again at the same thread count, the baseline of the comparison
REVA_SETTINGS = $(ECO_SETTINGS) SYNTH_DIR=$(ECO_WORK)/reva/synth

.PHONY: eco eco1-rtl revb-rtl eco1-synth revb-synth reva-synth eco1-equiv revb-equiv eco1-cases revb-cases \
        eco-compare eco1-bench revb-bench

eco1-rtl: $(ECO1_DIR)/.patched
revb-rtl: $(REVB_DIR)/.patched
eco1-cases: $(ECO1_DIR)/tests/.written
revb-cases: $(REVB_DIR)/tests/.written

eco1-synth: eco1-rtl
	$(MAKE) --no-print-directory synth $(ECO1_SETTINGS)

revb-synth: revb-rtl
	$(MAKE) --no-print-directory synth $(REVB_SETTINGS)

# the netlists as files for later rules; inside the synthesis run itself the synthesis rule makes them
ifneq ($(SYNTH_DIR),$(ECO1_DIR)/synth)
$(ECO1_DIR)/synth/$(TOP).v: $(ECO1_DIR)/.patched
	$(MAKE) --no-print-directory synth $(ECO1_SETTINGS)
endif

ifneq ($(SYNTH_DIR),$(REVB_DIR)/synth)
$(REVB_DIR)/synth/$(TOP).v: $(REVB_DIR)/.patched
	$(MAKE) --no-print-directory synth $(REVB_SETTINGS)
endif

reva-synth:
	$(MAKE) --no-print-directory synth $(REVA_SETTINGS)

eco1-equiv: eco1-synth
	$(MAKE) --no-print-directory equiv $(ECO1_SETTINGS)

revb-equiv: revb-synth
	$(MAKE) --no-print-directory equiv $(REVB_SETTINGS)

# registers whose fan-in changed, and the cells of those cones, each change against the netlist before it
ECO_COMPARE = python3 eco/compare.py --liberty $(CELL_LIBERTY_SLOW) --liberty $(ECO_WORK)/views/$(SRAM_MASTER).lib

eco-compare: reva-synth eco1-synth revb-synth
	$(ECO_COMPARE) $(ECO_WORK)/reva/synth/$(TOP).v $(ECO1_DIR)/synth/$(TOP).v > $(ECO1_DIR)/synth/compare.rpt
	$(ECO_COMPARE) $(ECO1_DIR)/synth/$(TOP).v $(REVB_DIR)/synth/$(TOP).v > $(REVB_DIR)/synth/compare.rpt
	cat $(ECO1_DIR)/synth/compare.rpt $(REVB_DIR)/synth/compare.rpt

eco: eco1-equiv revb-equiv eco1-cases revb-cases eco-compare

# top-level bench runs on a copy, from the copy's root so that the bench reads its cases
eco1-bench-run-%: eco1-rtl eco1-cases
	mkdir -p $(ECO1_DIR)/bench
	{ cd $(ECO1_DIR) && $(SIM) $(BENCH_SOURCES) $(SIM_TOP) osrad_tb $(subst $(comma), ,$*) +period_ns=10; \
	  echo "simulator exit $$?"; } 2>&1 | $(BENCH_QUIET) > $(ECO1_DIR)/bench/$(subst +,,$*).log
	grep -qx "BENCH PASS" $(ECO1_DIR)/bench/$(subst +,,$*).log
	grep -qx "simulator exit 0" $(ECO1_DIR)/bench/$(subst +,,$*).log

revb-bench-run-%: revb-rtl revb-cases
	mkdir -p $(REVB_DIR)/bench
	{ cd $(REVB_DIR) && $(SIM) $(BENCH_SOURCES) $(SIM_TOP) osrad_tb $(subst $(comma), ,$*) +period_ns=10; \
	  echo "simulator exit $$?"; } 2>&1 | $(BENCH_QUIET) > $(REVB_DIR)/bench/$(subst +,,$*).log
	grep -qx "BENCH PASS" $(REVB_DIR)/bench/$(subst +,,$*).log
	grep -qx "simulator exit 0" $(REVB_DIR)/bench/$(subst +,,$*).log

eco1-bench: $(addprefix eco1-bench-run-,$(BENCH_RUNS))
revb-bench: $(addprefix revb-bench-run-,$(BENCH_RUNS))
