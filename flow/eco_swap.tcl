source $::env(SCRIPTS_DIR)/load.tcl
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "6_0_routed"}]
load_design $eco_input.odb $eco_input.sdc
set_propagated_clock [all_clocks]
source [file dirname $::env(COURSER_SDC)]/eco_crossings.sdc
set block [ord::get_db_block]

# Global routing's callbacks on a master swap need its incremental mode. The mode stays open, since
# closing it strips the wires of every net on a swapped cell.
global_route -start_incremental

# threshold voltage swaps of the repair session
set swaps [open $::env(RESULTS_DIR)/6_0_eco_swaps.txt]
set count 0
while {[gets $swaps line] >= 0} {
  if {$line eq ""} continue
  # not read as a Tcl list, which would drop the backslashes of escaped names
  if {![regexp {^(\S+)\s+(\S+)$} $line -> name master]} {
    error "unreadable swap line: $line"
  }
  set inst [$block findInst $name]
  set twin [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $twin eq "NULL"} {
    error "cannot swap $name to $master"
  }
  $inst swapMaster $twin
  incr count
}
close $swaps
puts "$count threshold voltage swaps"

if {![design_is_routed -verbose]} {
  error "nets left unrouted after the swaps"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$eco_input.spef
}
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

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

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
