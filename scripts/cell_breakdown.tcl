proc give_up {reason} {
  puts "FAIL  $reason"
  puts "FAIL  cell breakdown not made"
  exit 1
}

if {![info exists ::env(ODB)]} {
  give_up "ODB is not set"
}
if {![file readable $::env(ODB)]} {
  give_up "cannot read $::env(ODB)"
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macro wrappers
# Each SRAM and register file sits in a wrapper module of its own (u_ram, u_rf, ...). Whatever
# else carries the wrapper's path is its logic, in practice the tie cells of the write mask.
set wrappers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend wrappers [join [lrange [split [$inst getName] .] 0 end-1] .].
  }
}

# class of every instance
# Order matters: a buffer on a clock net is clock tree whatever its name, and the flow's names
# come before the master's function.
set classes {
  scan_flop     "Flip-flops, scan"
  plain_flop    "Flip-flops, plain"
  latch         "Latches"
  clock_gate    "Clock gates"
  logic         "Logic gates"
  synth_buffer  "Buffers from synthesis"
  tie           "Tie cells"
  macro         "Macros (SRAM, register file)"
  wrapper       "Macro wrapper logic"
  clock_buffer  "Clock tree buffers and inverters"
  clock_load    "Clock tree dummy loads"
  place_repair  "Repair buffers, global placement (place*)"
  timing_repair "Repair buffers and clones, later stages"
  hold          "Hold buffers (hold*)"
  port_buffer   "Port buffers"
  tap           "Tap cells"
  unknown       "Not recognized"
}
set block_level {clock_buffer clock_load port_buffer tap}
# Port buffers stay in a row of their own but pass a unit on, so that hold buffers ahead of an
# input buffer go with the unit behind it.
set not_attributed {clock_buffer clock_load tap}

proc lookup {dictionary key default} {
  expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : $default}
}

proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc classify {inst} {
  set name [$inst getName]
  set master [$inst getMaster]
  set cell [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    return macro
  }
  if {$type eq "CORE_WELLTAP"} {
    return tap
  }
  foreach wrapper $::wrappers {
    if {[string first $wrapper $name] == 0} {
      return wrapper
    }
  }
  switch -regexp -- $cell {
    {^SDF} { return scan_flop }
    {^DFF} { return plain_flop }
    {^D[LH]L} { return latch }
    {^ICG} { return clock_gate }
  }
  set buffer [regexp {^(BUF|HB|INV|CKINV)} $cell]
  if {$buffer && [on_clock_net $inst]} {
    return [expr {[string match clkload* $name] ? "clock_load" : "clock_buffer"}]
  }
  switch -regexp -- $name {
    {^hold[0-9]+$} { return hold }
    {^(input|output)[0-9]+$} - {^scan_in_[0-9]+_buffer$} - {^test_mode_buffer[0-9]*$} { return port_buffer }
    {^place[0-9]+$} { return place_repair }
    {^(rebuffer|split|wire|max_cap|max_length|load_slew|clone)[0-9]*$} { return timing_repair }
  }
  if {$type in {CORE_TIEHIGH CORE_TIELOW}} {
    return tie
  }
  if {![regexp {^(_[0-9]+_(_[0-9]+)?|[ug]_.*)$} $name]} {
    return unknown
  }
  if {[regexp {^(BUF|HB)} $cell]} {
    return synth_buffer
  }
  return logic
}

# unit from the name: the top-level instance, or the generate block and its instance
proc unit_of {name} {
  set parts [split $name .]
  if {![regexp {^[ug]_} $name] || [llength $parts] < 2} {
    return ""
  }
  set unit [lindex $parts 0]
  if {[string match g_* $unit]} {
    set unit [join [lrange $parts 0 1] .]
  }
  return $unit
}

set unknown_names {}
set name_of [dict create]
set fill_count [dict create filler 0 decap 0]
set fill_area [dict create filler 0.0 decap 0.0]
set class_of [dict create]
set unit_of [dict create]
set area_of [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isFiller] || [$master getType] eq "CORE_SPACER"} {
    set kind [expr {[string match DECAP* [$master getName]] ? "decap" : "filler"}]
    dict incr fill_count $kind
    dict set fill_area $kind [expr {[dict get $fill_area $kind] + $area}]
    continue
  }
  set id [$inst getId]
  set class [classify $inst]
  dict set name_of $id [$inst getName]
  if {$class eq "unknown"} {
    lappend unknown_names [$inst getName]
  }
  dict set class_of $id $class
  dict set area_of $id $area
  if {$class ni $not_attributed} {
    dict set unit_of $id [unit_of [$inst getName]]
  }
}

