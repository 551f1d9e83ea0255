source [file join [file dirname [file normalize [info script]]] handoff_corner.tcl]

require_env {ODB SPEF SDC CORNER ARRIVALS SLACKS SETUP_LOG}
require_files [list $::env(ODB) $::env(SPEF) $::env(SDC)]
set corner $::env(CORNER)

read_corner_libraries $corner
read_db $::env(ODB)
check_masters $corner
read_spef $::env(SPEF)

# the committed constraints, with their port delays counted from the register clock pins
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach command {at_mean_arrival mean_clock_arrival} {
  if {[info commands $command] eq ""} {
    give_up "$::env(SDC) did not define $command"
  }
}
set source [open $::env(SDC)]
set text [read $source]
close $source
set referenced [lsort -unique [lmap {match clock} [regexp -all -inline {\[at_mean_arrival (\w+)\]} $text] {set clock}]]
if {![llength $referenced]} {
  give_up "$::env(SDC) counts no budget from at_mean_arrival"
}

# Late and early arrival of the rising edge at a register clock pin, by clock. The timer counts max
# delays from the reference pin's late arrival and min delays from its early one.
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

# every register clock pin but the macros', as at_mean_arrival takes them
set macros [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] 1
  }
}
sta::worst_slack_cmd max
set sums [dict create]
set registers [dict create]
foreach pin [all_registers -clock_pins] {
  if {[dict exists $macros [get_full_name [$pin instance]]]} continue
  set name [get_full_name $pin]
  foreach delay {max min} {
    dict for {clock time} [edge_arrival $pin $delay] {
      dict lappend sums $clock,$delay $time
      dict set registers $clock $name $delay $time
    }
  }
}

# mean arrivals, for the form of the standalone constraints that counts from them
set out [open $::env(ARRIVALS) w]
puts $out "corner $corner"
foreach clock [lsort -dictionary [lmap clock [all_clocks] {get_name $clock}]] {
  if {![dict exists $sums $clock,max] || ![dict exists $sums $clock,min]} {
    give_up "$clock reaches no register"
  }
  set late [dict get $sums $clock,max]
  set early [dict get $sums $clock,min]
  set late_mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  set early_mean [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
  set mean [mean_clock_arrival $clock]
  puts $out [format "mean %s %.2f %.2f" $clock $late_mean $early_mean]
  puts [format "mean arrival %s  %-10s %5d registers  late %7.2f  early %7.2f  midway %7.2f  mean_clock_arrival %7.2f ps" \
    $corner $clock [llength $late] $late_mean $early_mean [expr {($late_mean + $early_mean) / 2}] $mean]
}

# the register that the committed constraints count from at this corner
foreach clock $referenced {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    give_up "at_mean_arrival $clock gave no reference pin: $words"
  }
  set reference [get_full_name [lindex $words [expr {$at + 1}]]]
  if {![dict exists $registers $clock $reference max] || ![dict exists $registers $clock $reference min]} {
    give_up "no arrival of $clock at its reference pin $reference"
  }
  set late [dict get $registers $clock $reference max]
  set early [dict get $registers $clock $reference min]
  puts $out [format "reference %s %s %.3f %.3f" $clock $reference $late $early]
  puts [format "reference %s  %-10s late %7.2f  early %7.2f ps at %s" $corner $clock $late $early $reference]
}
close $out

# check_setup and the worst slack through each port, to compare against the standalone constraints
check_setup -verbose > $::env(SETUP_LOG)
write_port_slacks $::env(SLACKS)
puts "PASS  arrivals and port slacks at $corner from $::env(SDC)"
