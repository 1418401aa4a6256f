# settings from tools/tools.mk
set out $env(SYNTH_OUT)
set top $env(SYNTH_TOP)
file mkdir $out

# libraries, standard cells first since the first sets the units, macros last
foreach liberty $env(SYNTH_LIBERTY) {
  read_liberty $liberty
}
foreach lef $env(SYNTH_LEF) {
  read_lef $lef
}
set_dont_use $env(SYNTH_DONT_USE)

# registers stay as written, with their stored polarity, for the register-by-register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $env(SYNTH_RESETS)

# every module keeps its border so that cells carry their unit's instance path
set_keep_hierarchy -all

# design and constraints
set parameters {}
foreach parameter $env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $parameter
}
read_rtl -top $top {*}$parameters {*}$env(SYNTH_FILES)

read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# clock gates that the design instantiates stay, also where one would be always open
set clock_gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*" u_cell]
puts "clock gates kept: [llength $clock_gates]"
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

# paths between registers aim 5% short of the layout's derated clock, to leave room for real wires
set_layout_estimate -figures {derate 0.05}

set_thread_count $env(SYNTH_THREADS)
synthesize -stages $out/stages

# netlist and reports
write_netlist $out/$top.v
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 -format end > $out/endpoints.rpt
report_checks -path_count 5 > $out/paths.rpt
report_check_types > $out/electrical.rpt
write_register_record $out/registers.tsv
