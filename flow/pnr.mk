include tools/pnr.mk

PNR_DIR ?= build/osrad/pnr
VIEWS_DIR ?= build/osrad/views
NETLIST ?= build/osrad/synth/osrad.v
SDC_FILE ?= constraints/osrad_func.sdc
SHIFT_SDC_FILE ?= constraints/osrad_shift.sdc
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_REF = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
# routed layouts are extracted in OpenROAD's extractor, as sign-off extracts (flow/settings.tcl)
EXTRACT_RUN = openroad -exit -no_init -no_splash -threads $(PNR_THREADS)
PNR_ENV = PNR_DIR=$(PNR_DIR) VIEWS_DIR=$(VIEWS_DIR) NETLIST=$(NETLIST) SDC_FILE=$(SDC_FILE) \
          SHIFT_SDC_FILE=$(SHIFT_SDC_FILE) DONT_USE_CELLS="$(DONT_USE_CELLS)" EXTRACT_RUN="$(EXTRACT_RUN)"
FLOW_SETTINGS = flow/settings.tcl flow/extract.tcl flow/pnr.mk

.PHONY: floorplan place channels check-floorplan picture

# run-time views: every signal input of the macro held to 0.5 ns in place of the 0.04 ns that no cell
# meets, and a gate area on each input for antenna repair
$(VIEWS_DIR)/$(SRAM).lib: $(SRAM_REF)/lib/$(SRAM)_TT_1p8V_25C.lib flow/pnr.mk
	mkdir -p $(@D)
	awk '/^ *(bus|pin)\(/ {name = $$0} /max_transition *: *0\.04 *;/ {next} {print} \
	  /direction *: *input *;/ && name !~ /clk/ {match($$0, /^ */); printf "%smax_transition : 0.5 ;\n", substr($$0, 1, RLENGTH)}' \
	  $< > $@

$(VIEWS_DIR)/$(SRAM).lef: $(SRAM_REF)/lef/$(SRAM).lef
	mkdir -p $(@D)
	sed -e 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

PNR_VIEWS = $(VIEWS_DIR)/$(SRAM).lib $(VIEWS_DIR)/$(SRAM).lef

$(PNR_DIR)/1_floorplan.odb: $(NETLIST) flow/floorplan.tcl $(FLOW_SETTINGS) $(PNR_VIEWS)
	mkdir -p $(@D)
	$(PNR_ENV) $(PNR_RUN) -log $(PNR_DIR)/1_floorplan.log flow/floorplan.tcl

$(PNR_DIR)/2_scan.odb: $(PNR_DIR)/1_floorplan.odb flow/scan.tcl $(FLOW_SETTINGS)
	$(PNR_ENV) SCAN_STEP=swap $(PNR_RUN) -log $(PNR_DIR)/2_scan.log flow/scan.tcl

$(PNR_DIR)/3_pins.odb: $(PNR_DIR)/2_scan.odb flow/pins.tcl $(FLOW_SETTINGS)
	$(PNR_ENV) $(PNR_RUN) -log $(PNR_DIR)/3_pins.log flow/pins.tcl

$(PNR_DIR)/4_grid.odb: $(PNR_DIR)/3_pins.odb flow/grid.tcl $(FLOW_SETTINGS)
	$(PNR_ENV) $(PNR_RUN) -log $(PNR_DIR)/4_grid.log flow/grid.tcl

$(PNR_DIR)/5_chains.odb: $(PNR_DIR)/4_grid.odb flow/scan.tcl $(FLOW_SETTINGS)
	$(PNR_ENV) SCAN_STEP=stitch $(PNR_RUN) -log $(PNR_DIR)/5_chains.log flow/scan.tcl

$(PNR_DIR)/6_place.odb: $(PNR_DIR)/5_chains.odb flow/place.tcl $(FLOW_SETTINGS) $(SDC_FILE)
	$(PNR_ENV) $(PNR_RUN) -log $(PNR_DIR)/6_place.log flow/place.tcl

floorplan: $(PNR_DIR)/4_grid.odb
place: $(PNR_DIR)/6_place.odb

$(PNR_DIR)/channels.rpt: $(PNR_DIR)/6_place.odb scripts/channel_bound.tcl $(FLOW_SETTINGS)
	$(PNR_ENV) CHANNEL_DB=$(PNR_DIR)/6_place.odb CHANNEL_REPORT=$@ \
	  $(PNR_RUN) -log $(PNR_DIR)/channels.log scripts/channel_bound.tcl || (rm -f $@; exit 1)

$(PNR_DIR)/channels_cts.rpt: $(PNR_DIR)/7_cts.odb scripts/channel_bound.tcl $(FLOW_SETTINGS)
	$(PNR_ENV) CHANNEL_DB=$(PNR_DIR)/7_cts.odb CHANNEL_REPORT=$@ \
	  $(PNR_RUN) -log $(PNR_DIR)/channels_cts.log scripts/channel_bound.tcl || (rm -f $@; exit 1)

# the bound on the placed netlist and on the one after the clock tree
channels: $(PNR_DIR)/channels.rpt $(PNR_DIR)/channels_cts.rpt

check-floorplan: $(PNR_DIR)/6_place.odb
	$(PNR_ENV) CHECK_DB=$(PNR_DIR)/2_scan.odb CHECK_PART=netlist \
	  $(PNR_RUN) -log $(PNR_DIR)/check_netlist.log scripts/check_floorplan.tcl; netlist=$$?; \
	$(PNR_ENV) CHECK_DB=$(PNR_DIR)/6_place.odb CHECK_PART=placed \
	  $(PNR_RUN) -log $(PNR_DIR)/check_placed.log scripts/check_floorplan.tcl && exit $$netlist

$(PNR_DIR)/osrad.png: $(PNR_DIR)/6_place.odb scripts/picture.tcl
	$(PNR_ENV) PICTURE_DEF=$(PNR_DIR)/6_place.def PICTURE_PNG=$@ PICTURE_WIDTH=1200 \
	  $(PICTURE_RUN) scripts/picture.tcl

picture: $(PNR_DIR)/osrad.png

# worst slew at every SRAM signal input of a final layout; the rule reads the layout's files as they
# stand and names none as a prerequisite, so that make never rebuilds a layout for it
.PHONY: sram-slew
sram-slew: private BACK_THREADS = 4
sram-slew: $(VIEWS_DIR)/$(SRAM).lib
	$(BACK_ENV) SLEW_DATABASE=$(FINAL_DIR)/osrad.odb SLEW_SPEF_PREFIX=$(FINAL_DIR)/osrad_ \
	  SLEW_REPORT=$(FINAL_DIR)/sram_slew.rpt $(BACK_RUN) -log $(FINAL_DIR)/sram_slew.log scripts/sram_slew.tcl
