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
include flow/clock_checks.mk
include flow/glitch_sim.mk

# every testbench under tests/units has its rule unit-NAME
UNIT_RULES = $(patsubst tests/units/osrad_%_tb.sv,unit-%,$(wildcard tests/units/osrad_*_tb.sv))
unit: $(UNIT_RULES)

# checks that CI runs on every landing
test: ci

ci:
	bash scripts/ci.sh

# whole sign-off from a clean checkout: revision A, then both engineering changes on its database, the
# command on each, and the project's own checks; every part runs, and any failure fails the target
SIGNOFF_ARGS ?= -j 10
OWN_CHECKS = check-floorplan channels route-log sram-skew sram-slew coupling-bound glitch-bound flow-gate scan-shift \
  bench-unknown equiv-routed eco1-route-log eco1-channels eco1-sram-skew eco1-sram-slew eco1-coupling-bound \
  eco1-glitch-bound eco1-scan-shift eco1-equiv-routed revb-route-log revb-channels revb-sram-skew revb-sram-slew \
  revb-coupling-bound revb-glitch-bound revb-scan-shift revb-equiv-routed clock-rule eco1-clock-rule \
  revb-clock-rule clock-coupling eco1-clock-coupling revb-clock-coupling hold-cells eco1-hold-cells revb-hold-cells \
  glitch-sim eco1-glitch-sim revb-glitch-sim handoff

signoff: gds eco1 revb eco1-cases revb-cases
	status=0; \
	for config in osrad osrad_eco1 osrad_revb; do \
	  $(SIGNOFF) run signoff/$$config.toml $(SIGNOFF_ARGS) || status=1; \
	done; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) $$check || { echo "own check $$check failed"; status=1; }; \
	done; \
	exit $$status
