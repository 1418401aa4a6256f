.PHONY: clock-rule eco1-clock-rule revb-clock-rule

# other nets' wires on the adjacent track of every wire of a non-default rule in the final layout; it
# names no layout file as a prerequisite, so that make never rebuilds a layout for it
clock-rule: scripts/clock_rule.py
	python3 scripts/clock_rule.py --def $(FINAL_DIR)/$(TOP).def --tech-lef $(TECH_LEF) \
	  --report $(FINAL_DIR)/clock_rule.rpt

eco1-clock-rule:
	$(MAKE) clock-rule FINAL_DIR=$(ECO1_DIR)/final

revb-clock-rule:
	$(MAKE) clock-rule FINAL_DIR=$(REVB_DIR)/final

# the clock nets' coupling by layer and by tree level at the slow corner, from an extraction of the final
# DEF in which every RC segment lies on one layer; a report that judges nothing
.PHONY: clock-coupling eco1-clock-coupling revb-clock-coupling
clock-coupling: private PNR_THREADS = 4
clock-coupling: scripts/clock_coupling.tcl scripts/clock_chain.tcl
	$(PNR_ENV) CLOCK_COUPLING_DEF=$(FINAL_DIR)/$(TOP).def CLOCK_COUPLING_REPORT=$(FINAL_DIR)/clock_coupling.rpt \
	  CLOCK_COUPLING_REFERENCE=$(FINAL_DIR)/coupling_bound.rpt \
	  $(EXTRACT_RUN) -log $(FINAL_DIR)/clock_coupling.log scripts/clock_coupling.tcl

eco1-clock-coupling:
	$(MAKE) clock-coupling FINAL_DIR=$(ECO1_DIR)/final VIEWS_DIR=$(ECO_VIEWS_DIR)

revb-clock-coupling:
	$(MAKE) clock-coupling FINAL_DIR=$(REVB_DIR)/final VIEWS_DIR=$(ECO_VIEWS_DIR)

# hold repair's cells by the class of path that they serve, and the other cells that the flow added, by
# name; a report that judges nothing. The changes' variants count what each change added to the layout
# that it started from.
HOLD_CELLS_ARGS ?=
.PHONY: hold-cells eco1-hold-cells revb-hold-cells
hold-cells: scripts/hold_cells.py
	python3 scripts/hold_cells.py --netlist $(FINAL_DIR)/$(TOP).v --liberty $(CELL_LIBERTY_SLOW) \
	  --macro-liberty $(VIEWS_DIR)/$(SRAM).lib $(HOLD_CELLS_ARGS) --report $(FINAL_DIR)/hold_cells.rpt

eco1-hold-cells:
	$(MAKE) hold-cells FINAL_DIR=$(ECO1_DIR)/final VIEWS_DIR=$(ECO_VIEWS_DIR) \
	  HOLD_CELLS_ARGS="--base $(ECO1_START)/$(TOP).v --tag eco1"

revb-hold-cells:
	$(MAKE) hold-cells FINAL_DIR=$(REVB_DIR)/final VIEWS_DIR=$(ECO_VIEWS_DIR) \
	  HOLD_CELLS_ARGS="--base $(REVB_START)/$(TOP).v --tag eco1 --tag revb"