# signal connectivity between instances, clock and supply nets left out
array set loads {}
array set drivers {}
foreach net [$block getNets] {
  if {[$net getSigType] in {CLOCK POWER GROUND}} continue
  set outputs {}
  set inputs {}
  foreach iterm [$net getITerms] {
    set id [[$iterm getInst] getId]
    if {![dict exists $unit_of $id]} continue
    if {[$iterm isOutputSignal]} {
      lappend outputs $id
    } else {
      lappend inputs $id
    }
  }
  foreach output $outputs {
    lappend loads($output) {*}$inputs
  }
  foreach input $inputs {
    lappend drivers($input) {*}$outputs
  }
}

# attribution by connectivity
# Synthesis names only the registers, macros and ties after their units; its gates are numbered.
# An unnamed instance takes the unit that most of its nearest named loads belong to, and one
# without such loads (logic in front of output ports) the unit of its nearest named drivers.
proc spread {labels frontier neighbours} {
  upvar $labels unit_of
  upvar $neighbours next
  while {[llength $frontier]} {
    set votes [dict create]
    foreach id $frontier {
      if {![info exists next($id)]} continue
      set unit [dict get $unit_of $id]
      foreach other $next($id) {
        if {[dict exists $unit_of $other] && [dict get $unit_of $other] eq ""} {
          dict incr votes $other,$unit
        }
      }
    }
    set best [dict create]
    dict for {key count} $votes {
      lassign [split $key ,] other unit
      if {![dict exists $best $other] || $count > [lindex [dict get $best $other] 1]
          || ($count == [lindex [dict get $best $other] 1] && $unit < [lindex [dict get $best $other] 0])} {
        dict set best $other [list $unit $count]
      }
    }
    set frontier {}
    dict for {other choice} $best {
      dict set unit_of $other [lindex $choice 0]
      lappend frontier $other
    }
  }
}

set named [dict create]
set seeds {}
dict for {id unit} $unit_of {
  if {$unit ne ""} {
    dict set named $id 1
    lappend seeds $id
  }
}
spread unit_of $seeds drivers
spread unit_of [dict keys [dict filter $unit_of script {id unit} {expr {$unit ne ""}}]] loads

# totals by class
set count [dict create]
set area [dict create]
dict for {id class} $class_of {
  dict incr count $class
  dict set area $class [expr {[lookup $area $class 0.0] + [dict get $area_of $id]}]
}

puts "cell breakdown  $::env(ODB)"
puts ""
puts [format "%-44s %8s %12s" "class" "cells" "area um2"]
set total 0
set total_area 0.0
foreach {class label} $classes {
  if {![dict exists $count $class]} continue
  puts [format "%-44s %8d %12.1f" $label [dict get $count $class] [dict get $area $class]]
  incr total [dict get $count $class]
  set total_area [expr {$total_area + [dict get $area $class]}]
}
puts [format "%-44s %8d %12.1f" "Placed instances, fill excluded" $total $total_area]
set standard [expr {$total - [lookup $count tap 0] - [lookup $count macro 0]}]
set standard_area [expr {$total_area - [lookup $area tap 0.0] - [lookup $area macro 0.0]}]
puts [format "%-44s %8d %12.1f" "Standard cells, taps and macros excluded" $standard $standard_area]
puts [format "%-44s %8d %12.1f" "Fillers (not counted)" [dict get $fill_count filler] [dict get $fill_area filler]]
puts [format "%-44s %8d %12.1f" "Decaps (not counted)" [dict get $fill_count decap] [dict get $fill_area decap]]

