source $::env(SCRIPTS_DIR)/load.tcl
# ECO_INPUT names the routed database, its SDC and its SPEF: 6_0_routed for the first round,
# 6_final for the trim round on the ECO's own result (ECO_TRIM, see flow.mk).
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "6_0_routed"}]
set eco_trim [expr {[info exists ::env(ECO_TRIM)] && $::env(ECO_TRIM)}]
# ECO_HOLD_ONLY: hold buffers alone, for the session with the fast corner alone (make eco-ff).
set eco_hold_only [expr {[info exists ::env(ECO_HOLD_ONLY)] && $::env(ECO_HOLD_ONLY)}]
# ECO_FRESH_SDC: the constraints are read again after the parasitics. The SDC that the flow writes
# with each database keeps the reference registers that at_mean_arrival chose when it was written,
# before routing; read again, it chooses on the extracted tree, as sign-off does.
set fresh_sdc [expr {[info exists ::env(ECO_FRESH_SDC)] && $::env(ECO_FRESH_SDC)}]
if {$fresh_sdc} {
  close [open $::env(RESULTS_DIR)/6_3_empty.sdc w]
  load_design $eco_input.odb 6_3_empty.sdc
} else {
  load_design $eco_input.odb $eco_input.sdc
  set_propagated_clock [all_clocks]
  source [file dirname $::env(COURSER_SDC)]/eco_crossings.sdc
}

# parasitics of the routed block
# The flow's own extraction has one RC corner, which serves both timing corners here. It is read
# once for each: read once, it left the fast corner's worst hold 0.14 ps lower than sign-off's on
# eco-1's database (-0.02 against +0.12 ps).
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$eco_input.spef
}
if {$fresh_sdc} {
  set ::clock_tree_built 1
  read_sdc $::env(COURSER_SDC)
  set_propagated_clock [all_clocks]
  source [file dirname $::env(COURSER_SDC)]/eco_crossings.sdc
}

puts "before repair"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_tns -digits 1

# snapshot, fillers out
remove_fillers
set block [ord::get_db_block]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set pins_before [$net getName] [lsort $pins]
}

# repair
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
# The HB cells are delay cells for hold repair, and the slew and capacitance repair may not use
# them as repeaters: on run r10 it took HB1xp67 as a repeater on a 127 um wire, which after the
# full reroute drove 25.1 fF at 588 ps of slew at SS (sign-off's electrical check failed).
proc allow_hold_cells {} { unset_dont_use [get_lib_cells */HB*] }
if {$eco_hold_only} {
  allow_hold_cells
  # Sign-off times one corner a session, and the port budgets count from the register nearest the
  # mean clock arrival of that corner (at_mean_arrival). With both corners loaded the register is
  # the one nearest the mean at both, so the ECO's fast corner read a later reference than
  # sign-off's: on run r4, model_rsp_data[112] read +0.9 ps of hold at FF in the ECO and -3.8 ps
  # in sign-off. This session has the fast corner alone and adds hold buffers only.
  if {[sta::worst_slack_cmd min] < $::env(ECO_HOLD_FLOOR) * 1e-12} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -allow_setup_violations
  }
} elseif {$eco_trim} {
  allow_hold_cells
  # The trim round changes threshold voltage alone, so that no wire moves: setup by swaps to
  # faster twins, hold by swaps to slower twins on the data path. A path that needs more is left
  # as it is and reported.
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "vt_swap"
  # The resizer counts some cells of another footprint as threshold voltage twins (on run r1's
  # final database it made two HB4xp67 hold buffers BUFx4): those swaps are undone, since their
  # pins would need new wires.
  set undone 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    set master [lindex [dict get $cells_before $name] 0]
    if {[regsub {_ASAP7_75t_(R|L|SL)$} $master {}] ne [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}]} {
      puts "trim: $name [[$inst getMaster] getName] back to $master"
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr undone
    }
  }
  puts "trim: $undone swaps to another footprint undone"
  puts "after threshold voltage swaps"
  report_worst_slack -max -digits 2
  source [file dirname [info script]]/eco_hold_vt.tcl
  if {[sta::worst_slack_cmd min] < $::env(ECO_HOLD_MARGIN) * 1e-12} {
    hold_vt_swap $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_MARGIN)
  }
} else {
  # input ports meet a buffer first
  # Stitching after placement repair left some scan_in ports driving a scan flop directly.
  foreach port [get_ports [all_inputs -no_clocks]] {
    set net [$block findNet [get_full_name $port]]
    if {$net eq "NULL"} continue
    set unbuffered 0
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} { set unbuffered 1 }
    }
    if {$unbuffered} {
      set name [string map {[ _ ] _} [get_full_name $port]]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [get_full_name $port]] \
        -buffer_name ${name}_buffer -net_name ${name}_buffered
    }
  }

  # far register clock pins get a second leaf buffer (flow/eco_clock_leaves.tcl)
  source [file dirname [info script]]/eco_clock_leaves.tcl
  clock_leaf_clones $::env(ECO_CLOCK_LEAF_REACH)

  # The full reroute that follows lays each net out anew and can lengthen it. Repair with the
  # margins (percent of the limits) keeps the rerouted nets inside the limits: on run r10, without
  # them, a net of 73 loads came out at 321.1 ps of slew at FF after the reroute (limit 320).
  set_dont_use [get_lib_cells */HB*]
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
  repair_clock_nets
  allow_hold_cells

  # setup, threshold voltage first
  # A swap between the LVT, RVT and SLVT twins keeps the cell's footprint and pins, so its nets keep
  # their wires. Sizing and buffering, which need routing, follow only where a path still fails.
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "vt_swap"
  puts "after threshold voltage swaps"
  report_worst_slack -max -digits 2
  if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "sizeup,swap,buffer"
  }
  # hold, threshold voltage first
  # Slower twins on the data path (flow/eco_hold_vt.tcl) keep the routing. Hold buffers, which need
  # a detailed route of the whole block (over an hour here), are added only where a path would
  # still fail: below ECO_HOLD_FLOOR, which allows for the flow's 0.1 ps difference from sign-off.
  source [file dirname [info script]]/eco_hold_vt.tcl
  if {[sta::worst_slack_cmd min] < $::env(ECO_HOLD_MARGIN) * 1e-12} {
    hold_vt_swap $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_MARGIN)
  }
  if {$::env(ECO_REPAIR_HOLD) && [sta::worst_slack_cmd min] < $::env(ECO_HOLD_FLOOR) * 1e-12} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -allow_setup_violations
  }
}
puts "after repair"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
# threshold voltage twins share a footprint
proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {}
}

