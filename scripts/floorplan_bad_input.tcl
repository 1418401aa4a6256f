# Bad input for the floorplan and scan check: writes a copy of a placed layout (SRC_DB) to BAD_DB in
# which the end of chain 1 is made a register with an asynchronous reset that samples a constant
# (the shape of a reset synchronizer's first stage), and the buffer after stage 1's newest sample
# bit 12 on chain 7 becomes a delay cell, which the chain trace must not pass as a repair buffer.
# Run the check on BAD_DB with CHECK_PART=placed: chain_1_end, chain_7 and chains_complete must fail.
read_db $::env(SRC_DB)
set block [ord::get_db_block]
set db [ord::get_db]

set old [$block findInst {u_stage0/u_eigen/u_radius/root_reg[0][7]$_DFF_P_}]
if {$old eq "NULL"} {
  error "the end register of chain 1 is not in $::env(SRC_DB)"
}
set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__sdfrtp_1] bad_end_register]
foreach iterm [$old getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    $iterm disconnect
    [$inst findITerm [[$iterm getMTerm] getName]] connect $net
  }
}
odb::dbInst_destroy $old
set reset NULL
foreach other [$block getInsts] {
  set iterm [$other findITerm RESET_B]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set reset [$iterm getNet]
    break
  }
}
if {$reset eq "NULL"} {
  error "no register with an asynchronous reset in $::env(SRC_DB)"
}
[$inst findITerm RESET_B] connect $reset
puts "end of chain 1: [[$inst getMaster] getName], RESET_B on [$reset getName]"

set buffer NULL
set net [$block findNet {g_stage1.u_stage1/sample_newest[12]}]
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal] && [regexp {__bufbuf_} [[[$iterm getInst] getMaster] getName]]} {
    set buffer [$iterm getInst]
  }
}
if {$buffer eq "NULL"} {
  error "no two-stage buffer after stage 1's newest sample bit 12"
}
$buffer swapMaster [$db findMaster sky130_fd_sc_hd__dlygate4sd3_1]
puts "[$buffer getName]: [[$buffer getMaster] getName]"
write_db $::env(BAD_DB)
