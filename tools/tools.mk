# tool commands and their options live here alone
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy sim
EQUIV ?= eqcheck
THREADS ?= 4

# synthesis
SYNTH_THREADS ?= 8
SYNTH_RUN = SYNTH_OUT=$(SYNTH_DIR) SYNTH_TOP=$(TOP) SYNTH_PARAMETERS="$(TOP_PARAMETERS)" SYNTH_RESETS="$(RESET_PORTS)" \
            SYNTH_FILES="$(RTL_FILES)" SYNTH_LIBERTY="$(CELL_LIBERTY_SLOW) $(SRAM_LIBERTY)" \
            SYNTH_LEF="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" SYNTH_DONT_USE="$(SYNTH_DONT_USE_CELLS)" \
            SYNTH_SDC=$(SDC_FUNC) SYNTH_SDC_DIR=/opt/signoff SYNTH_THREADS=$(SYNTH_THREADS) \
            $(SYNTH) tools/synth.tcl
SYNTH_UNITS = tclsh tools/synth_units.tcl

# equivalence of the synthesized netlist with the RTL
EQUIV_BUDGET_S ?= 3600
EQUIV_REFERENCE = $(SYNTH) ref --top $(TOP) $(addprefix -G ,$(TOP_PARAMETERS)) \
                  --lib $(CELL_LIBERTY_SLOW) --lib $(SRAM_LIBERTY) --remove-port scan_out \
                  --findings $(EQUIV_DIR)/in/reference.findings -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES)
EQUIV_PREPARE = tclsh tools/equiv_job.tcl $(EQUIV_DIR) $(TOP) $(EQUIV_NETLIST) $(SYNTH_DIR)/stages \
                "$(CELL_LIBERTY_SLOW) $(SRAM_LIBERTY)" "clk ring_clk" $(THREADS) $(EQUIV_BUDGET_S)
EQUIV_RUN = $(EQUIV) --config job.yaml

# simulator options used by the make rules
SIM_TOP = --top
SIM_PARAMETER = -G
SIM_DEFINE = -D
SIM_FILELIST = -f
SIM_LIBRARY = -v
SIM_THREADS = --threads $(THREADS)
