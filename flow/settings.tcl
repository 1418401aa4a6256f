# the folder of the layout's scripts
set flow_dir [file dirname [file normalize [info script]]]

# views
set pdk_ref $::env(PDK_ROOT)/sky130A/libs.ref
# the platform's cell views, as sign-off reads them: they carry the contacts inside the pins, which the
# kit's own cell LEF leaves out, and no gate area on the diode's pin
set platform_lef $::env(FLOW_HOME)/platforms/sky130hd/lef
set tech_lef $platform_lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_lef/sky130_fd_sc_hd_merged.lef
set slow_lib $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set views_dir $::env(VIEWS_DIR)
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lef $views_dir/$sram_master.lef
set sram_lib $views_dir/$sram_master.lib
set pnr_dir $::env(PNR_DIR)
set netlist $::env(NETLIST)
set sdc_file $::env(SDC_FILE)
set site unithd

# routing
set signal_layers met1-met4
# clock trunks, the clock nets that reach no register or macro, stay off met1
set clock_trunk_layers met2-met4
set supply_layers {met4 met5}

# floorplan
set starting_utilization 0.58
set aspect_ratio 1.5
set core_margin 10.0
set macro_edge_gap 10.0
# nets through each channel's mouth, west to east, from the macro pins that face it (40 on a write
# data edge, 35 on a read data edge, with the capture registers' clock and scan nets) and the ports in
# it; they share out a row's free width. The north channels beside the centre carry the ring pins,
# requests in, clock and reset on the west and requests out on the east, and the south centre channel
# the clock, reset and test pins.
set channel_nets(north) {40 79 134 78 133 76 40}
set channel_nets(south) {40 79 90 115 88 80 40}
set end_channel_min 2.0
set channel_density_max 2.80
set centre_channel_min(north) 20.0
set centre_channel_min(south) 20.0
set macro_halo_x 5.0
set macro_halo_y 10.0
set mouth_depth 40.0
set channel_density 0.3

# write port controls face the band, read controls the core edge; write data faces west and read data
# east, but for the east end macros, whose write data faces the die edge
set macro_orient(north) {MXR90 MXR90 MXR90 MXR90 MXR90 R90}
set macro_orient(south) {R270 R270 R270 R270 R270 MYR90}

# macro slots of each stage, west to east
set macro_slots(north) {u_img0 u_grad_b u_tensor_a}
set macro_slots(south) {u_grad_a u_img1 u_tensor_b}

# a turned macro whose origin lies on this grid has its channel pins on the kit's 0.68 um met3 grid;
# the declared 0.615 um met3 tracks meet only some of them, and the router reaches the rest off track
set macro_y_pitch 0.68
set macro_y_offset 0.15

set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# pins
set pin_width(met2) 0.28
set pin_width(met3) 0.30
set pin_width(met4) 0.30
set pin_length 1.0
set pin_pitch 0.92
set port_fence_depth 120.0

# grid
set rail_width 0.48
set strap_width 1.6
set met4_pitch 27.14
set met4_offset 13.57

# macro supply bars, centres from the turned macro's north and south edges
set sram_ground_bar 2.23
set sram_power_bar 5.63

# scan
set scan_chains 16
set scan_ring_chain 15
set scan_row_height 40.0

