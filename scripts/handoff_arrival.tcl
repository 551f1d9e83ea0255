source [file join [file dirname [file normalize [info script]]] handoff_corner.tcl]

require_env {ODB SPEF SDC ARRIVALS SLACKS SETUP_LOG}
require_files [list $::env(ODB) $::env(SPEF) $::env(SDC)]

read_corner_libraries SS
read_db $::env(ODB)
check_masters SS
read_spef $::env(SPEF)

# the committed constraints, with their port delays counted from the register clock pins
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info commands mean_clock_arrival] eq ""} {
  give_up "$::env(SDC) did not define mean_clock_arrival"
}

# The committed constraints count each port budget from one register near the mean arrival, and
# the timer takes that register's late arrival for max delays and its early arrival for min
# delays. The standalone numbers are the mean late and the mean early arrival of the rising edge
# over the register clock pins (macros left out, as at_mean_arrival does).
proc edge_arrival {pin delay} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise $delay]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
    set time [expr {[$path arrival] * 1e12}]
    if {![dict exists $found $clock] || ($delay eq "max") == ($time > [dict get $found $clock])} {
      dict set found $clock $time
    }
  }
  $paths finish
  return $found
}

set macros [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] 1
  }
}
sta::worst_slack_cmd max
set sums [dict create]
foreach pin [all_registers -clock_pins] {
  if {[dict exists $macros [get_full_name [$pin instance]]]} continue
  foreach delay {max min} {
    dict for {clock time} [edge_arrival $pin $delay] {
      dict lappend sums $clock,$delay $time
    }
  }
}

set out [open $::env(ARRIVALS) w]
foreach clock [lsort -dictionary [lmap clock [all_clocks] {get_name $clock}]] {
  if {![dict exists $sums $clock,max] || ![dict exists $sums $clock,min]} {
    give_up "$clock reaches no register"
  }
  set late [dict get $sums $clock,max]
  set early [dict get $sums $clock,min]
  set late_mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  set early_mean [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
  set mean [mean_clock_arrival $clock]
  puts $out [format "%s %.2f %.2f" $clock $late_mean $early_mean]
  puts [format "mean arrival SS  %-10s %5d registers  late %7.2f  early %7.2f  midway %7.2f  mean_clock_arrival %7.2f ps" \
    $clock [llength $late] $late_mean $early_mean [expr {($late_mean + $early_mean) / 2}] $mean]
}
close $out

# check_setup and the worst slack through each port, to compare against the standalone constraints
check_setup -verbose > $::env(SETUP_LOG)
write_port_slacks $::env(SLACKS)
puts "PASS  mean arrivals and port slacks at SS from $::env(SDC)"