# totals by unit
# Indices of generate blocks fold into one row, and the reset synchronizers share one.
set rows [dict create]
set copies [dict create]
set fields {named attributed repair hold instances area}
dict for {id class} $class_of {
  if {$class in $block_level} {
    set row "block level: [dict get $classes $class]"
  } else {
    set unit [dict get $unit_of $id]
    set row [regsub -all {\\?\[[0-9]+\\?\]} $unit {[n]}]
    if {$unit eq ""} {
      set row "not attributed"
    } elseif {[regexp {_rst$} $row]} {
      set row "reset synchronizers"
    }
    if {$unit ne ""} {
      dict set copies $row $unit 1
    }
  }
  if {![dict exists $rows $row]} {
    dict set rows $row [dict create named 0 attributed 0 repair 0 hold 0 instances 0 area 0.0]
  }
  set entry [dict get $rows $row]
  dict incr entry instances
  dict set entry area [expr {[dict get $entry area] + [dict get $area_of $id]}]
  if {[dict exists $named $id]} {
    dict incr entry named
  } elseif {$row ne "not attributed" && $class ni $block_level} {
    dict incr entry attributed
  }
  if {$class in {place_repair timing_repair}} {
    dict incr entry repair
  }
  if {$class eq "hold"} {
    dict incr entry hold
  }
  dict set rows $row $entry
}

puts ""
puts [format "%-44s %6s %8s %10s %8s %8s %9s %12s" unit copies named attributed repair hold instances "area um2"]
set order [lsort [lmap row [dict keys $rows] {expr {[regexp {^(block level|not attributed)} $row] ? [continue] : $row}}]]
lappend order {*}[lsort [lmap row [dict keys $rows] {expr {[string match "block level*" $row] ? $row : [continue]}}]]
if {[dict exists $rows "not attributed"]} {
  lappend order "not attributed"
}
set sums [dict create named 0 attributed 0 repair 0 hold 0 instances 0 area 0.0]
foreach row $order {
  set entry [dict get $rows $row]
  set copy_count [expr {[dict exists $copies $row] ? [dict size [dict get $copies $row]] : ""}]
  puts [format "%-44s %6s %8d %10d %8d %8d %9d %12.1f" $row $copy_count \
    {*}[lmap field $fields {dict get $entry $field}]]
  foreach field $fields {
    dict set sums $field [expr {[dict get $sums $field] + [dict get $entry $field]}]
  }
}
puts [format "%-44s %6s %8d %10d %8d %8d %9d %12.1f" total "" {*}[lmap field $fields {dict get $sums $field}]]

# one unit by register group
# With DETAIL set to a unit, its cells are attributed again in the same way, now to the register
# arrays and submodules of the unit (the name after the unit, indices and cell suffix dropped).
if {[info exists ::env(DETAIL)]} {
  set groups [dict create]
  set group_seeds {}
  dict for {id unit} $unit_of {
    if {$unit ne $::env(DETAIL)} continue
    if {[dict exists $named $id]} {
      set rest [string range [dict get $name_of $id] [string length $unit.] end]
      regexp {^[^.\\[$]+} $rest group
      dict set groups $id $group
      lappend group_seeds $id
    } else {
      dict set groups $id ""
    }
  }
  if {![llength $group_seeds]} {
    give_up "no named cells in unit $::env(DETAIL)"
  }
  spread groups $group_seeds drivers
  spread groups [dict keys [dict filter $groups script {id group} {expr {$group ne ""}}]] loads
  set rows [dict create]
  dict for {id group} $groups {
    if {$group eq ""} {
      set group "not attributed"
    }
    if {![dict exists $rows $group]} {
      dict set rows $group [list 0 0 0.0]
    }
    lassign [dict get $rows $group] named_count attributed_count group_area
    if {[dict exists $named $id]} {
      incr named_count
    } else {
      incr attributed_count
    }
    dict set rows $group [list $named_count $attributed_count [expr {$group_area + [dict get $area_of $id]}]]
  }
  puts ""
  puts [format "%-44s %8s %10s %9s %12s" "$::env(DETAIL) by group" named attributed instances "area um2"]
  foreach group [lsort -command {apply {{a b} {
      upvar rows rows
      expr {[tcl::mathop::+ {*}[lrange [dict get $rows $b] 0 1]] - [tcl::mathop::+ {*}[lrange [dict get $rows $a] 0 1]]}
    }}} [dict keys $rows]] {
    lassign [dict get $rows $group] named_count attributed_count group_area
    puts [format "%-44s %8d %10d %9d %12.1f" $group $named_count $attributed_count \
      [expr {$named_count + $attributed_count}] $group_area]
  }
}

if {[lookup $count unknown 0]} {
  puts "FAIL  [dict get $count unknown] instances with names of no known origin, such as [lrange $unknown_names 0 4]"
  exit 1
}
if {[dict get $sums instances] != $total} {
  give_up "unit table holds [dict get $sums instances] instances against $total in the class table"
}
puts ""
puts "PASS  cell breakdown: $total placed instances, $standard standard cells without taps"
