# Detailed routing of the ECO, one route in a session of its own.
# ECO_ROUTE_MODE incremental routes the nets that the repair left without wires, in at most
# ECO_ROUTE_ITERATIONS iterations; full destroys every signal wire first and routes the whole block
# from its global route guides, as the first pass did, in the flow's 64. The stage writes
# 6_0_eco_routed.odb only when the router's own count of violations is zero, and stops otherwise.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_placed.odb 6_0_eco_placed.sdc
set block [ord::get_db_block]

# pins that an earlier incremental route of this ECO found without an access point
# The router can stop with DRT-1231 on a pin of a net that the repair did not touch, whose
# neighbours' wires leave it no access. Each incremental route that stops so adds the pins to this
# list and fails; the next one destroys the wires of their nets too, so that they are routed again.
set access_list $::env(RESULTS_DIR)/6_0_eco_route_access.txt
set mode $::env(ECO_ROUTE_MODE)
if {$mode eq "incremental"} {
  set iterations $::env(ECO_ROUTE_ITERATIONS)
  set pins {}
  if {[file exists $access_list]} {
    set file [open $access_list]
    set pins [split [string trim [read $file]] "\n"]
    close $file
  }
  set cleared {}
  foreach pin $pins {
    if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name]} {
      error "cannot read the pin '$pin' in $access_list"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $inst_name]] }
    if {$inst eq "NULL"} { error "no instance $inst_name for the pin '$pin' in $access_list" }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "no net on the pin '$pin' in $access_list" }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend cleared [$net getName]
    }
  }
  if {[llength $pins]} {
    puts "wires of [llength $cleared] nets destroyed at [llength $pins] pins that had no access point: $cleared"
  }
} elseif {$mode eq "full"} {
  set iterations 64
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "wires of $destroyed nets destroyed: the whole block is routed again"
} else {
  error "ECO_ROUTE_MODE is '$mode', not incremental or full"
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "$mode route: $unrouted nets without wires"

set drc_report $::env(REPORTS_DIR)/6_0_eco_route_$mode.rpt
file delete -force $drc_report
set route_args [list -output_drc $drc_report -droute_end_iter $iterations -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} { lappend route_args -or_seed $::env(OR_SEED) }
set started [clock seconds]
set ::drt_log ""
if {[catch {tee -variable ::drt_log [list detailed_route {*}$route_args]} message]} {
  puts "$mode route: stopped after [expr {[clock seconds] - $started}] s: $message"
  set stuck [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $::drt_log]
  if {$mode eq "incremental" && [llength $stuck]} {
    set file [open $access_list a]
    foreach {line pin} $stuck {
      puts $file $pin
      puts "no access point at $pin: its net is routed again in the next incremental route"
    }
    close $file
  }
  error "the $mode route stopped: $message"
}
puts "$mode route: [expr {[clock seconds] - $started}] s"

# the router's own count: its report, or else the last count in its log; a route that leaves
# neither cannot be judged and stops the stage
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set violations [llength [regexp -all -inline {violation type:} [read $file]]]
  close $file
} else {
  set counts [regexp -all -inline {Number of violations = ([0-9]+)} $::drt_log]
  if {![llength $counts]} {
    error "the $mode route wrote no report ($drc_report) and logged no violation count"
  }
  set violations [lindex $counts end]
}
if {$violations} {
  error "the $mode route left $violations violations ($drc_report)"
}
if {![design_is_routed]} {
  error "the $mode route left nets unrouted"
}
puts "$mode route: no violations"
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_routed.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_0_eco_routed.sdc
