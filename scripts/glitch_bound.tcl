source [file dirname [info script]]/../flow/settings.tcl

set database $::env(GLITCH_DB)
set spef $::env(GLITCH_SPEF)
set library $::env(GLITCH_LIBERTY)
set data_file $::env(GLITCH_DATA)

set lines {}
proc record {args} {
  lappend ::lines [join $args \t]
}

read_liberty $library
read_liberty $sram_lib
read_db $database

# the aggressors' slews are timed with the coupling taken out of their load, as when every neighbour
# switches with them
set messages ""
set error [catch {tee -variable messages -quiet [list read_spef -coupling_reduction_factor 0 $spef]} result]
if {$error} {
  append messages \n$result
}
foreach line [split $messages \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match {\[INFO *} $line]} {
    record fault "read_spef: $line"
  }
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set scene [lindex [sta::scenes] 0]

# driving cells of the input ports, as the constraints give them
set sdc_copy [file rootname $data_file].sdc
write_sdc $sdc_copy
set channel [open $sdc_copy]
foreach line [split [read $channel] \n] {
  if {[regexp {^set_driving_cell -lib_cell (\S+) -pin \{?(\w+)\}? .*\[get_ports \{([^\}]+)\}\]$} $line -> cell pin ports]} {
    foreach port $ports {
      record driving $port $cell $pin
    }
  }
}
close $channel

# lib cell kinds, by name
set kinds [dict create]
proc cell_kind {name} {
  if {[dict exists $::kinds $name]} {
    return [dict get $::kinds $name]
  }
  set cell [get_lib_cells -quiet */$name]
  if {$cell eq ""} {
    set kind none
  } elseif {$name eq $::sram_master} {
    set kind sram
  } elseif {[get_property $cell is_clock_gate] || [regexp {__s?dlclkp_} $name]} {
    set kind gate
  } elseif {[get_property $cell is_buffer]} {
    set kind buffer
  } elseif {[get_property $cell is_inverter]} {
    set kind inverter
  } elseif {[get_property $cell is_sequential]} {
    set kind register
  } elseif {[string match *__diode_* $name]} {
    set kind diode
  } else {
    set kind logic
  }
  dict set ::kinds $name $kind
  return $kind
}

proc pin_cell {pin} {
  return [get_property [get_property $pin instance] ref_name]
}

proc pin_port {pin} {
  return [get_property $pin lib_pin_name]
}

proc net_drivers {net} {
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      lappend drivers $port
    }
  }
  return $drivers
}

proc net_loads {net} {
  return [get_pins -quiet -of_objects $net -filter "direction==input"]
}

proc output_net {instance port} {
  set pin [get_pins -quiet -of_objects $instance -filter "lib_pin_name==$port"]
  if {$pin eq ""} {
    return ""
  }
  return [get_nets -quiet -of_objects $pin]
}

# every net: driver, pin load and the driver's fastest slew
foreach net [get_nets -hierarchical *] {
  set name [get_full_name $net]
  set drivers [net_drivers $net]
  set loads [llength [net_loads $net]]
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      incr loads
    }
  }
  set pins [sta::Net_pin_capacitance $net $scene min]
  if {[llength $drivers] != 1} {
    record net $name none [llength $drivers] - - $pins 0 0 $loads
    continue
  }
  set driver [lindex $drivers 0]
  set rise [get_property $driver slew_min_rise]
  set fall [get_property $driver slew_min_fall]
  if {[get_property $driver is_port]} {
    record net $name port [get_full_name $driver] - - $pins $rise $fall $loads
  } else {
    record net $name pin [get_full_name $driver] [pin_cell $driver] [pin_port $driver] $pins $rise $fall $loads
  }
}