# only new and resized cells move in legalization
# The trim round keeps every footprint and skips legalization: on run r1's final database it
# moved two cells that the round had not touched.
if {!$eco_trim} {
  # Legalizing everything moved enough neighbours on route-3 to strip the wires of 6,230 nets.
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    if {[footprint [lindex [dict get $cells_before $name] 0]] ne [footprint [[$inst getMaster] getName]]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# nets whose pins were added, removed, resized or moved lose their wires
proc add_nets {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set ::touched [$net getName] $net
    }
  }
}
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [footprint [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $cells_before $name]} {
    lassign [dict get $cells_before $name] master location orient
    if {[list [footprint $master] $location $orient] eq $now} continue
  }
  if {$eco_trim} {
    puts "trim changed cell $name: [expr {[dict exists $cells_before $name] ? [dict get $cells_before $name] : {new}}] -> $now"
  }
  add_nets $inst
}

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [lsort $pins]} {
    dict set touched $name $net
  }
}
set added 0
set removed 0
foreach name [dict keys $cells_before] {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} { incr added }
}
puts "cells added $added, removed $removed, nets rerouted [dict size $touched]"
if {$eco_trim && [dict size $touched]} {
  foreach name [lrange [dict keys $touched] 0 19] {
    puts "trim changed net $name"
  }
  error "the trim round changed [dict size $touched] nets; it may swap threshold voltage only"
}

# threshold voltage swaps alone go onto the routed database in a session of their own
# In this session the resizer's global route updates have already stripped the wires of the nets
# on every swapped cell.
set swaps {}
dict for {name before} $cells_before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [lindex $before 0] ne [[$inst getMaster] getName]} {
    lappend swaps "$name [[$inst getMaster] getName]"
  }
}
file delete -force $::env(RESULTS_DIR)/6_0_eco_swaps.txt
if {![dict size $touched]} {
  set out [open $::env(RESULTS_DIR)/6_0_eco_swaps.txt w]
  puts $out [join $swaps \n]
  close $out
  puts "[llength $swaps] threshold voltage swaps written, nothing to route"
  exit
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# route the changed nets
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Each detailed route runs in a session of its own (flow/eco_route.tcl). A second detailed_route in
# one session kept the violations that the first had left: on the flow's gcd example, a route of
# every third net stopped after two iterations at 7 violations, and routing the whole block again
# in the same session held at those 7 for 60 iterations, while either route in a new session ended
# clean. Run full-4's ECO, which routed three times in one session, held at 3,457 so.
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_0_eco_placed.sdc
