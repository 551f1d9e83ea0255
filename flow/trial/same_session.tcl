# ECO route trial: two detailed routes in one session on the trial's placed database, the first
# stopped after two iterations, the second of the whole block with every signal wire destroyed
# (flow/eco_route_trial.mk). Prints the router's violation count after each iteration.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_placed.odb 6_0_eco_placed.sdc
set block [ord::get_db_block]
detailed_route -output_drc $::env(REPORTS_DIR)/trial_first.rpt -droute_end_iter 1 -verbose 1
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
detailed_route -output_drc $::env(REPORTS_DIR)/trial_second.rpt -droute_end_iter 64 -verbose 1
