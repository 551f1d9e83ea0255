# End of the ECO on its routed database: antenna repair, names, fill.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_routed.odb 6_0_eco_routed.sdc
set block [ord::get_db_block]

# antenna repair, and a route of the diodes' nets in this session's only detailed route
if {[repair_antennas]} {
  set drc_report $::env(REPORTS_DIR)/6_0_eco_route_antennas.rpt
  file delete -force $drc_report
  set route_args [list -output_drc $drc_report -droute_end_iter 64 -verbose 1]
  if {[env_var_exists_and_non_empty OR_SEED]} { lappend route_args -or_seed $::env(OR_SEED) }
  set ::drt_log ""
  tee -variable ::drt_log [list detailed_route {*}$route_args]
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    set violations [llength [regexp -all -inline {violation type:} [read $file]]]
    close $file
  } else {
    set counts [regexp -all -inline {Number of violations = ([0-9]+)} $::drt_log]
    if {![llength $counts]} {
      error "the route after antenna repair wrote no report ($drc_report) and logged no violation count"
    }
    set violations [lindex $counts end]
  }
  if {$violations} {
    error "the route after antenna repair left $violations violations ($drc_report)"
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log
if {![design_is_routed]} {
  error "nets left unrouted after the ECO"
}

# clock tree names after the rx_clk[n] ports
# The tree builder names buffers and nets after the port bit (clkbuf_0_rx_clk[0], rx_clk[0]_regs),
# and OpenSTA does not find such names in a SPEF, which left 112 nets of the lane trees without
# parasitics in sign-off. The port nets themselves keep their names.
foreach object [concat [$block getNets] [$block getInsts]] {
  set name [$object getName]
  if {[regexp {rx_clk\\?\[} $name] && ![regexp {^rx_clk\\?\[[0-9]+\\?\]$} $name]} {
    $object rename [string map {\\ "" [ _ ] _} $name]
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
