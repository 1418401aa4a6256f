source [file dirname [info script]]/../flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(PICTURE_DEF)

# optional marks (PICTURE_MARKS, a Tcl file that sets path_old_cells, path_new_cells and path_nets):
# the cells and nets of timing paths, shown in colour over the placement, the picture framed on them
set area {}
set highlights {}
if {[info exists ::env(PICTURE_MARKS)] && $::env(PICTURE_MARKS) ne ""} {
  source $::env(PICTURE_MARKS)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box {}
  foreach {group names} [list 0 $path_old_cells 1 $path_new_cells] {
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "picture: no cell $name"
      }
      lappend ::highlights [list gui::highlight_inst $name $group]
      set bbox [$inst getBBox]
      foreach {index value} [list 0 [$bbox xMin] 1 [$bbox yMin] 2 [$bbox xMax] 3 [$bbox yMax]] {
        if {[llength $box] < 4} {
          lappend box $value
        } elseif {($index < 2 && $value < [lindex $box $index]) || ($index >= 2 && $value > [lindex $box $index])} {
          lset box $index $value
        }
      }
    }
  }
  foreach name $path_nets {
    if {[$block findNet $name] eq "NULL"} {
      error "picture: no net $name"
    }
    lappend ::highlights [list gui::highlight_net $name 2]
  }
  set margin [expr {40.0 * $dbu}]
  set area [list [expr {([lindex $box 0] - $margin) / $dbu}] [expr {([lindex $box 1] - $margin) / $dbu}] \
    [expr {([lindex $box 2] + $margin) / $dbu}] [expr {([lindex $box 3] + $margin) / $dbu}]]
}

# supply straps and fill hidden, so that cells and macros show
gui::show {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  # with marks, signal wiring is hidden but for the marked nets
  if {[llength $highlights]} {
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Nets/Clock" visible false
    gui::set_display_controls "Layers/*" visible false
  }
  foreach command $highlights {
    {*}$command
  }
  if {[llength $area]} {
    save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
  } else {
    save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
  }
} false
