include tools/back.mk

FINAL_DIR ?= build/osrad/final
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
CELL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS = $(SRAM_REF)/gds/$(SRAM).gds
BACK_ENV = $(PNR_ENV) FINAL_DIR=$(FINAL_DIR)
BACK_SDC = $(SDC_FILE) $(SHIFT_SDC_FILE) constraints/osrad_common.sdc

.PHONY: cts route finish gds sram-skew cut-crossings coupling-bound final-picture clock-picture

$(PNR_DIR)/7_cts.odb: $(PNR_DIR)/6_place.odb flow/cts.tcl $(FLOW_SETTINGS) $(BACK_SDC)
	$(BACK_ENV) $(BACK_RUN) -log $(PNR_DIR)/7_cts.log flow/cts.tcl

$(PNR_DIR)/8_route.odb: $(PNR_DIR)/7_cts.odb flow/route.tcl $(FLOW_SETTINGS) $(BACK_SDC)
	$(BACK_ENV) $(BACK_RUN) -log $(PNR_DIR)/8_route.log flow/route.tcl

$(FINAL_DIR)/osrad.def: $(PNR_DIR)/8_route.odb flow/finish.tcl $(FLOW_SETTINGS) $(BACK_SDC)
	mkdir -p $(@D)
	$(BACK_ENV) $(BACK_RUN) -log $(FINAL_DIR)/finish.log flow/finish.tcl

$(FINAL_DIR)/osrad.gds: $(FINAL_DIR)/osrad.def scripts/gds_merge.py
	$(KLAYOUT_PYTHON) scripts/gds_merge.py --def $< --top osrad --out $@ \
	  --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(VIEWS_DIR)/$(SRAM).lef --gds $(CELL_GDS) --gds $(SRAM_GDS)

cts: $(PNR_DIR)/7_cts.odb
route: $(PNR_DIR)/8_route.odb
finish: $(FINAL_DIR)/osrad.def
gds: $(FINAL_DIR)/osrad.gds

# SRAM capture skew after the tree, on placed wires, and on the final extraction
$(PNR_DIR)/sram_skew.rpt: $(PNR_DIR)/7_cts.odb scripts/sram_skew.tcl $(FLOW_SETTINGS) $(SDC_FILE)
	$(BACK_ENV) SKEW_DATABASE=$< SKEW_REPORT=$@.part $(BACK_RUN) -log $(PNR_DIR)/sram_skew.log scripts/sram_skew.tcl
	mv $@.part $@

$(FINAL_DIR)/sram_skew.rpt: $(FINAL_DIR)/osrad.def scripts/sram_skew.tcl $(FLOW_SETTINGS) $(SDC_FILE)
	$(BACK_ENV) SKEW_DATABASE=$(FINAL_DIR)/osrad.odb SKEW_SPEF_PREFIX=$(FINAL_DIR)/osrad_ SKEW_REPORT=$@.part \
	  $(BACK_RUN) -log $(FINAL_DIR)/sram_skew.log scripts/sram_skew.tcl
	mv $@.part $@

sram-skew: $(PNR_DIR)/sram_skew.rpt $(FINAL_DIR)/sram_skew.rpt

# the final layout's wires across each macro row's cut, beside the channel bound's track counts
$(FINAL_DIR)/cut_crossings.rpt: $(FINAL_DIR)/osrad.def scripts/cut_crossings.tcl $(FLOW_SETTINGS)
	$(BACK_ENV) CUT_DB=$(FINAL_DIR)/osrad.odb CUT_REPORT=$@.part \
	  $(BACK_RUN) -log $(FINAL_DIR)/cut_crossings.log scripts/cut_crossings.tcl
	mv $@.part $@

cut-crossings: $(FINAL_DIR)/cut_crossings.rpt

# setup and hold on the final extraction with its coupling capacitance scaled, a bound on crosstalk delay;
# it runs on every call, so that factors given on the command line or in the environment apply, and
# names no layout file as a prerequisite, so that make never rebuilds a layout for it
COUPLING_SETUP_FACTOR ?= 2
COUPLING_HOLD_FACTOR ?= 0
COUPLING_LAYOUT ?= osrad

coupling-bound: private BACK_THREADS = 4
coupling-bound: scripts/coupling_bound.tcl
	$(BACK_ENV) COUPLING_DB=$(FINAL_DIR)/osrad.odb COUPLING_SPEF_PREFIX=$(FINAL_DIR)/osrad_ \
	  COUPLING_REPORT=$(FINAL_DIR)/coupling_bound.rpt COUPLING_SETUP_FACTOR=$(COUPLING_SETUP_FACTOR) \
	  COUPLING_HOLD_FACTOR=$(COUPLING_HOLD_FACTOR) COUPLING_LAYOUT=$(COUPLING_LAYOUT) COUPLING_RUN="$(BACK_RUN)" \
	  $(BACK_RUN) -log $(FINAL_DIR)/coupling_bound.log scripts/coupling_bound.tcl

