# Trial: non-leaf clock nets on M6 and M7, and the hand-placed core_clk trunk at double width and
# spacing, in the global route of a base flow's clock tree database. Prints the layers of the
# guides of the trunk, the root nets and a sample of the leaf nets, and the global route's estimate.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set_propagated_clock [all_clocks]
source [file dirname [info script]]/../parasitics.tcl
source [file dirname [info script]]/../grt_pre.tcl

set block [ord::get_db_block]
create_ndr -name trunk_2w2s -width {M1:M3 0.018 M4:M5 0.048 M6:M7 0.064 M8:M9 0.04} -spacing {M1:M3 0.018 M4:M5 0.048 M6:M7 0.064 M8:M9 0.04}
foreach name {core_clk_trunk_0_out core_clk_trunk_1_out} {
  assign_ndr -ndr trunk_2w2s -net $name
}
pin_access
global_route -congestion_iterations 30 -verbose
proc guide_layers {net} {
  set layers [dict create]
  foreach guide [$net getGuides] {
    dict incr layers [[$guide getLayer] getName]
  }
  return $layers
}
set shown 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set name [$net getName]
  if {[string match core_clk_* $name] || [string match clknet_0_* $name] || [string match clknet_1_* $name] || ([string match clknet_leaf_* $name] && [incr shown] <= 6)} {
    puts "guides $name: [guide_layers $net] ndr [expr {[$net getNonDefaultRule] ne "NULL"}]"
  }
}
estimate_parasitics -global_routing
# late arrivals, the slow corner's (the larger of the two loaded)
foreach name {core_clk_trunk_0/Y core_clk_trunk_1/A core_clk_trunk_1/Y core_clk_trunk_west/Y core_clk_trunk_gates/Y} {
  puts [format "grt estimate  %-24s %6.1f ps" $name [expr {[get_property [get_pins $name] arrival_max_rise] * 1.0}]]
}
set times {}
foreach pin [all_registers -clock_pins -clock core_clk] {
  set t [get_property $pin arrival_max_rise]
  if {$t ne "" && $t ne "INF" && $t > 0} { lappend times $t }
}
if {![llength $times]} { error "no core_clk arrivals" }
set times [lsort -real $times]
puts [format "grt estimate  core_clk %d register clock pins, earliest %.1f, latest %.1f, skew %.1f ps" \
  [llength $times] [lindex $times 0] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
write_db $::env(RESULTS_DIR)/5_1_grt_layers.odb
