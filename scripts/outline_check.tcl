set utilization_target 52.0
set utilization_margin 1.0
set aspect_low 1.0
set aspect_high 1.3

proc give_up {reason} {
  puts "FAIL  $reason"
  puts "FAIL  outline not measured"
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

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
if {$core_width <= 0 || $core_height <= 0} {
  give_up "$::env(ODB) has no core rows"
}
set core_area [expr {$core_width * $core_height}]

# utilization as the flow reports it (report_design_area)
# Every instance but fillers counts, macros and tap cells included, over the core area.
set macro_area 0.0
set cell_area 0.0
set macros 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {!$cells} {
  give_up "no standard cells in $::env(ODB)"
}
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
set aspect [expr {$core_height / $core_width}]

puts "outline  $::env(ODB)"
puts [format "die   %.2f x %.2f um   %.1f um2" $die_width $die_height [expr {$die_width * $die_height}]]
puts [format "core  %.2f x %.2f um   %.1f um2" $core_width $core_height $core_area]
puts [format "area  %d cells %.1f um2 + %d macros %.1f um2 = %.1f um2" $cells $cell_area $macros $macro_area [expr {$cell_area + $macro_area}]]

set failures 0
set verdict [expr {abs($utilization - $utilization_target) <= $utilization_margin ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} {
  incr failures
}
puts [format "utilization (cells + macros) / core   %.2f %%   limit %.0f +- %.0f %%   %s" \
  $utilization $utilization_target $utilization_margin $verdict]
set verdict [expr {$aspect >= $aspect_low && $aspect <= $aspect_high ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} {
  incr failures
}
puts [format "core aspect height / width            %.3f     limit %.1f to %.1f   %s" $aspect $aspect_low $aspect_high $verdict]

if {$failures} {
  puts "FAIL  outline: $failures of 2 items failed"
  exit 1
}
puts "PASS  outline: 2 items"
