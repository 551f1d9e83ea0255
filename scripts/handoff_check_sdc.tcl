source [file join [file dirname [file normalize [info script]]] handoff_corner.tcl]

require_env {NETLIST SPEF SDC REFERENCE REFERENCE_SETUP_LOG SLACKS SETUP_LOG}
require_files [list $::env(NETLIST) $::env(SPEF) $::env(SDC) $::env(REFERENCE) $::env(REFERENCE_SETUP_LOG)]
set tolerance [expr {[info exists ::env(TOLERANCE)] ? $::env(TOLERANCE) : 1.0}]

read_corner_libraries SS
read_verilog $::env(NETLIST)
link_design courser_spa
read_spef $::env(SPEF)
read_sdc $::env(SDC)

# check_setup as with the committed constraints on the routed database
proc read_text {file} {
  set source [open $file]
  set text [read $source]
  close $source
  return $text
}
check_setup -verbose > $::env(SETUP_LOG)
set findings [read_text $::env(SETUP_LOG)]
if {[lsort [split $findings \n]] ne [lsort [split [read_text $::env(REFERENCE_SETUP_LOG)] \n]]} {
  give_up "check_setup differs from the committed constraints' (see $::env(SETUP_LOG) and $::env(REFERENCE_SETUP_LOG))"
}
set summary [lsearch -all -inline -regexp [split $findings \n] {^Warning}]
puts "check_setup as with the committed constraints: [expr {[llength $summary] ? [join $summary {; }] : "clean"}]"

# port slacks against those of the committed constraints on the routed database
write_port_slacks $::env(SLACKS)
proc read_slacks {file} {
  set slacks [dict create]
  set source [open $file]
  while {[gets $source line] >= 0} {
    if {[llength $line] != 3} {
      give_up "$file: unparsed line '$line'"
    }
    dict set slacks [lindex $line 0] [lrange $line 1 2]
  }
  close $source
  return $slacks
}
set reference [read_slacks $::env(REFERENCE)]
set standalone [read_slacks $::env(SLACKS)]
# The database has supply ports, which the netlist without supplies does not.
dict for {port pair} $reference {
  if {![dict exists $standalone $port] && $pair ne {INF INF}} {
    give_up "$port is timed in the database, but not a port of [file tail $::env(NETLIST)]"
  }
}
dict for {port pair} $standalone {
  if {![dict exists $reference $port]} {
    give_up "$port is not a port of the database"
  }
}

set groups [dict create]
set failures 0
dict for {port pair} $standalone {
  regsub {\[\d+\]$} $port {} group
  foreach side {setup hold} now $pair before [dict get $reference $port] {
    if {"INF" in [list $now $before]} {
      if {$now ne $before} {
        puts "FAIL  $port $side: $before ps with the committed constraints, $now ps standalone"
        incr failures
      }
      dict incr groups "$group $side untimed"
      continue
    }
    set difference [expr {$now - $before}]
    dict incr groups "$group $side timed"
    if {![dict exists $groups "$group $side worst"] || abs($difference) > abs([dict get $groups "$group $side worst"])} {
      dict set groups "$group $side worst" $difference
    }
    if {abs($difference) > $tolerance} {
      incr failures
    }
  }
}

puts [format "%-16s %-6s %6s %8s %22s" group check timed untimed "largest difference (ps)"]
foreach group [lsort -unique [lmap key [dict keys $groups] {lindex $key 0}]] {
  foreach side {setup hold} {
    set timed [expr {[dict exists $groups "$group $side timed"] ? [dict get $groups "$group $side timed"] : 0}]
    set untimed [expr {[dict exists $groups "$group $side untimed"] ? [dict get $groups "$group $side untimed"] : 0}]
    set worst [expr {$timed ? [format %+.2f [dict get $groups "$group $side worst"]] : "-"}]
    puts [format "%-16s %-6s %6d %8d %22s" $group $side $timed $untimed $worst]
  }
}
if {$failures} {
  give_up "$failures port slacks differ by more than $tolerance ps from the committed constraints"
}
puts "PASS  [file tail $::env(SDC)] on [file tail $::env(NETLIST)] at SS: every port slack within $tolerance ps of the committed constraints"
