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
# the change's new registers by pattern, then the cells that the change stage removes, written by
# scripts/frozen_except.py from build/eco1/pnr/eco.rpt against build/osrad/final/osrad.def
except = [
  "u_stage0/u_update/scaled_flux*19*",
  "g_stage1.u_stage1/u_update/scaled_flux*19*",
  "u_stage0/u_update/_09858_",
  "u_stage0/u_update/_09857_",
  "u_stage0/u_update/_09856_",
  "u_stage0/u_update/_09855_",
  "u_stage0/u_update/_09854_",
  "u_stage0/u_update/_09853_",
  "u_stage0/u_update/_09852_",
  "u_stage0/u_update/_09851_",
  "u_stage0/u_update/_09850_",
  "u_stage0/u_update/_09849_",
  "u_stage0/u_update/_09848_",
  "u_stage0/u_update/_09847_",
  "u_stage0/u_update/_09846_",
  "u_stage0/u_update/_09845_",
  "u_stage0/u_update/_09844_",
  "u_stage0/u_update/_07648_",
  "u_stage0/u_update/_09843_",
  "u_stage0/u_update/_09825_",
  "u_stage0/u_update/_09842_",
  "u_stage0/u_update/_09468_",
  "u_stage0/u_update/_09841_",
  "u_stage0/u_update/_07647_",
  "u_stage0/u_update/_07646_",
  "u_stage0/u_update/_09873_",
  "u_stage0/u_update/_09872_",
  "u_stage0/u_update/_09871_",
  "u_stage0/u_update/_09870_",
  "u_stage0/u_update/_09869_",
  "u_stage0/u_update/_09868_",
  "u_stage0/u_update/_09867_",
  "u_stage0/u_update/_09866_",
  "u_stage0/u_update/_09865_",
  "u_stage0/u_update/_09864_",
  "u_stage0/u_update/_09863_",
  "u_stage0/u_update/_09862_",
  "u_stage0/u_update/_07655_",
  "u_stage0/u_update/_09861_",
  "u_stage0/u_update/_09860_",
  "u_stage0/u_update/_09859_",
  "u_stage0/u_update/_09840_",
  "u_stage0/u_update/_09838_",
  "u_stage0/u_update/_07558_",
  "u_stage0/u_update/_09839_",
  "u_stage0/u_update/_09837_",
  "u_stage0/u_update/_09836_",
  "u_stage0/u_update/_09835_",
  "u_stage0/u_update/_09834_",
  "u_stage0/u_update/_09833_",
  "u_stage0/u_update/_09832_",
  "u_stage0/u_update/_07617_",
  "u_stage0/u_update/_07615_",
  "u_stage0/u_update/_09831_",
  "u_stage0/u_update/_09830_",
  "u_stage0/u_update/_09829_",
  "u_stage0/u_update/_07622_",
  "u_stage0/u_update/_07631_",
  "u_stage0/u_update/_09828_",
  "u_stage0/u_update/_09827_",
  "u_stage0/u_update/_09826_",
  "u_stage0/u_update/_09824_",
  "u_stage0/u_update/_09467_",
  "u_stage0/u_update/_07626_",
  "u_stage0/u_update/_07623_",
  "u_stage0/u_update/_07625_",
  "u_stage0/u_update/_07634_",
  "u_stage0/u_update/_07637_",
  "u_stage0/u_update/_07614_",
  "u_stage0/u_update/_07643_",
  "u_stage0/u_update/_07644_",
  "u_stage0/u_update/_07624_",
  "g_stage1.u_stage1/u_update/_09507_",
  "g_stage1.u_stage1/u_update/_07332_",
  "g_stage1.u_stage1/u_update/_09506_",
  "g_stage1.u_stage1/u_update/_07330_",
  "g_stage1.u_stage1/u_update/_07329_",
  "g_stage1.u_stage1/u_update/_09505_",
  "g_stage1.u_stage1/u_update/_07327_",
  "g_stage1.u_stage1/u_update/_07325_",
  "g_stage1.u_stage1/u_update/_09504_",
  "g_stage1.u_stage1/u_update/_07324_",
  "g_stage1.u_stage1/u_update/_07322_",
  "g_stage1.u_stage1/u_update/_09503_",
  "g_stage1.u_stage1/u_update/_07321_",
  "g_stage1.u_stage1/u_update/_07320_",
  "g_stage1.u_stage1/u_update/_09502_",
  "g_stage1.u_stage1/u_update/_07318_",
  "g_stage1.u_stage1/u_update/_09501_",
  "g_stage1.u_stage1/u_update/_07288_",
  "g_stage1.u_stage1/u_update/_09500_",
  "g_stage1.u_stage1/u_update/_07286_",
  "g_stage1.u_stage1/u_update/_09499_",
  "g_stage1.u_stage1/u_update/_07316_",
  "g_stage1.u_stage1/u_update/_07315_",
  "g_stage1.u_stage1/u_update/_09513_",
  "g_stage1.u_stage1/u_update/_09512_",
  "g_stage1.u_stage1/u_update/_07345_",
  "g_stage1.u_stage1/u_update/_07343_",
  "g_stage1.u_stage1/u_update/_09511_",
  "g_stage1.u_stage1/u_update/_07342_",
  "g_stage1.u_stage1/u_update/_09510_",
  "g_stage1.u_stage1/u_update/_07340_",
  "g_stage1.u_stage1/u_update/_09509_",
  "g_stage1.u_stage1/u_update/_07338_",
  "g_stage1.u_stage1/u_update/_07336_",
  "g_stage1.u_stage1/u_update/_07337_",
  "g_stage1.u_stage1/u_update/_09508_",
  "g_stage1.u_stage1/u_update/_07335_",
  "g_stage1.u_stage1/u_update/_07333_",
  "g_stage1.u_stage1/u_update/_09498_",
  "g_stage1.u_stage1/u_update/_09496_",
  "g_stage1.u_stage1/u_update/_09495_",
  "g_stage1.u_stage1/u_update/_09497_",
  "g_stage1.u_stage1/u_update/_09494_",
  "g_stage1.u_stage1/u_update/_08925_",
  "g_stage1.u_stage1/u_update/_07311_",
  "g_stage1.u_stage1/u_update/_07307_",
  "g_stage1.u_stage1/u_update/_07306_",
  "g_stage1.u_stage1/u_update/_07304_",
  "g_stage1.u_stage1/u_update/_07303_",
  "g_stage1.u_stage1/u_update/_07276_",
  "g_stage1.u_stage1/u_update/_07302_",
  "g_stage1.u_stage1/u_update/_07299_",
  "g_stage1.u_stage1/u_update/_07296_",
  "g_stage1.u_stage1/u_update/_07281_",
  "g_stage1.u_stage1/u_update/_07295_",
  "g_stage1.u_stage1/u_update/_07292_",
  "g_stage1.u_stage1/u_update/_07289_",
  "g_stage1.u_stage1/u_update/_07287_",
  "g_stage1.u_stage1/u_update/_07285_",
  "g_stage1.u_stage1/u_update/_07284_",
  "g_stage1.u_stage1/u_update/_07282_",
  "g_stage1.u_stage1/u_update/_07313_",
  "g_stage1.u_stage1/u_update/_07283_",
]
reason = "the rounding gives each stage's final adder in its update unit a new cone; the old cone's gates that the change stage removes are listed by name, as its removal list prints them, and the two registers of product bit 19 (scaled_flux[19]), which truncation had left unused, join the update unit's clock gate and scan chain; the goal below bounds the cells that the change adds or moves"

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
workload = "+test=workload +cases=build/eco1/tests/cases"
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
