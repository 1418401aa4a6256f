include tools/tools.mk

BUILD ?= build
SIGNOFF ?= signoff

.PHONY: all test ci signoff cases unit

all: synth

include model/model.mk
include tests/units/units.mk
include tb/bench.mk
include flow/synth.mk
include flow/pnr.mk
include flow/back.mk
include flow/handoff.mk
include scripts/scan.mk
include scripts/ci.mk
include eco/eco.mk
include flow/eco.mk

# every testbench under tests/units has its rule unit-NAME
UNIT_RULES = $(patsubst tests/units/osrad_%_tb.sv,unit-%,$(wildcard tests/units/osrad_*_tb.sv))
unit: $(UNIT_RULES)

# checks that CI runs on every landing
test: ci

ci:
	bash scripts/ci.sh

# whole sign-off from a clean checkout
signoff: gds
	$(SIGNOFF) run signoff/osrad.toml
