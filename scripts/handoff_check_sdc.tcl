source [file join [file dirname [file normalize [info script]]] handoff_corner.tcl]

require_env {NETLIST SPEF SDC CORNER REFERENCE REFERENCE_SETUP_LOG SLACKS SETUP_LOG}
require_files [list $::env(NETLIST) $::env(SPEF) $::env(SDC) $::env(REFERENCE) $::env(REFERENCE_SETUP_LOG)]
set tolerance [expr {[info exists ::env(TOLERANCE)] ? $::env(TOLERANCE) : 1.0}]
set corner $::env(CORNER)

read_corner_libraries $corner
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

# worst slack of each port group, and the largest difference of one port
set groups [dict create]
set group_failures 0
set port_failures 0
dict for {port pair} $standalone {
  regsub {\[\d+\]$} $port {} group
  foreach side {setup hold} now $pair before [dict get $reference $port] {
    if {"INF" in [list $now $before]} {
      if {$now ne $before} {
        puts "FAIL  $port $side: $before ps with the committed constraints, $now ps standalone"
        incr port_failures
      }
      dict incr groups "$group $side untimed"
      continue
    }
    dict incr groups "$group $side timed"
    foreach key {committed standalone} slack [list $before $now] {
      if {![dict exists $groups "$group $side $key"] || $slack < [dict get $groups "$group $side $key"]} {
        dict set groups "$group $side $key" $slack
      }
    }
    set difference [expr {$now - $before}]
    if {![dict exists $groups "$group $side port"] || abs($difference) > abs([dict get $groups "$group $side port"])} {
      dict set groups "$group $side port" $difference
    }
    if {abs($difference) > $tolerance} {
      incr port_failures
    }
  }
}
if {![llength [dict keys $groups "* timed"]]} {
  give_up "no port is timed in [file tail $::env(REFERENCE)] and [file tail $::env(SLACKS)]"
}

set untimed_groups {}
puts [format "%-16s %-6s %6s %8s %10s %11s %11s %11s" group check timed untimed committed standalone difference "worst port"]
foreach group [lsort -unique [lmap key [dict keys $groups] {lindex $key 0}]] {
  foreach side {setup hold} {
    set timed [expr {[dict exists $groups "$group $side timed"] ? [dict get $groups "$group $side timed"] : 0}]
    set untimed [expr {[dict exists $groups "$group $side untimed"] ? [dict get $groups "$group $side untimed"] : 0}]
    if {!$timed} {
      lappend untimed_groups "$group $side"
      continue
    }
    set before [dict get $groups "$group $side committed"]
    set now [dict get $groups "$group $side standalone"]
    set difference [expr {$now - $before}]
    puts [format "%-16s %-6s %6d %8d %10.2f %11.2f %+11.2f %+11.2f" $group $side $timed $untimed $before $now $difference \
      [dict get $groups "$group $side port"]]
    if {abs($difference) > $tolerance} {
      incr group_failures
    }
  }
}
puts "untimed in both: [expr {[llength $untimed_groups] ? [join $untimed_groups {, }] : "none"}]"
if {$group_failures || $port_failures} {
  give_up "$group_failures port groups and $port_failures ports differ by more than $tolerance ps from the committed constraints at $corner"
}
puts "PASS  [file tail $::env(SDC)] on [file tail $::env(NETLIST)] at $corner: every port group's worst slack and every port slack within $tolerance ps of the committed constraints"
