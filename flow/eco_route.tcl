# Detailed routing of the ECO, one route in a session of its own.
# ECO_ROUTE_MODE incremental routes the nets that the repair left without wires, in at most
# ECO_ROUTE_ITERATIONS iterations; full destroys every signal wire first and routes the whole block
# from its global route guides, as the first pass did, in the flow's 64. The stage writes
# 6_0_eco_routed.odb only when the router's own count of violations is zero, and stops otherwise.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_placed.odb 6_0_eco_placed.sdc
set block [ord::get_db_block]

set mode $::env(ECO_ROUTE_MODE)
if {$mode eq "incremental"} {
  set iterations $::env(ECO_ROUTE_ITERATIONS)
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
tee -variable ::drt_log [list detailed_route {*}$route_args]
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
