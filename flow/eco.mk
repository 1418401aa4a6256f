ECO_BASE_DIR ?= $(BUILD)/osrad
ECO_VIEWS_DIR ?= $(ECO_BASE_DIR)/views
ECO1_DIR ?= $(BUILD)/eco1
REVB_DIR ?= $(BUILD)/revb
ECO1_SYNTH ?= $(ECO1_DIR)/synth/$(TOP).v
REVB_SYNTH ?= $(REVB_DIR)/synth/$(TOP).v
ECO1_DESIGN ?= eco/design_eco1.json
REVB_DESIGN ?= eco/design_revb.json
ECO_THREADS ?= 4
ECO_CONES = python3 scripts/eco_cones.py --top $(TOP) --liberty $(CELL_LIBERTY_SLOW) \
            --macro-liberty $(ECO_VIEWS_DIR)/$(SRAM).lib --ignore-port scan_out \
            $(foreach cell,$(DONT_USE_CELLS),--dont-use '$(cell)')

.PHONY: eco1 revb eco1-equiv-routed revb-equiv-routed eco1-scan-shift revb-scan-shift \
  eco1-sram-slew revb-sram-slew eco1-sram-skew revb-sram-skew eco1-coupling-bound revb-coupling-bound \
  eco1-glitch-bound revb-glitch-bound eco1-anatomy revb-anatomy \
  eco1-channels revb-channels eco1-cells-picture revb-cells-picture

# revision A's final database is named by its absolute path, so that make compares its date and never
# reruns the flow that made it: a new placement would undo what the change keeps frozen
ECO1_START = $(ECO_BASE_DIR)/final
ECO1_START_FILES = $(abspath $(ECO1_START)/$(TOP).odb $(ECO1_START)/$(TOP).v)
REVB_START = $(ECO1_DIR)/final
REVB_START_FILES = $(REVB_START)/$(TOP).def $(REVB_START)/$(TOP).v

# rules of one change: $(1) its variable prefix, $(2) its name, which also tags its new cells and nets,
# $(3) the change that it starts from
define eco_change
$(1)_ENV = $$(PNR_ENV) PNR_DIR=$$($(1)_DIR)/pnr FINAL_DIR=$$($(1)_DIR)/final VIEWS_DIR=$$(ECO_VIEWS_DIR) \
           NETLIST=$$($(1)_SYNTH) ECO_TAG=$(2)

$$($(1)_DIR)/pnr/eco.patch: $$($(1)_START_FILES) $$($(1)_SYNTH) scripts/eco_cones.py
	mkdir -p $$(@D)
	$$(ECO_CONES) --layout $$($(1)_START)/$$(TOP).v --new $$($(1)_SYNTH) --tag $(2) \
	  --patch $$@.part --report $$($(1)_DIR)/pnr/cones.rpt
	mv $$@.part $$@

$$($(1)_DIR)/pnr/8_route.odb: private BACK_THREADS = $$(ECO_THREADS)
$$($(1)_DIR)/pnr/8_route.odb: $$($(1)_DIR)/pnr/eco.patch flow/eco.tcl tools/eco_route.tcl $$(FLOW_SETTINGS) $$(BACK_SDC)
	$$($(1)_ENV) ECO_START=$$($(1)_START)/$$(TOP).odb ECO_PATCH_FILE=$$< ECO_ROUTE_HOOK=tools/eco_route.tcl \
	  $$(BACK_RUN) -log $$($(1)_DIR)/pnr/eco.log flow/eco.tcl

$$($(1)_DIR)/final/$$(TOP).def: private BACK_THREADS = $$(ECO_THREADS)
$$($(1)_DIR)/final/$$(TOP).def: $$($(1)_DIR)/pnr/8_route.odb flow/finish.tcl $$(FLOW_SETTINGS) $$(BACK_SDC)
	mkdir -p $$(@D)
	$$($(1)_ENV) $$(BACK_RUN) -log $$($(1)_DIR)/final/finish.log flow/finish.tcl

$$($(1)_DIR)/final/$$(TOP).odb $$($(1)_DIR)/final/$$(TOP).v: $$($(1)_DIR)/final/$$(TOP).def ;

$$($(1)_DIR)/final/$$(TOP).gds: $$($(1)_DIR)/final/$$(TOP).def scripts/gds_merge.py
	$$(KLAYOUT_PYTHON) scripts/gds_merge.py --def $$< --top $$(TOP) --out $$@ \
	  --lef $$(TECH_LEF) --lef $$(CELL_LEF) --lef $$(ECO_VIEWS_DIR)/$$(SRAM).lef --gds $$(CELL_GDS) --gds $$(SRAM_GDS)

