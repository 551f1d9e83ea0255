source flow/clocks.tcl

set failures 0
proc check {passed message} {
  if {$passed} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / 1000.0}]
}

# utilization at the start of placement, from the floorplan database
set floorplan_odb [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "[file dirname $::env(CHECK_ODB)]/2_floorplan.odb"}]
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_odb
set floorplan_block [[$floorplan_db getChip] getBlock]
set used 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core [$floorplan_block getCoreArea]
set utilization [expr {100 * $used / ([um [$core dx]] * [um [$core dy]])}]
check [expr {abs($utilization - 52) <= 1}] "utilization at floorplan [format %.1f $utilization] %, 52 +- 1"
odb::dbDatabase_destroy $floorplan_db

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]

# macros: orientation by unit, pin edge facing a channel of 10 um
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
check [expr {[llength $macros] == 13}] "[llength $macros] macros, 13 planned"
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set expected R0
  if {$master eq "fakeram_256x128" && [string match *u_link_tx* $name]} {
    set expected MY
  }
  set orientation [$inst getOrient]
  check [expr {$orientation eq $expected}] "$name is $orientation, $expected planned"

  set box [$inst getBBox]
  if {$orientation eq "MY"} {
    set channel [expr {[$core xMax] - [$box xMax]}]
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$other_box xMin] >= [$box xMax] && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
        set channel [expr {min($channel, [$other_box xMin] - [$box xMax])}]
      }
    }
  } else {
    set channel [expr {[$box xMin] - [$core xMin]}]
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$other_box xMax] <= [$box xMin] && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
        set channel [expr {min($channel, [$box xMin] - [$other_box xMax])}]
      }
    }
  }
  check [expr {[um $channel] >= 10}] "$name pins face a channel of [format %.1f [um $channel]] um"
  check [$inst isFixed] "$name is fixed"
}

# halos: no standard cell within 2 um of a macro
set halo 2000
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMax] > [$macro_box xMin] - $halo && [$box xMin] < [$macro_box xMax] + $halo
        && [$box yMax] > [$macro_box yMin] - $halo && [$box yMin] < [$macro_box yMax] + $halo} {
      incr intruders
      break
    }
  }
}
check [expr {$intruders == 0}] "$intruders cells inside the 2 um macro halos"

# pins: each group on its edge, lanes in bump order, trace bits over the macro block
proc pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}
set edges {
  rx_* west tx_* west model_* east trace_in* north trace_out* south ring_* south core_* south
  scan_* south test_mode south
}
set misplaced {}
set lane_low [dict create]
set lane_high [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set edge ""
  foreach {pattern planned} $edges {
    if {[string match $pattern $name]} {
      set edge $planned
      break
    }
  }
  if {[pin_edge $bterm] ne $edge} {
    lappend misplaced $name
  }
  if {[regexp {^(?:rx|tx)_\w+\[(\d+)\]$} $name -> bit]} {
    set lane [expr {[string match *_data* $name] ? $bit / 32 : $bit}]
    set y [[[lindex [$bterm getBPins] 0] getBBox] yMin]
    dict set lane_low $lane [expr {[dict exists $lane_low $lane] ? min($y, [dict get $lane_low $lane]) : $y}]
    dict set lane_high $lane [expr {[dict exists $lane_high $lane] ? max($y, [dict get $lane_high $lane]) : $y}]
  }
}
check [expr {[llength $misplaced] == 0}] "[llength $misplaced] ports off their edge [lrange $misplaced 0 4]"
set in_order 1
for {set lane 0} {$lane < 7} {incr lane} {
  if {[dict get $lane_high $lane] >= [dict get $lane_low [expr {$lane + 1}]]} {
    set in_order 0
  }
}
check $in_order "lane pins in bump order, lane 0 at the south"

set block_x0 inf
set block_x1 -inf
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256" || [string match *u_link_tx* [$inst getName]]} {
    set block_x0 [expr {min($block_x0, [[$inst getBBox] xMin])}]
    set block_x1 [expr {max($block_x1, [[$inst getBBox] xMax])}]
  }
}
set outside 0
foreach bterm [$block getBTerms] {
  if {![string match trace_* [$bterm getName]]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] < $block_x0 - 2000 || [$box xMax] > $block_x1 + 2000} {
    incr outside
  }
}
check [expr {$outside == 0}] "$outside trace pins outside the span of the macro block"

