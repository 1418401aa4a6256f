# the nets that the glitch bound puts over its threshold, simulated at transistor level on the final
# layout's extraction at the three corners. It reads the bound's report and timer data of the same layout
# and fails when they are missing or older than the extraction, so run the glitch bound first. Like the
# bound it runs on every call and names no layout file, so that make never rebuilds a layout for it.
GLITCH_SIM_JOBS ?= 5
GLITCH_SIM_LIBERTY = $(PDK_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__
GLITCH_SIM_CORNERS = \
  slow:$(GLITCH_SIM_LIBERTY)ss_100C_1v60.lib:$(FINAL_DIR)/osrad_slow.spef:$(FINAL_DIR)/glitch_bound_slow.data \
  typical:$(GLITCH_SIM_LIBERTY)tt_025C_1v80.lib:$(FINAL_DIR)/osrad_typical.spef:$(FINAL_DIR)/glitch_bound_typical.data \
  fast:$(GLITCH_SIM_LIBERTY)ff_n40C_1v95.lib:$(FINAL_DIR)/osrad_fast.spef:$(FINAL_DIR)/glitch_bound_fast.data

.PHONY: glitch-sim eco1-glitch-sim revb-glitch-sim

glitch-sim: scripts/glitch_sim.py scripts/glitch_bound.py
	python3 scripts/glitch_sim.py $(addprefix --corner ,$(GLITCH_SIM_CORNERS)) \
	  --screen-report $(FINAL_DIR)/glitch_bound.rpt --sram-liberty $(VIEWS_DIR)/$(SRAM).lib \
	  --cell-netlist $(PDK_REF)/sky130_fd_sc_hd/spice/sky130_fd_sc_hd.spice \
	  --models $(PDK_ROOT)/sky130A/libs.tech/combined/sky130.lib.spice --jobs $(GLITCH_SIM_JOBS) \
	  --report $(FINAL_DIR)/glitch_sim.rpt --work $(FINAL_DIR)/glitch_sim --layout $(COUPLING_LAYOUT)

eco1-glitch-sim:
	$(MAKE) glitch-sim FINAL_DIR=$(ECO1_DIR)/final VIEWS_DIR=$(ECO_VIEWS_DIR) COUPLING_LAYOUT=osrad_eco1

revb-glitch-sim:
	$(MAKE) glitch-sim FINAL_DIR=$(REVB_DIR)/final VIEWS_DIR=$(ECO_VIEWS_DIR) COUPLING_LAYOUT=osrad_revb
