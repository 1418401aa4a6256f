include = "signoff/osrad.limits.toml"
design = "$design"
patience = 4

# revision A's folder, this change's folder and its design file; a trial run names others with -D
[vars]
base = "build/osrad"
eco = "build/eco1"
design = "eco/design_eco1.json"

[files]
synth = "$eco/synth/osrad.v"
def = "$eco/final/osrad.def"
gds = "$eco/final/osrad.gds"

[frozen]
start = "$base/final/osrad.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["met5", "via4"]
except = ["u_stage0.u_update.*", "g_stage1.u_stage1.u_update.*"]
reason = "the rounding gives each stage's final adder in its update unit a new cone, so the old cone's gates there are removed, and the two registers of product bit 19 (scaled_flux[19]), which truncation had left unused, join the update unit's clock gate and scan chain; the goal below bounds the cells that the change adds or moves"

[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 300

[[mode]]
name = "func"
sdc = ["constraints/osrad_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/osrad_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
# run-time copy with a gate area on every input, so that the antenna check sees the nets into the SRAMs
lef = "$base/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement"
