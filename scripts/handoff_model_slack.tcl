source [file join [file dirname [file normalize [info script]]] handoff_corner.tcl]

require_env {CORNER LIBERTY WRAPPER SDC}
require_files [list $::env(LIBERTY) $::env(WRAPPER) $::env(SDC)]
if {![info exists ::env(PORT_GROUPS)] && ![info exists ::env(SLACKS)]} {
  give_up "neither PORT_GROUPS nor SLACKS is set"
}
set corner $::env(CORNER)
set library courser_spa_[string tolower $corner]
set libraries [list $library]

# late view for max delays, and the early view for min delays where given
read_corner_libraries $corner
if {[info exists ::env(EARLY)]} {
  require_files [list $::env(EARLY)]
  read_liberty -max $::env(LIBERTY)
  read_liberty -min $::env(EARLY)
  lappend libraries ${library}_early
} else {
  read_liberty $::env(LIBERTY)
}
foreach name $libraries {
  if {[get_lib_cells -quiet $name/courser_spa] eq ""} {
    give_up "no cell $name/courser_spa in the timing models read"
  }
}

# the block as a cell of a wrapper with the netlist's ports
read_verilog $::env(WRAPPER)
if {![link_design courser_spa_top]} {
  give_up "courser_spa_top does not link against $library"
}
read_sdc $::env(SDC)
if {[info exists ::env(DRIVERS_SDC)]} {
  require_files [list $::env(DRIVERS_SDC)]
  set source [open $::env(DRIVERS_SDC)]
  set drivers [lsearch -all -inline [split [read $source] \n] "set_driving_cell *"]
  close $source
  if {![llength $drivers]} {
    give_up "no set_driving_cell in $::env(DRIVERS_SDC)"
  }
  foreach line $drivers {
    eval $line
  }
}

# The arcs of the derated model carry the block's derate whole, so the top's own derate stays off
# the block's cell.
if {[info exists ::env(MODEL_CELL_DERATE)] && !$::env(MODEL_CELL_DERATE)} {
  foreach name $libraries {
    set_timing_derate -early -cell_delay 1.0 [get_lib_cells $name/courser_spa]
    set_timing_derate -late -cell_delay 1.0 [get_lib_cells $name/courser_spa]
  }
}

# worst slack per port group
proc print_group_slacks {side corner derate groups} {
  foreach group $groups {
    set ports [get_ports -quiet $group]
    if {$ports eq ""} {
      give_up "no ports $group"
    }
    set directions [lsort -unique [lmap port $ports {get_property $port direction}]]
    if {$directions eq "input"} {
      set paths [find_timing_paths -from $ports -path_delay min_max -group_path_count 1 -endpoint_path_count 1]
      set port_end startpoint
    } elseif {$directions eq "output"} {
      set paths [find_timing_paths -to $ports -path_delay min_max -group_path_count 1 -endpoint_path_count 1]
      set port_end endpoint
    } else {
      give_up "$group has ports of direction $directions"
    }

    set worst [dict create]
    foreach path $paths {
      set delay [expr {[$path min_max] eq "min" ? "min" : "max"}]
      set slack [get_property $path slack]
      if {abs($slack) >= 1e20} continue
      if {![dict exists $worst $delay] || $slack < [lindex [dict get $worst $delay] 0]} {
        dict set worst $delay [list $slack [get_full_name [get_property $path $port_end]]]
      }
    }
    foreach check {setup hold} delay {max min} {
      if {![dict exists $worst $delay]} {
        give_up "$group has no timed $check path at $corner $derate"
      }
      lassign [dict get $worst $delay] slack port
      puts [format "slack %-5s %s %-9s %-16s %-5s %9.2f %s" $side $corner $derate $group $check $slack $port]
    }
  }
}

# worst slack at each port by edge, as in handoff_model.tcl
proc write_edge_slacks {file} {
  set clock_sources [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_sources [get_full_name $source] 1
    }
  }
  set out [open $file w]
  set timed 0
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[dict exists $clock_sources $name]} continue
    set slacks {}
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      set slack [get_property $port $property]
      if {$slack eq "INF" || abs($slack) >= 1e20} {
        lappend slacks INF
      } else {
        lappend slacks [format %.3f $slack]
        incr timed
      }
    }
    puts $out "$name [join $slacks]"
  }
  close $out
  return $timed
}

if {[info exists ::env(SLACKS)]} {
  if {![write_edge_slacks $::env(SLACKS)]} {
    give_up "no port of the wrapper timed at $corner"
  }
  puts "PASS  port slacks of $library at $corner in $::env(SLACKS)"
}
if {[info exists ::env(PORT_GROUPS)]} {
  print_group_slacks model $corner derated $::env(PORT_GROUPS)
}
