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
# the change's new registers by pattern, then the cells that the change stage removes, written by
# scripts/frozen_except.py from build/revb/pnr/eco.rpt against build/eco1/final/osrad.def
except = [
  "u_ring/edge_replicate*",
  "u_config_cdc/transfer*109*",
  "u_config_cdc/set*109*",
  "u_stage0/u_control/applied*109*",
  "g_stage1.u_stage1/u_control/applied*109*",
]
reason = "the ring's read data gains EDGE_REPLICATE at GEOMETRY bit 31; the gates of that bit's old read path that the change stage removes are listed by name, as its removal list prints them, while cells that the layout added to revision A on that path stay in place unloaded; the bit's five registers (the ring register, the transfer register, the pixel-side set, stage 0's applied set and the set passed to stage 1) join the clock gates and scan chains of their neighbours; the goal below bounds the cells that the change adds or moves"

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

# the same settings as revision A's configuration
[power]
workload = "+test=workload +cases=build/revb/tests/cases"
from_ns = "busy_from_ns"
to_ns = "busy_to_ns"

[[coverage.exclude]]
module = "osrad_stage_control"
text = ["default: begin"]
reason = "the state register holds only the five encoded states (IDLE, START, RUN, FLUSH, DRAIN) in its three bits, so no input reaches the default arm; it returns a corrupted state to idle"
[[timing.macro_pin]]
name = ["*/u_macro/addr0*", "*/u_macro/addr1*", "*/u_macro/wmask0*"]
reason = "the SRAM's typical Liberty limits its address and mask pins to 0.04 ns, which no cell meets at the slow corner; sign-off holds them to the SDC's design-wide 1.5 ns, and the layout's repair holds every SRAM signal input to 0.5 ns through the flow's run-time view, which the project's check sram-slew measures on each final layout"

[[crossing]]
scheme = "synchroniser"
from = ["g_stats[*].u_stats_cdc.acknowledge", "g_stats[*].u_stats_cdc.dropped", "g_stats[*].u_stats_cdc.request", "u_config_cdc.acknowledge", "u_config_cdc.request", "u_stage0.u_control.g_apply_delivered.pending"]
reason = "handshake requests and acknowledges and the status flags each pass a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.first_stage", "u_ring_reset_sync.second_stage"]
reason = "the ring reset asserts asynchronously and is released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first_stage", "u_reset_sync.second_stage"]
reason = "the pixel reset asserts asynchronously and is released through its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.transfer"]
to = ["u_config_cdc.set"]
reason = "the transfer register holds still from the commit until the acknowledge returns, and the pixel side loads it only on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["g_stats[*].u_stats_cdc.hold"]
to = ["g_stats[*].u_stats_cdc.bank"]
reason = "the hold register holds still until the acknowledge returns, and the ring side loads it only on its synchronized request"
