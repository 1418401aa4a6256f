include = "signoff/osrad.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/osrad/synth/osrad.v"
def = "build/osrad/final/osrad.def"
gds = "build/osrad/final/osrad.gds"

[[mode]]
name = "func"
sdc = ["constraints/osrad_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/osrad_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement"

[power]
workload = "test=workload"
from_ns = "busy_from_ns"
to_ns = "busy_to_ns"

[[coverage.exclude]]
module = "osrad_stage_control"
text = ["default: begin"]
reason = "the state register holds only the four encoded states, so no input reaches the default arm; it returns a corrupted state to idle"
