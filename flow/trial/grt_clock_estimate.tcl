# Diagnosis: core_clk arrivals on the global route's parasitic estimate, to set beside the
# placement estimate and the routed extraction (runs record "Where routing adds core_clk skew").
# Run through the flow's run target on a base flow's 5_1_grt.odb:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow NUM_CORES=8 \
#     run RUN_SCRIPT=flow/trial/grt_clock_estimate.tcl RUN_LOG_NAME_STEM=grt_clock_estimate
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source [file dirname [info script]]/../parasitics.tcl
global_route -congestion_iterations 30
estimate_parasitics -global_routing
sta::worst_slack_cmd max

# late rising arrival in ps at a pin, by the corner named in the path's tag
proc arrivals {pin} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ core_clk \^} [$path tag] -> corner]} {
      dict set found $corner [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  return $found
}
foreach name {core_clk_trunk_0/Y core_clk_trunk_1/A core_clk_trunk_1/Y core_clk_trunk_west/Y core_clk_trunk_gates/Y} {
  dict for {corner time} [arrivals [get_pins $name]] {
    puts [format "grt estimate  %s  %-24s %6.1f ps" $corner $name $time]
  }
}
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
  dict for {corner time} [arrivals $pin] { dict lappend sinks $corner $time }
}
if {![dict size $sinks]} { error "no core_clk arrivals" }
dict for {corner times} $sinks {
  set times [lsort -real $times]
  puts [format "grt estimate  %s  core_clk %d register clock pins, earliest %.1f, latest %.1f, skew %.1f ps" \
    $corner [llength $times] [lindex $times 0] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
}
