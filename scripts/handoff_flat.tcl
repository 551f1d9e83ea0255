source [file join [file dirname [file normalize [info script]]] handoff_corner.tcl]

require_env {CORNER NETLIST SPEF SDC PORT_GROUPS}
require_files [list $::env(NETLIST) $::env(SPEF) $::env(SDC)]
set corner $::env(CORNER)

read_corner_libraries $corner
read_verilog $::env(NETLIST)
link_design courser_spa
read_spef $::env(SPEF)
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

report_parasitic_annotation
print_group_slacks flat $corner derated $::env(PORT_GROUPS)

unset_timing_derate
print_group_slacks flat $corner underated $::env(PORT_GROUPS)