# scan: every flop but the reset synchronizers is an SDFH on one of 16 chains of even length
set flops {}
set others {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master] && ![string match DFFASRHQN* $master] && ![string match *_lockup [$inst getName]]} {
    lappend others [$inst getName]
  }
}
check [expr {[llength $others] == 0}] "[llength $others] registers that are no scan flop [lrange $others 0 4]"

# Follows a chain one register on, through buffers and lockup latches.
# Repair put 5 repeaters on the long net from a chain's last flop to its scan_out port
# (chain 15 of the placed database of commit 525c4c0), so the walk looks 16 buffers deep.
proc chain_step {net depth} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {([string match SDFH* [[$inst getMaster] getName]] && $pin eq "SI")
        || ([string match *_lockup [$inst getName]] && $pin eq "D")} {
      return [list $inst [expr {$pin eq "SI" ? "QN" : "Q"}]]
    }
  }
  if {$depth > 16} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && ([llength [$out getBTerms]] || [chain_step $out [expr {$depth + 1}]] ne "")} {
        return [list $inst Y]
      }
    }
  }
  return {}
}

proc is_first_stage {flop} {
  set source [register_behind [[$flop findITerm D] getNet]]
  return [expr {$source ne "NULL" && [lindex [clock_source [[$source findITerm CLK] getNet]] 0]
                ne [lindex [clock_source [[$flop findITerm CLK] getNet]] 0]}]
}

set on_chain [dict create]
set lengths {}
set bad_ends {}
set bad_hops {}
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set last ""
  set reaches_out 0
  while {$net ne "NULL"} {
    if {"scan_out\[$chain\]" in [lmap bterm [$net getBTerms] {$bterm getName}]} {
      set reaches_out 1
      break
    }
    set step [chain_step $net 0]
    if {$step eq "" || [dict exists $on_chain [lindex $step 0]]} break
    lassign $step inst pin
    if {[string match *_lockup [$inst getName]] && $last ne "" && [is_first_stage $last]} {
      lappend bad_hops [$last getName]
    }
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set on_chain $inst $chain
      incr length
      set last $inst
    }
    set net [[$inst findITerm $pin] getNet]
  }
  lappend lengths [expr {$reaches_out ? $length : 0}]
  if {$last ne "" && [is_first_stage $last]} {
    lappend bad_ends [$last getName]
  }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
check [expr {$shortest > 0 && $longest - $shortest <= 0.02 * $longest + 1}] "16 chains of $shortest to $longest flops"
check [expr {[dict size $on_chain] == [llength $flops]}] "[dict size $on_chain] of [llength $flops] scan flops on a chain"
check [expr {[llength $bad_ends] == 0}] "[llength $bad_ends] chains end on a first synchronizer stage $bad_ends"
check [expr {[llength $bad_hops] == 0}] "[llength $bad_hops] lockup latches behind a first synchronizer stage $bad_hops"

# layers: signals on M2 to M7, M8 and M9 for the supplies only
check [expr {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq "M7"}] \
  "signal routing on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
set signal_layers {M2 M3 M4 M5 M6 M7}
set high_signals 0
set supply_layers {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {!$supply && $layer ni $signal_layers} {
          incr high_signals
        }
      }
    }
  }
  set wire [$net getWire]
  if {!$supply && $wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[$shape isVia]} continue
      if {[[$shape getTechLayer] getName] ni {M1 M2 M3 M4 M5 M6 M7}} {
        incr high_signals
      }
    }
  }
  if {$supply} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          dict set supply_layers [[$box getTechLayer] getName] 1
        }
      }
    }
  }
}
check [expr {$high_signals == 0}] "$high_signals signal pins or wires above M7"
check [expr {[dict exists $supply_layers M8] && [dict exists $supply_layers M9]}] "supply straps on [lsort [dict keys $supply_layers]]"

if {$failures} {
  puts "$failures checks failed"
  exit 1
}
puts "all checks passed"
