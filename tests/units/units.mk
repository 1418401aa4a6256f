# unit testbenches, each run in the simulator and again in Verilator from random register values
UNIT_SIM_DIR ?= $(BUILD)/unit-sim
VERILATOR ?= verilator
UNIT_VERILATOR = $(VERILATOR) --binary --timing -Wno-fatal -j $(THREADS)

# image window, gradients, structure tensor, divergence and update, statistics
UNIT_WINDOW_FILES = rtl/osrad_pkg.sv rtl/osrad_window.sv tests/units/osrad_window_tb.sv
UNIT_GRADIENT_FILES = rtl/osrad_pkg.sv rtl/osrad_gradient.sv tests/units/osrad_gradient_tb.sv
UNIT_STRUCTURE_FILES = rtl/osrad_pkg.sv rtl/osrad_structure.sv tests/units/osrad_structure_tb.sv
UNIT_UPDATE_FILES = rtl/osrad_pkg.sv rtl/osrad_update.sv tests/units/osrad_update_tb.sv
UNIT_STATS_FILES = rtl/osrad_stats.sv tests/units/osrad_stats_tb.sv

.PHONY: unit-window unit-gradient unit-structure unit-update unit-stats

unit-window:
	$(SIM) $(UNIT_WINDOW_FILES) $(SIM_TOP) osrad_window_tb
	mkdir -p $(UNIT_SIM_DIR)
	$(UNIT_VERILATOR) --top-module osrad_window_tb --Mdir $(UNIT_SIM_DIR)/window $(UNIT_WINDOW_FILES)
	$(UNIT_SIM_DIR)/window/Vosrad_window_tb +verilator+rand+reset+2

unit-gradient: unit-vectors
	$(SIM) $(UNIT_GRADIENT_FILES) $(SIM_TOP) osrad_gradient_tb +vectors=$(UNIT_VECTORS)/gradient.hex
	mkdir -p $(UNIT_SIM_DIR)
	$(UNIT_VERILATOR) --top-module osrad_gradient_tb --Mdir $(UNIT_SIM_DIR)/gradient $(UNIT_GRADIENT_FILES)
	$(UNIT_SIM_DIR)/gradient/Vosrad_gradient_tb +verilator+rand+reset+2 +vectors=$(UNIT_VECTORS)/gradient.hex

unit-structure: unit-vectors
	$(SIM) $(UNIT_STRUCTURE_FILES) $(SIM_TOP) osrad_structure_tb +vectors=$(UNIT_VECTORS)/structure.hex
	mkdir -p $(UNIT_SIM_DIR)
	$(UNIT_VERILATOR) --top-module osrad_structure_tb --Mdir $(UNIT_SIM_DIR)/structure $(UNIT_STRUCTURE_FILES)
	$(UNIT_SIM_DIR)/structure/Vosrad_structure_tb +verilator+rand+reset+2 +vectors=$(UNIT_VECTORS)/structure.hex

unit-update: unit-vectors
	$(SIM) $(UNIT_UPDATE_FILES) $(SIM_TOP) osrad_update_tb +vectors=$(UNIT_VECTORS)/update.hex
	mkdir -p $(UNIT_SIM_DIR)
	$(UNIT_VERILATOR) --top-module osrad_update_tb --Mdir $(UNIT_SIM_DIR)/update $(UNIT_UPDATE_FILES)
	$(UNIT_SIM_DIR)/update/Vosrad_update_tb +verilator+rand+reset+2 +vectors=$(UNIT_VECTORS)/update.hex

unit-stats:
	$(SIM) $(UNIT_STATS_FILES) $(SIM_TOP) osrad_stats_tb
	mkdir -p $(UNIT_SIM_DIR)
	$(UNIT_VERILATOR) --top-module osrad_stats_tb --Mdir $(UNIT_SIM_DIR)/stats $(UNIT_STATS_FILES)
	$(UNIT_SIM_DIR)/stats/Vosrad_stats_tb +verilator+rand+reset+2

# divider, square root, eigen-decomposition, speckle statistic, diffusion tensor
UNIT_DIVIDER_FILES = rtl/osrad_divider.sv tests/units/osrad_divider_tb.sv
UNIT_SQRT_FILES = rtl/osrad_sqrt.sv tests/units/osrad_sqrt_tb.sv
UNIT_EIGEN_FILES = rtl/osrad_pkg.sv rtl/osrad_divider.sv rtl/osrad_sqrt.sv rtl/osrad_eigen.sv \
                   tests/units/osrad_eigen_tb.sv
UNIT_SPECKLE_FILES = rtl/osrad_pkg.sv rtl/osrad_divider.sv rtl/osrad_speckle.sv tests/units/osrad_speckle_tb.sv
UNIT_DIFFUSION_FILES = rtl/osrad_pkg.sv rtl/osrad_diffusion.sv tests/units/osrad_diffusion_tb.sv

# shapes as widths and steps a stage: those that the units use, then others
UNIT_DIVIDER_SHAPES = 16,16,3 16,11,3 12,12,3 13,10,3 16,16,1 8,9,4 5,7,7
UNIT_SQRT_SHAPES = 13,4 13,1 13,13 8,3 16,5

.PHONY: unit-divider unit-sqrt unit-eigen unit-speckle unit-diffusion

