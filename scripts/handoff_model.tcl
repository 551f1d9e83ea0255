source [file join [file dirname [file normalize [info script]]] handoff_corner.tcl]

require_env {ODB SPEF SDC CORNER LIBERTY}
require_files [list $::env(ODB) $::env(SPEF) $::env(SDC)]
set corner $::env(CORNER)

read_corner_libraries $corner
read_db $::env(ODB)
check_masters $corner
read_spef $::env(SPEF)
read_sdc $::env(SDC)

set library courser_spa_[string tolower $corner]
write_timing_model -library_name $library -cell_name courser_spa $::env(LIBERTY)
if {![file size $::env(LIBERTY)]} {
  give_up "write_timing_model left $::env(LIBERTY) empty"
}
puts "PASS  timing model $library at $corner in $::env(LIBERTY)"

# worst slack at each port by edge
# Each line gives setup rise and fall, then hold rise and fall, INF where nothing is timed. A port
# that reaches no check reads a slack all the same (an unloaded input minus its input delay), so
# handoff_liberty.py takes the slacks of the ports with arcs only.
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

# derated slacks of the block
# write_timing_model leaves the derates out of every arc. The block's own slacks with the derates
# and the func constraints' driving cells are what handoff_liberty.py moves the arcs to.
if {[info exists ::env(FLAT_SLACKS)]} {
  require_env DRIVERS_SDC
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
  # write_timing_model leaves the output nets without their parasitics.
  read_spef $::env(SPEF)
  if {![write_edge_slacks $::env(FLAT_SLACKS)]} {
    give_up "no port timed at $corner"
  }
  puts "PASS  derated port slacks at $corner with [llength $drivers] driving cell lines in $::env(FLAT_SLACKS)"
}
