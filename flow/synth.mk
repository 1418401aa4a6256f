TOP = osrad
TOP_PARAMETERS = STAGES=2
RESET_PORTS = rst_n ring_rst_n
RTL_FILES = $(shell jq -r '.files[]' design.json)
SYNTH_DIR ?= build/osrad/synth
EQUIV_DIR ?= build/osrad/equiv

# the synthesized netlist by default; give the layout's netlist and another folder to prove that one
EQUIV_NETLIST ?= $(SYNTH_DIR)/$(TOP).v

PDK_REF = $(PDK_ROOT)/sky130A/libs.ref
CELL_LIBERTY_SLOW = $(PDK_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TECH_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
CELL_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

# the SRAM's run-time Liberty copy, without the slew limit on its address and mask pins, is made
# by the layout rules
VIEWS_DIR ?= build/osrad/views
SRAM_MASTER = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIBERTY = $(VIEWS_DIR)/$(SRAM_MASTER).lib
SRAM_LEF = $(PDK_REF)/sky130_sram_macros/lef/$(SRAM_MASTER).lef

SDC_FUNC = constraints/osrad_func.sdc
SDC_SHIFT = constraints/osrad_shift.sdc
SDC_FILES = $(SDC_FUNC) $(SDC_SHIFT) constraints/osrad_common.sdc

# cells that no step of the flow may use: power-domain cells, probe points and the spare macro; and2_0
# abutting o21ai_0, a21boi_0 or clkbuf_1 breaks npc.2 in the kit's DRC (24 markers in run S1)
DONT_USE_CELLS = sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* \
                 sky130_fd_sc_hd__macro_sparecell sky130_fd_sc_hd__and2_0

# synthesis also leaves out what later steps add: scan flops, lockup latches, hold delays,
# three-state drivers and free clock gates
SYNTH_DONT_USE_CELLS = $(DONT_USE_CELLS) sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* \
                       sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlclkp_* \
                       sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf* \
                       sky130_fd_sc_hd__ebufn_* sky130_fd_sc_hd__einv*

.PHONY: synth equiv

$(SYNTH_DIR)/$(TOP).v: $(RTL_FILES) $(SDC_FILES) design.json flow/synth.mk tools/synth.tcl $(SRAM_LIBERTY)
	mkdir -p $(@D)
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	$(SYNTH_UNITS) $@ $(SYNTH_DIR)/cells.rpt $(TOP) 3 > $(SYNTH_DIR)/units.rpt

synth: $(SYNTH_DIR)/$(TOP).v

$(EQUIV_DIR)/equiv.log: $(EQUIV_NETLIST) $(SYNTH_DIR)/$(TOP).v tools/equiv_job.tcl
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(EQUIV_REFERENCE) > $(EQUIV_DIR)/reference.log 2>&1 || (tail -20 $(EQUIV_DIR)/reference.log; exit 1)
	$(EQUIV_PREPARE)
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_RUN) > equiv.run.log 2>&1 || (tail -30 equiv.run.log; exit 1)
	mv $(EQUIV_DIR)/equiv.run.log $@

equiv: $(EQUIV_DIR)/equiv.log