unit-divider:
	mkdir -p $(UNIT_SIM_DIR)
	for shape in $(UNIT_DIVIDER_SHAPES); do \
	  set -- $$(echo $$shape | tr , ' '); \
	  $(SIM) $(UNIT_DIVIDER_FILES) $(SIM_TOP) osrad_divider_tb $(SIM_PARAMETER) DIVISOR_WIDTH=$$1 $(SIM_PARAMETER) QUOTIENT_WIDTH=$$2 \
	    $(SIM_PARAMETER) STEPS_PER_STAGE=$$3 || exit 1; \
	  $(UNIT_VERILATOR) --top-module osrad_divider_tb --Mdir $(UNIT_SIM_DIR)/divider-$$1-$$2-$$3 \
	    -GDIVISOR_WIDTH=$$1 -GQUOTIENT_WIDTH=$$2 -GSTEPS_PER_STAGE=$$3 $(UNIT_DIVIDER_FILES) || exit 1; \
	  $(UNIT_SIM_DIR)/divider-$$1-$$2-$$3/Vosrad_divider_tb +seed=2 || exit 1; \
	done

unit-sqrt:
	mkdir -p $(UNIT_SIM_DIR)
	for shape in $(UNIT_SQRT_SHAPES); do \
	  set -- $$(echo $$shape | tr , ' '); \
	  $(SIM) $(UNIT_SQRT_FILES) $(SIM_TOP) osrad_sqrt_tb $(SIM_PARAMETER) ROOT_WIDTH=$$1 $(SIM_PARAMETER) STEPS_PER_STAGE=$$2 || exit 1; \
	  $(UNIT_VERILATOR) --top-module osrad_sqrt_tb --Mdir $(UNIT_SIM_DIR)/sqrt-$$1-$$2 \
	    -GROOT_WIDTH=$$1 -GSTEPS_PER_STAGE=$$2 $(UNIT_SQRT_FILES) || exit 1; \
	  $(UNIT_SIM_DIR)/sqrt-$$1-$$2/Vosrad_sqrt_tb +seed=2 || exit 1; \
	done

unit-eigen: unit-vectors
	$(SIM) $(UNIT_EIGEN_FILES) $(SIM_TOP) osrad_eigen_tb +vectors=$(UNIT_VECTORS)/eigen.hex
	mkdir -p $(UNIT_SIM_DIR)
	$(UNIT_VERILATOR) --top-module osrad_eigen_tb --Mdir $(UNIT_SIM_DIR)/eigen $(UNIT_EIGEN_FILES)
	$(UNIT_SIM_DIR)/eigen/Vosrad_eigen_tb +vectors=$(UNIT_VECTORS)/eigen.hex

unit-speckle: unit-vectors
	$(SIM) $(UNIT_SPECKLE_FILES) $(SIM_TOP) osrad_speckle_tb +vectors=$(UNIT_VECTORS)/speckle.hex
	mkdir -p $(UNIT_SIM_DIR)
	$(UNIT_VERILATOR) --top-module osrad_speckle_tb --Mdir $(UNIT_SIM_DIR)/speckle $(UNIT_SPECKLE_FILES)
	$(UNIT_SIM_DIR)/speckle/Vosrad_speckle_tb +vectors=$(UNIT_VECTORS)/speckle.hex

unit-diffusion: unit-vectors
	$(SIM) $(UNIT_DIFFUSION_FILES) $(SIM_TOP) osrad_diffusion_tb +along=$(UNIT_VECTORS)/along.hex \
	  +diffusion=$(UNIT_VECTORS)/diffusion.hex
	mkdir -p $(UNIT_SIM_DIR)
	$(UNIT_VERILATOR) --top-module osrad_diffusion_tb --Mdir $(UNIT_SIM_DIR)/diffusion $(UNIT_DIFFUSION_FILES)
	$(UNIT_SIM_DIR)/diffusion/Vosrad_diffusion_tb +along=$(UNIT_VECTORS)/along.hex \
	  +diffusion=$(UNIT_VECTORS)/diffusion.hex

# ring node, commit and statistics crossings; stream buffers
UNIT_RING_FILES = rtl/osrad_pkg.sv rtl/osrad_sync.sv rtl/osrad_reset_sync.sv rtl/osrad_config_cdc.sv \
                  rtl/osrad_stats_cdc.sv rtl/osrad_ring.sv tests/units/osrad_ring_tb.sv
UNIT_STREAM_FILES = rtl/osrad_reset_sync.sv rtl/osrad_fifo.sv rtl/osrad_axis_in.sv rtl/osrad_axis_out.sv \
                    tests/units/osrad_stream_tb.sv
UNIT_RING_VERILATOR = $(UNIT_VERILATOR) --assert --x-assign unique --x-initial unique

.PHONY: unit-ring unit-stream

unit-ring:
	$(SIM) $(UNIT_RING_FILES) $(SIM_TOP) osrad_ring_tb +seed=1
	$(SIM) $(UNIT_RING_FILES) $(SIM_TOP) osrad_ring_tb $(SIM_PARAMETER) STAGES=1 +seed=2
	mkdir -p $(UNIT_SIM_DIR)
	$(UNIT_RING_VERILATOR) --top-module osrad_ring_tb --Mdir $(UNIT_SIM_DIR)/ring $(UNIT_RING_FILES)
	$(UNIT_SIM_DIR)/ring/Vosrad_ring_tb +verilator+rand+reset+2 +seed=3
	$(UNIT_RING_VERILATOR) --top-module osrad_ring_tb -GSTAGES=1 --Mdir $(UNIT_SIM_DIR)/ring-1 $(UNIT_RING_FILES)
	$(UNIT_SIM_DIR)/ring-1/Vosrad_ring_tb +verilator+rand+reset+2 +seed=4

unit-stream:
	$(SIM) $(UNIT_STREAM_FILES) $(SIM_TOP) osrad_stream_tb +seed=1
	mkdir -p $(UNIT_SIM_DIR)
	$(UNIT_RING_VERILATOR) --top-module osrad_stream_tb --Mdir $(UNIT_SIM_DIR)/stream $(UNIT_STREAM_FILES)
	$(UNIT_SIM_DIR)/stream/Vosrad_stream_tb +verilator+rand+reset+2 +seed=2
