# ECO route trial on the flow's gcd example: its final database with fillers out and the wires of
# every third signal net destroyed, written as the ECO's placed database (flow/eco_route_trial.mk).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set count 0
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[incr count] % 3} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "wires of $destroyed of $count signal nets destroyed"
remove_fillers
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_0_eco_placed.sdc
