# ECO 1 finish, on the routed result: antenna check, fill in the gaps that the removed gates and
# fillers left, supplies, and a legality check. Nothing here routes: a net that misses the antenna
# rule stops the stage.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco1_routed.odb 6_0_eco1_routed.sdc
set block [ord::get_db_block]

if {![design_is_routed]} {
  error "nets left unrouted after the ECO route"
}
set antenna_report $::env(REPORTS_DIR)/6_0_eco1_antennas.log
set violations [check_antennas -report_file $antenna_report]
if {$violations} {
  error "$violations nets miss the antenna rule after the ECO route ($antenna_report)"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