# place
set place_density 0.62
set max_fanout 24
set mouth_buffer sky130_fd_sc_hd__buf_4
set mouth_buffer_depth 15.0
set spare_cells {
  sky130_fd_sc_hd__nand2_2 4 sky130_fd_sc_hd__nor2_2 4 sky130_fd_sc_hd__mux2_2 4
  sky130_fd_sc_hd__xor2_2 2 sky130_fd_sc_hd__a21oi_2 2 sky130_fd_sc_hd__o21ai_2 2
  sky130_fd_sc_hd__inv_2 2 sky130_fd_sc_hd__buf_4 2
}
set spare_sites {
  window0 {*u_stage0/u_window/*}
  window1 {*u_stage1/u_window/*}
  adder0 {*u_stage0/u_update/value*}
  adder1 {*u_stage1/u_update/value*}
  registers {u_ring/[bcrst]*}
}
set tie_master sky130_fd_sc_hd__conb_1

# resistance of one cut in ohms, from the extract section of the kit's Magic technology, as sign-off
# extracts; the technology LEF gives none, which left the flow's own extraction apart from sign-off's
set cut_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
proc set_cut_resistance {} {
  dict for {layer ohms} $::cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}

# a fresh route for the nets on detours, in a pass of their own: the global router's passes around an
# overflow leave some nets a few millimetres long (layout L11: a 70 um net ran 2,681 um), and with the
# repairs' new cells in the same pass, their reroute overflowed again and left 18 such nets (run X2).
# A net's diodes go with its wire, but those named in KEPT, and antenna repair places new ones on the
# new route. Returns the rerouted nets' names and the removed diodes' names.
set antenna_margin 30
proc reroute_detours {{kept {}}} {
  lassign [split $::signal_layers -] bottom_layer top_layer
  set rerouted {}
  set removed {}
  for {set pass 1} {$pass <= 3} {incr pass} {
    set detours [detoured_nets]
    puts "route: [llength $detours] nets on detours"
    if {![llength $detours]} {
      return [list $rerouted $removed]
    }
    global_route -start_incremental
    foreach net $detours {
      lappend rerouted [$net getName]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $::diode_cell && ![dict exists $kept [$inst getName]]} {
          lappend removed [$inst getName]
          odb::dbInst_destroy $inst
        }
      }
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc $::pnr_dir/8_route_drc.rpt \
      -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    if {[check_antennas] > 0} {
      global_route -start_incremental
      repair_antennas $::diode_cell -ratio_margin $::antenna_margin -diode_only
      detailed_placement
      global_route -end_incremental
      detailed_route -output_drc $::pnr_dir/8_route_drc.rpt \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    }
  }
  puts "route: [llength [detoured_nets]] nets on detours after three passes"
  return [list $rerouted $removed]
}

# extraction of a routed layout from its DEF, in a session of OpenROAD's extractor with the kit's
# calibre rules and the cut resistances above, as sign-off extracts. The router's own extraction read
# 7.4% more capacitance than sign-off's on layout S3, and on layout L11 -0.106 ns of setup and 1.45 ns
# of slew where sign-off's extraction gave +0.108 ns and 1.57 ns; this one gives sign-off's figures
# (run X1). CORNERS pairs each corner's name with its rules; the files are PREFIXcorner.spef.
set extraction_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
proc extract_layout {def prefix corners} {
  foreach {corner rc} $corners {
    file delete $prefix$corner.spef
  }
  exec env EXTRACT_DEF=$def EXTRACT_PREFIX=$prefix EXTRACT_CORNERS=$corners \
    {*}$::env(EXTRACT_RUN) $::flow_dir/extract.tcl >& ${prefix}extract.log
  foreach {corner rc} $corners {
    if {![file exists $prefix$corner.spef]} {
      error "extraction wrote no $prefix$corner.spef, see ${prefix}extract.log"
    }
  }
}

# nets whose routed wire is over four times the span of their pins and over 500 um long: incremental
# routing rounds left such detours behind (layout L11, where a two-pin net of 70 um ran 2,681 um
# and broke the slew limit in sign-off), and a fresh route of the net alone takes the short way. The
# span leaves out antenna diodes, which repair puts along the detour and which would hold the net
# there (run X2: 24 diodes spread over 860 x 700 um on a net between two cells 380 um apart)
set diode_cell sky130_fd_sc_hd__diode_2
proc detoured_nets {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [set wire [$net getWire]] eq "NULL"} {
      continue
    }
    set length [expr {[$wire getLength] / double($dbu)}]
    if {$length < 500} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $::diode_cell} {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      if {$ok} {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
    if {[llength $xs] < 2} {
      continue
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$length > 4 * max($span, 50.0)} {
      lappend found $net
      puts [format "detour: %s routed %.0f um over pins %.0f um apart" [$net getName] $length $span]
    }
  }
  return $found
}

# the buffers between a ring port and its port register join the register's fence. Kept out of it, the
# port and hold buffers stood below the fence, so that each ring bit crossed the fence's lower edge
# three times, and global routing overflowed there at the ring pins' entries (run X5)
proc fence_port_paths {} {
  set block [ord::get_db_block]
  set added 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^ring_(in|out)_} [$bterm getName]]} {
      continue
    }
    set inward [expr {[$bterm getIoType] eq "INPUT"}]
    set net [$bterm getNet]
    set chain {}
    for {set step 0} {$step < 10 && $net ne "NULL"} {incr step} {
      set next {}
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $::diode_cell} {
          continue
        }
        if {($inward && [$iterm isInputSignal]) || (!$inward && [$iterm isOutputSignal])} {
          lappend next $iterm
        }
      }
      if {[llength $next] != 1} {
        puts "fence: [$bterm getName] has [llength $next] cells next to it, left as placed"
        break
      }
      set inst [[lindex $next 0] getInst]
      set master [[$inst getMaster] getName]
      set buffer [expr {[regexp {__(buf|clkbuf|dlygate|clkdlybuf|dlymetal)[a-z0-9]*_[0-9]+$} $master]
        && ![string match *bufinv* $master]}]
      if {!$buffer} {
        # the port register; buffers already in its fence are passed over on the way
        if {[set group [$inst getGroup]] ne "NULL"} {
          foreach member $chain {
            $group addInst $member
            incr added
          }
        }
        break
      }
      if {[$inst getGroup] eq "NULL"} {
        lappend chain $inst
      }
      set net NULL
      foreach other [$inst getITerms] {
        if {$other ne [lindex $next 0] && [[$other getMTerm] getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
          set net [$other getNet]
        }
      }
    }
  }
  puts "fence: $added port path buffers joined the ring port fences"
}

# repair after routing times each corner under the crosstalk bound: coupling doubled on late arrivals
# and grounded on early ones, so that a capture clock runs early against its launch for setup and late
# for hold. With one factor on every net of a corner (release 1.2), launch and capture clocks moved
# together, and the layout missed the split reading by 0.48 ns of setup and 0.45 ns of hold (run R10).
set coupling_late 2
set coupling_early 0
proc read_bound_parasitics {scene spef} {
  read_spef -corner $scene -max -coupling_reduction_factor $::coupling_late $spef
  read_spef -corner $scene -min -coupling_reduction_factor $::coupling_early $spef
}

# views of one stage's database
proc load_views {} {
  read_liberty $::slow_lib
  read_liberty $::sram_lib
}
