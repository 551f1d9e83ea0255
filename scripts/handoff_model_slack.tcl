source [file join [file dirname [file normalize [info script]]] handoff_corner.tcl]

require_env {CORNER LIBERTY WRAPPER SDC PORT_GROUPS}
require_files [list $::env(LIBERTY) $::env(WRAPPER) $::env(SDC)]
set corner $::env(CORNER)
set library courser_spa_[string tolower $corner]

read_corner_libraries $corner
read_liberty $::env(LIBERTY)
if {[get_lib_cells -quiet $library/courser_spa] eq ""} {
  give_up "$::env(LIBERTY) has no cell $library/courser_spa"
}

# the block as a cell of a wrapper with the netlist's ports
read_verilog $::env(WRAPPER)
if {![link_design courser_spa_top]} {
  give_up "courser_spa_top does not link against $library"
}
read_sdc $::env(SDC)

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

print_group_slacks model $corner derated $::env(PORT_GROUPS)
