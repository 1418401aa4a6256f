include = "signoff/osrad.limits.toml"
design = "$design"
patience = 4

# revision A's folder, the rounding's folder that this change starts from, this change's folder and its
# design file; a trial run names others with -D
[vars]
base = "build/osrad"
eco1 = "build/eco1"
eco = "build/revb"
design = "eco/design_revb.json"

[files]
synth = "$eco/synth/osrad.v"
def = "$eco/final/osrad.def"
gds = "$eco/final/osrad.gds"

[frozen]
start = "$eco1/final/osrad.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["met5", "via4"]
except = ["u_ring.*", "u_config_cdc.transfer[109]$_DFFE_PP_", "u_config_cdc.set[109]$_DFFE_PP_", "u_stage0.u_control.applied[109]$_DFFE_PP_", "g_stage1.u_stage1.u_control.applied[109]$_DFFE_PP_"]
reason = "the ring's read data gains EDGE_REPLICATE at GEOMETRY bit 31, so the old gates of that bit's read path in the ring node are removed; the bit's five registers (the ring register, the transfer register, the pixel-side set, stage 0's applied set and the set passed to stage 1) join the clock gates and scan chains of their neighbours; the goal below bounds the cells that the change adds or moves"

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