# clock networks from the clock ports through buffers, inverters and clock gates to the register and
# SRAM clock pins
foreach port {clk ring_clk} {
  set queue [list [get_nets -of_objects [get_ports $port]]]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    record clock $name $port
    foreach pin [net_loads $net] {
      set instance [get_property $pin instance]
      set cell [get_property $instance ref_name]
      set kind [cell_kind $cell]
      set port_name [pin_port $pin]
      set output ""
      if {$kind in {buffer inverter}} {
        set output [get_property [get_pins -of_objects $instance -filter "direction==output"] lib_pin_name]
      } elseif {$kind eq "gate" && $port_name eq "CLK"} {
        set output GCLK
      } elseif {$kind eq "register" && [get_property $pin is_register_clock]} {
        record sink $port register [get_full_name $pin] $cell
      } elseif {$kind eq "sram" && $port_name in {clk0 clk1}} {
        record sink $port sram [get_full_name $pin] $cell
      } elseif {$kind eq "diode"} {
        record sink $port diode [get_full_name $pin] $cell
      } else {
        record sink $port other [get_full_name $pin] $cell
      }
      if {$output ne ""} {
        set next [output_net $instance $output]
        if {$next eq ""} {
          record sink $port open [get_full_name $pin] $cell
        } else {
          lappend queue $next
        }
      }
    }
  }
}

# asynchronous set and reset nets, traced back from each register pin through buffers, inverters and
# gates whose other inputs the functional mode holds constant, to a register, a port or other logic
sta::find_logic_constants
set reset_seen [dict create]
set register_clocks 0
set sram_clocks 0
foreach instance [get_cells -hierarchical *] {
  set cell [get_property $instance ref_name]
  if {[cell_kind $cell] eq "sram"} {
    incr sram_clocks [llength [get_pins -quiet -of_objects $instance -filter "lib_pin_name=~clk*"]]
  }
  if {[cell_kind $cell] ne "register"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $instance -filter "direction==input"] {
    if {[get_property $pin is_register_clock]} {
      incr register_clocks
    }
  }
  foreach pin [get_pins -quiet -of_objects $instance -filter "direction==input"] {
    if {[pin_port $pin] ni {RESET_B SET_B RESET SET}} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      record fault "asynchronous pin [get_full_name $pin] has no net"
      continue
    }
    while {$net ne ""} {
      set name [get_full_name $net]
      if {[dict exists $reset_seen $name]} {
        break
      }
      set drivers [net_drivers $net]
      set next ""
      if {[llength $drivers] != 1} {
        set source "[llength $drivers] drivers"
      } elseif {[get_property [lindex $drivers 0] is_port]} {
        set source "port [get_full_name [lindex $drivers 0]]"
      } else {
        set driver [lindex $drivers 0]
        set driver_instance [get_property $driver instance]
        set driver_cell [get_property $driver_instance ref_name]
        set kind [cell_kind $driver_cell]
        set source "$kind [get_full_name $driver] $driver_cell"
        if {$kind in {buffer inverter logic}} {
          set open {}
          foreach input [get_pins -quiet -of_objects $driver_instance -filter "direction==input"] {
            if {[sta::pin_sim_logic_value $input] ni {0 1}} {
              lappend open $input
            }
          }
          if {[llength $open] == 1} {
            set next [get_nets -quiet -of_objects [lindex $open 0]]
          }
        }
      }
      dict set reset_seen $name 1
      record reset $name $source
      set net $next
    }
  }
}

record clock_pins $register_clocks $sram_clocks

# SRAM write and read controls
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance ref_name] ne $sram_master} {
    continue
  }
  foreach port {csb0 web0 csb1} {
    set pin [get_pins -quiet -of_objects $instance -filter "lib_pin_name==$port"]
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    if {$net eq ""} {
      record fault "SRAM pin [get_full_name $instance]/$port has no net"
      continue
    }
    record sram [get_full_name $net] [get_full_name $pin]
  }
}

record end [llength [get_nets -hierarchical *]]
set channel [open $data_file w]
puts $channel [join $lines \n]
close $channel