# peak coupled noise on every net of the final layout while its driver holds it, at the three corners,
# judged on the clock, reset and SRAM control nets; like the coupling bound it runs on every call and
# names no layout file
GLITCH_CORNERS = slow:$(PDK_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib:$(FINAL_DIR)/osrad_slow.spef \
  typical:$(PDK_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib:$(FINAL_DIR)/osrad_typical.spef \
  fast:$(PDK_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib:$(FINAL_DIR)/osrad_fast.spef

.PHONY: glitch-bound
glitch-bound: private BACK_THREADS = 4
glitch-bound: scripts/glitch_bound.py scripts/glitch_bound.tcl
	$(BACK_ENV) GLITCH_RUN="$(BACK_RUN)" python3 scripts/glitch_bound.py --database $(FINAL_DIR)/osrad.odb \
	  $(addprefix --corner ,$(GLITCH_CORNERS)) --sram-liberty $(VIEWS_DIR)/$(SRAM).lib \
	  --session scripts/glitch_bound.tcl --report $(FINAL_DIR)/glitch_bound.rpt --layout $(COUPLING_LAYOUT) \
	  --cell-netlist $(PDK_REF)/sky130_fd_sc_hd/spice/sky130_fd_sc_hd.spice \
	  --resistor-corner $(PDK_ROOT)/sky130A/libs.tech/ngspice/r+c/res_high__cap_high.spice

$(FINAL_DIR)/osrad.png: $(FINAL_DIR)/osrad.def scripts/picture.tcl
	$(PNR_ENV) PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=1200 $(PICTURE_RUN) scripts/picture.tcl

final-picture: $(FINAL_DIR)/osrad.png

# the clock network over the final placement: clock cells in yellow, the nets of the clock rule in red
$(FINAL_DIR)/clock.png: $(FINAL_DIR)/osrad.def scripts/clock_marks.tcl scripts/picture.tcl
	MARKS_DB=$(FINAL_DIR)/osrad.odb MARKS_FILE=$(FINAL_DIR)/clock.marks $(BACK_RUN) scripts/clock_marks.tcl
	$(PNR_ENV) PICTURE_DEF=$< PICTURE_MARKS=$(FINAL_DIR)/clock.marks PICTURE_PNG=$@ PICTURE_WIDTH=1200 \
	  $(PICTURE_RUN) scripts/picture.tcl

clock-picture: $(FINAL_DIR)/clock.png

# the worst func setup paths at the slow corner of each update unit, as extracted and under the
# crosstalk bound, stage by stage, with a picture of each unit's paths over the placement; a report that
# judges nothing. ANATOMY_ADDED names the change reports whose new cells it marks.
ANATOMY_PATHS ?= 3
ANATOMY_SLACK_MAX ?= 0
ANATOMY_ADDED ?=
ANATOMY_UNITS = u_stage0 g_stage1

.PHONY: path-anatomy
path-anatomy: private BACK_THREADS = 4
path-anatomy: scripts/path_anatomy.tcl scripts/picture.tcl
	for unit in $(ANATOMY_UNITS); do \
	  $(BACK_ENV) ANATOMY_DB=$(FINAL_DIR)/osrad.odb ANATOMY_SPEF=$(FINAL_DIR)/osrad_slow.spef \
	    ANATOMY_ADDED="$(ANATOMY_ADDED)" ANATOMY_PATHS=$(ANATOMY_PATHS) ANATOMY_SLACK_MAX=$(ANATOMY_SLACK_MAX) \
	    ANATOMY_THROUGH="$$unit*" ANATOMY_REPORT=$(FINAL_DIR)/anatomy_$$unit.rpt \
	    ANATOMY_MARKS=$(FINAL_DIR)/anatomy_$$unit.marks \
	    $(BACK_RUN) -log $(FINAL_DIR)/anatomy_$$unit.log scripts/path_anatomy.tcl || exit 1; \
	  $(PNR_ENV) PICTURE_DEF=$(FINAL_DIR)/osrad.def PICTURE_MARKS=$(FINAL_DIR)/anatomy_$$unit.marks \
	    PICTURE_PNG=$(FINAL_DIR)/anatomy_$$unit.png PICTURE_WIDTH=900 $(PICTURE_RUN) scripts/picture.tcl || exit 1; \
	done

# routed signal wire length of the final layout, for the run records
$(FINAL_DIR)/wire_length.rpt: $(FINAL_DIR)/osrad.def scripts/wire_length.tcl
	WIRE_DB=$(FINAL_DIR)/osrad.odb WIRE_REPORT=$@ $(BACK_RUN) -log $(FINAL_DIR)/wire_length.log scripts/wire_length.tcl
