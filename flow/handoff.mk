include tools/handoff.mk

FINAL_DIR ?= build/osrad/final
HANDOFF_DIR ?= build/osrad/handoff
HANDOFF_WORK ?= $(HANDOFF_DIR).run
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_SDC_DIR = $(HANDOFF_WORK)/constraints
HANDOFF_SDC = $(HANDOFF_SDC_DIR)/osrad_common.sdc $(HANDOFF_SDC_DIR)/osrad_func.sdc $(HANDOFF_SDC_DIR)/osrad_shift.sdc
HANDOFF_PINS = $(HANDOFF_DIR)/osrad_pins.csv
HANDOFF_REGISTERS = $(HANDOFF_DIR)/osrad_registers.csv
RING_RTL ?= rtl/osrad_ring.sv
HANDOFF_ENV = $(PNR_ENV) FINAL_DIR=$(FINAL_DIR) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SDC_DIR=$(HANDOFF_SDC_DIR) \
              HANDOFF_PINS=$(HANDOFF_PINS) HANDOFF_ABSTRACT_OPTIONS="$(HANDOFF_ABSTRACT_OPTIONS)"
HANDOFF_SOURCES = $(FINAL_DIR)/osrad.def flow/handoff.tcl $(FLOW_SETTINGS) flow/handoff.mk tools/handoff.mk
HANDOFF_VIEWS = $(HANDOFF_DIR)/osrad.gds $(HANDOFF_DIR)/osrad.lef $(HANDOFF_DIR)/osrad.v \
                $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/osrad_%.lib) $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/osrad_%.spef) \
                $(HANDOFF_DIR)/osrad_func.sdc $(HANDOFF_DIR)/osrad_shift.sdc $(HANDOFF_PINS) $(HANDOFF_REGISTERS)
HANDOFF_CHECKS = $(HANDOFF_WORK)/check.log $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/check_%.log)

.PHONY: handoff handoff-views

# run-time constraints without the input driver
$(HANDOFF_SDC_DIR)/osrad_common.sdc: constraints/osrad_common.sdc
	mkdir -p $(@D)
	sed -e '/^set_driving_cell /d' $< > $@

$(HANDOFF_SDC_DIR)/osrad_func.sdc $(HANDOFF_SDC_DIR)/osrad_shift.sdc: $(HANDOFF_SDC_DIR)/%: constraints/%
	mkdir -p $(@D)
	cp $< $@

# views
$(HANDOFF_DIR)/osrad.gds: $(FINAL_DIR)/osrad.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/osrad.lef $(HANDOFF_DIR)/osrad.v &: $(HANDOFF_SOURCES)
	mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) HANDOFF_STEP=views $(HANDOFF_RUN) -log $(HANDOFF_WORK)/views.log flow/handoff.tcl

$(HANDOFF_DIR)/osrad_%.lib $(HANDOFF_DIR)/osrad_%.spef &: $(HANDOFF_SOURCES) $(HANDOFF_SDC)
	mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) HANDOFF_STEP=timing HANDOFF_CORNER=$* $(HANDOFF_RUN) -log $(HANDOFF_WORK)/timing_$*.log flow/handoff.tcl

$(HANDOFF_DIR)/osrad_func.sdc $(HANDOFF_DIR)/osrad_shift.sdc: $(HANDOFF_DIR)/osrad_%.sdc: $(HANDOFF_SOURCES) $(HANDOFF_SDC)
	mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) HANDOFF_STEP=constraints HANDOFF_MODE=$* $(HANDOFF_RUN) -log $(HANDOFF_WORK)/constraints_$*.log flow/handoff.tcl

$(HANDOFF_PINS): $(FINAL_DIR)/osrad.def scripts/pin_order.tcl
	mkdir -p $(@D)
	tclsh scripts/pin_order.tcl $< $@ || (rm -f $@; exit 1)

# each view against the pin order
$(HANDOFF_WORK)/check.log: $(HANDOFF_DIR)/osrad.lef $(HANDOFF_DIR)/osrad.v $(HANDOFF_PINS) flow/handoff.tcl
	$(HANDOFF_ENV) HANDOFF_STEP=check $(HANDOFF_RUN) -log $@.part flow/handoff.tcl
	mv $@.part $@

$(HANDOFF_WORK)/check_%.log: $(HANDOFF_DIR)/osrad_%.lib $(HANDOFF_PINS) flow/handoff.tcl
	$(HANDOFF_ENV) HANDOFF_STEP=check_timing HANDOFF_CORNER=$* $(HANDOFF_RUN) -log $@.part flow/handoff.tcl
	mv $@.part $@

# the ring register map, offsets from the ring node's RTL and fields from the interface specification
$(HANDOFF_REGISTERS): $(RING_RTL) doc/interface.rst scripts/register_map.py
	mkdir -p $(@D)
	python3 scripts/register_map.py $(RING_RTL) doc/interface.rst $@ || (rm -f $@; exit 1)

handoff-views: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)

# revision A from its own layout, revision B from the engineering changes on it
handoff: revb
	$(MAKE) handoff-views
	$(MAKE) handoff-views FINAL_DIR=$(REVB_DIR)/final HANDOFF_DIR=$(REVB_DIR)/handoff \
	  RING_RTL=$(REVB_DIR)/rtl/osrad_ring.sv