# the changed RTL is synthesized by the rules of eco/eco.mk first
$(2): $(3) $(2)-synth
	$$(MAKE) $$($(1)_DIR)/final/$$(TOP).gds

# the changed layout against the changed RTL, as the landing checks prove revision A
$(2)-equiv-routed: $$($(1)_DIR)/final/$$(TOP).def
	$$(MAKE) -o $$($(1)_SYNTH) equiv EQUIV_NETLIST=$$($(1)_DIR)/final/$$(TOP).v EQUIV_DIR=$$($(1)_DIR)/equiv-routed \
	  SYNTH_DIR=$$(patsubst %/,%,$$(dir $$($(1)_SYNTH))) VIEWS_DIR=$$(ECO_VIEWS_DIR) \
	  RTL_FILES="$$$$(jq -r '.files | join(" ")' $$($(1)_DESIGN))"

$(2)-scan-shift: $$($(1)_DIR)/final/$$(TOP).def
	$$(MAKE) scan-shift SCAN_DIR=$$($(1)_DIR)/scan SCAN_NETLIST=$$($(1)_DIR)/final/$$(TOP).v

$(2)-sram-slew:
	$$(MAKE) sram-slew FINAL_DIR=$$($(1)_DIR)/final VIEWS_DIR=$$(ECO_VIEWS_DIR)

$(2)-coupling-bound:
	$$(MAKE) coupling-bound FINAL_DIR=$$($(1)_DIR)/final VIEWS_DIR=$$(ECO_VIEWS_DIR) COUPLING_LAYOUT=osrad_$(2)

# SRAM capture skew on the change's extraction; its DEF is named made, so that the sub-make only reads it,
# and the report is written anew each time, since a report older than the layout would otherwise stand
$(2)-sram-skew: $$($(1)_DIR)/final/$$(TOP).def
	rm -f $$($(1)_DIR)/final/sram_skew.rpt
	$$(MAKE) -o $$($(1)_DIR)/final/$$(TOP).def $$($(1)_DIR)/final/sram_skew.rpt FINAL_DIR=$$($(1)_DIR)/final \
	  VIEWS_DIR=$$(ECO_VIEWS_DIR)

$(2)-glitch-bound:
	$$(MAKE) glitch-bound FINAL_DIR=$$($(1)_DIR)/final VIEWS_DIR=$$(ECO_VIEWS_DIR) COUPLING_LAYOUT=osrad_$(2)

# the channel bound on the change's routed layout (the design review's case F10): its cuts against the
# nets that cross them once the change's cells stand
$$($(1)_DIR)/pnr/channels.rpt: $$($(1)_DIR)/pnr/8_route.odb scripts/channel_bound.tcl $$(FLOW_SETTINGS)
	$$($(1)_ENV) CHANNEL_DB=$$< CHANNEL_REPORT=$$@ CHANNEL_LAYOUT=osrad_$(2) \
	  $$(PNR_RUN) -log $$($(1)_DIR)/pnr/channels.log scripts/channel_bound.tcl || (rm -f $$@; exit 1)

$(2)-channels: $$($(1)_DIR)/pnr/channels.rpt

# the cells that this change added or took as spares, yellow over the final placement (a picture for
# the run records)
$(2)-cells-picture: $$($(1)_DIR)/final/$$(TOP).def $$($(1)_DIR)/pnr/eco.rpt scripts/picture.tcl
	awk 'BEGIN {printf "set path_old_cells {}\nset path_nets {}\nset path_new_cells {"} \
	  /^added / {printf " {%s}", $$$$2} /^spare / && $$$$2 != "cells" {printf " {%s}", $$$$3} END {print " }"}' \
	  $$($(1)_DIR)/pnr/eco.rpt > $$($(1)_DIR)/final/cells.marks
	$$(PNR_ENV) PICTURE_DEF=$$< PICTURE_MARKS=$$($(1)_DIR)/final/cells.marks \
	  PICTURE_PNG=$$($(1)_DIR)/final/cells.png PICTURE_WIDTH=1200 $$(PICTURE_RUN) scripts/picture.tcl

# the worst paths of each update unit, the new cells of this change and of those before it marked
$(2)-anatomy:
	$$(MAKE) path-anatomy FINAL_DIR=$$($(1)_DIR)/final VIEWS_DIR=$$(ECO_VIEWS_DIR) \
	  ANATOMY_ADDED="$$(foreach change,$(3) $(2),$$(BUILD)/$$(change)/pnr/eco.rpt)"
endef

$(eval $(call eco_change,ECO1,eco1,))
$(eval $(call eco_change,REVB,revb,eco1))
