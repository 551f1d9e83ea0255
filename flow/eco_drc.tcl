# Reroute of the nets that sign-off's routing check names, on the final routed database
#
# Sign-off checks the routed layout with the router's own rule engine, in tiles of its own, and can
# find a violation that the detailed route's last iteration did not count: on run r14 one M4 corner
# spacing between two nets that the repair stage had not touched. ECO_DRC_VIOLATIONS names
# sign-off's list of violations (build/signoff/full/routing/violations.txt after a full run), one
# per line: "RULE/LAYER: NET and NET at X Y um" or "RULE/LAYER: NET at X Y um". The wires of every
# net named there are destroyed and routed again from the global route guides that the database
# keeps, with every other wire in place, and the stage writes 6_1_fill.odb only when the router's
# own count of violations is zero. A line that cannot be read, a net that is not in the database or
# a net without guides stops the stage. As in the ECO's incremental route (flow/eco_route.tcl), the
# router can stop with DRT-1231 on a pin of a net that was not touched: on run r14 at
# u_tag_tracker.link_mem[238][0]/SE. Such a pin goes into 6_4_drc_access.txt and the stage fails;
# the next attempt (flow.mk) destroys that pin's net's wires too.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

set file [open $::env(ECO_DRC_VIOLATIONS)]
set lines [split [string trim [read $file]] "\n"]
close $file
if {![llength $lines] || [lindex $lines 0] eq ""} {
  error "no violation in $::env(ECO_DRC_VIOLATIONS): nothing to reroute"
}
set names {}
foreach line $lines {
  if {[regexp {^[^:]+: (\S+) and (\S+) at [-0-9.]+ [-0-9.]+ um$} $line -> a b]} {
    lappend names $a $b
  } elseif {[regexp {^[^:]+: (\S+) at [-0-9.]+ [-0-9.]+ um$} $line -> a]} {
    lappend names $a
  } else {
    error "cannot read the violation line '$line'"
  }
}
set access_list $::env(RESULTS_DIR)/6_4_drc_access.txt
if {[file exists $access_list]} {
  set file [open $access_list]
  foreach pin [split [string trim [read $file]] "\n"] {
    if {$pin eq ""} continue
    if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name]} { error "cannot read the pin '$pin' in $access_list" }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $inst_name]] }
    if {$inst eq "NULL"} { error "no instance $inst_name for the pin '$pin' in $access_list" }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "no net on the pin '$pin' in $access_list" }
    lappend names [[$iterm getNet] getName]
  }
  close $file
}
set destroyed {}
foreach name [lsort -unique $names] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "no net $name in the database" }
  if {[$net getSigType] in {POWER GROUND}} { error "$name is a supply net, which this stage does not route" }
  if {![llength [$net getGuides]]} { error "net $name has no global route guides" }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    lappend destroyed $name
  }
}
puts "drc reroute: wires of [llength $destroyed] nets destroyed: $destroyed"

set drc_report $::env(REPORTS_DIR)/6_4_eco_drc_route.rpt
file delete -force $drc_report
set route_args [list -output_drc $drc_report -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} { lappend route_args -or_seed $::env(OR_SEED) }
set started [clock seconds]
set ::drt_log ""
if {[catch {tee -variable ::drt_log [list detailed_route {*}$route_args]} message]} {
  puts "drc reroute: stopped after [expr {[clock seconds] - $started}] s: $message"
  set stuck [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $::drt_log]
  if {[llength $stuck]} {
    set file [open $access_list a]
    foreach {line pin} $stuck {
      puts $file $pin
      puts "no access point at $pin: its net is routed again in the next attempt"
    }
    close $file
  }
  error "the reroute stopped: $message"
}
puts "drc reroute: [expr {[clock seconds] - $started}] s"
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set violations [llength [regexp -all -inline {violation type:} [read $file]]]
  close $file
} else {
  set counts [regexp -all -inline {Number of violations = ([0-9]+)} $::drt_log]
  if {![llength $counts]} {
    error "the reroute wrote no report ($drc_report) and logged no violation count"
  }
  set violations [lindex $counts end]
}
if {$violations} {
  error "the reroute left $violations violations ($drc_report)"
}
if {![design_is_routed]} {
  error "the reroute left nets unrouted"
}
foreach name $destroyed {
  if {[[$block findNet $name] getWire] eq "NULL"} { error "net $name has no wire after the reroute" }
}
puts "drc reroute: no violations"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
