source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set_propagated_clock [all_clocks]
source [file dirname $::env(COURSER_SDC)]/eco_crossings.sdc

# parasitics of the routed block
# The flow's own extraction has one RC corner, which serves both timing corners here. It is read
# once for each: read once, it left the fast corner's worst hold 0.14 ps lower than sign-off's on
# eco-1's database (-0.02 against +0.12 ps).
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_routed.spef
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
unset_dont_use [get_lib_cells */HB*]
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

repair_design
repair_clock_nets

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
puts "after repair"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
# threshold voltage twins share a footprint
proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {}
}

# only new and resized cells move in legalization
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
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [footprint [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $cells_before $name]} {
    lassign [dict get $cells_before $name] master location orient
    if {[list [footprint $master] $location $orient] eq $now} continue
  }
  add_nets $inst
  lappend changed [$inst getBBox]
}

# and so do the nets of every cell within 1 um of a changed one
# On run full-2 the first round's detailed routing stopped in its third iteration with DRT-1231
# (no access point) on a flop's D pin whose net had not been touched.
set halo [expr {[$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
  set box [$inst getBBox]
  foreach near $changed {
    if {[$box xMax] >= [$near xMin] - $halo && [$box xMin] <= [$near xMax] + $halo &&
        [$box yMax] >= [$near yMin] - $halo && [$box yMin] <= [$near yMax] + $halo} {
      add_nets $inst
      break
    }
  }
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
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} { lappend route_args -or_seed $::env(OR_SEED) }
# DRT-1231 (a pin without an access point) can stop detailed routing on a pin near the changes.
# The nets of the named cells and of every cell within 1 um of them lose their wires too, and the
# route starts again, at most ECO_ROUTE_ATTEMPTS times in all.
proc route_once {} {
  detailed_route {*}$::route_args
}
proc nets_near {inst} {
  set box [$inst getBBox]
  set halo [expr {[$::block getDbUnitsPerMicron]}]
  foreach other [$::block getInsts] {
    if {[[$other getMaster] isFiller] || [[$other getMaster] getType] eq "CORE_WELLTAP"} continue
    set near [$other getBBox]
    if {[$near xMax] >= [$box xMin] - $halo && [$near xMin] <= [$box xMax] + $halo &&
        [$near yMax] >= [$box yMin] - $halo && [$near yMin] <= [$box yMax] + $halo} {
      add_nets $other
    }
  }
}
set attempts [expr {[info exists ::env(ECO_ROUTE_ATTEMPTS)] ? $::env(ECO_ROUTE_ATTEMPTS) : 4}]
for {set attempt 1} {1} {incr attempt} {
  set ::drt_log ""
  if {![catch {tee -variable ::drt_log route_once} route_error]} break
  set pins {}
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $::drt_log] {
    lappend pins $pin
  }
  if {$route_error ne "DRT-1231" || ![llength $pins] || $attempt >= $attempts} {
    error "detailed route attempt $attempt: $route_error"
  }
  set ::touched [dict create]
  foreach pin [lsort -unique $pins] {
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $name]]
    }
    if {$inst eq "NULL"} {
      error "DRT-1231 names $pin, whose cell is not in the block"
    }
    nets_near $inst
  }
  set destroyed 0
  dict for {name net} $::touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "detailed route attempt $attempt stopped with DRT-1231 on [join [lsort -unique $pins] {, }];\
    wires of $destroyed nets on and around those cells destroyed, routing again"
}
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
# the router's own count: a route that ends with violations stops the stage
# Run full-4's ECO route ended with 3,457 and the stage went on, since only unrouted nets were checked.
set drc_file [open $::env(REPORTS_DIR)/6_0_eco_drc.rpt]
set violations [llength [regexp -all -inline {violation type:} [read $drc_file]]]
close $drc_file
if {$violations} {
  error "detailed routing after the ECO left $violations violations ($::env(REPORTS_DIR)/6_0_eco_drc.rpt)"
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
