# eqcheck refuses inputs in its working folder, so they go one folder below the job
lassign $argv job_dir top netlist stages liberty_files clocks threads budget
set in $job_dir/in

# netlist copy without the scan outputs, which the reference leaves out too
set channel [open $netlist]
set text [read $channel]
close $channel
if {![regexp -indices "module $top\\s*\\(" $text header_place]} {
  puts stderr "no module $top in $netlist"
  exit 1
}
set header_start [lindex $header_place 0]
set header_end [string first ";" $text $header_start]
if {$header_end < 0} {
  puts stderr "no module $top in $netlist"
  exit 1
}
set header [string range $text $header_start $header_end]
set ports [regsub {,\s*scan_out\M|\mscan_out\s*,} $header {}]
if {$ports eq $header} {
  puts stderr "no port scan_out on $top in $netlist"
  exit 1
}
set text [string replace $text $header_start $header_end $ports]
set declaration [regexp -inline {\n\s*output\s+\[\d+:0\]\s+scan_out\s*;} $text]
if {[llength $declaration] != 1} {
  puts stderr "no output declaration of scan_out in $netlist"
  exit 1
}
set text [string map [list [lindex $declaration 0] [string map {output wire} [lindex $declaration 0]]] $text]
set channel [open $in/$top.v w]
puts -nonewline $channel $text
close $channel

# libraries and the synthesis stages that guide the search
set libraries {}
foreach liberty $liberty_files {
  file copy -force $liberty $in/[file tail $liberty]
  lappend libraries '[file join in [file tail $liberty]]'
}
file copy -force $stages $in/stages

# unknown values of the RTL are listed, but the netlist must agree whatever value they take
set channel [open $in/reference.findings]
while {[gets $channel line] >= 0} {
  if {[lindex $line 0] in {x undriven full_case parallel_case}} {
    puts "reference finding: $line"
  }
}
close $channel

# job
set clock_list [join [lmap clock $clocks {string cat ' $clock '}] ", "]
set channel [open $job_dir/job.yaml w]
puts $channel "input_paths:"
puts $channel "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $channel "  - \['in/$top.v', 'in/reference.v.boxes'\]"
puts $channel "verilog_design1_top: '$top'"
puts $channel "verilog_design2_top: '$top'"
puts $channel "liberty_files: \[[join $libraries {, }]\]"
puts $channel "mode: replace"
puts $channel "golden_x: free"
puts $channel "coarse_cells: true"
puts $channel "clock: \[$clock_list\]"
puts $channel "control_rule: off"
puts $channel "constants: {scan_en: 0}"
puts $channel "hints: \['in/stages'\]"
puts $channel "threads: $threads"
puts $channel "budget_wall_s: $budget"
puts $channel "report_json: report.json"
puts $channel "log_file: eqcheck.log"
close $channel
