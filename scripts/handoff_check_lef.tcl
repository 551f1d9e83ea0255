source [file join [file dirname [file normalize [info script]]] handoff_corner.tcl]

require_env {LEF DEF}
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
set tech_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
require_files [list $tech_lef $::env(LEF) $::env(DEF)]

# die and port count from the routed DEF
set def [open $::env(DEF)]
set die {}
set pins {}
while {[gets $def line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} continue
  if {[regexp {^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)} $line -> x0 y0 x1 y1]} {
    set die [list [expr {double($x1 - $x0) / $def_units}] [expr {double($y1 - $y0) / $def_units}]]
  }
  if {[regexp {^PINS (\d+) ;} $line -> pins]} break
}
close $def
if {$die eq "" || $pins eq ""} {
  give_up "no DIEAREA or PINS in $::env(DEF)"
}

read_lef $tech_lef
read_lef $::env(LEF)
set master [[ord::get_db] findMaster courser_spa]
if {$master eq "NULL"} {
  give_up "$::env(LEF) has no macro courser_spa"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set size [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
set terms [llength [$master getMTerms]]
puts [format "LEF  courser_spa %s, size %.3f x %.3f um, %d pins" [$master getType] {*}$size $terms]
puts [format "DEF  die %.3f x %.3f um, %d pins" {*}$die $pins]

set failures 0
foreach measured $size expected $die {
  if {abs($measured - $expected) > 0.0005} {
    puts "FAIL  LEF size $size um against the die $die um"
    incr failures
    break
  }
}
if {$terms != $pins} {
  puts "FAIL  $terms LEF pins against $pins DEF pins"
  incr failures
}

# supply pins on the M8 and M9 straps, obstructions on M1 to M7
foreach {name use} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL" || [$mterm getSigType] ne $use} {
    puts "FAIL  no $use pin $name"
    incr failures
    continue
  }
  set layers [dict create]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict incr layers [[$box getTechLayer] getName]
    }
  }
  puts "$name  [join [lmap {layer count} $layers {string cat "$count shapes on $layer"}] {, }]"
  if {[lsort [dict keys $layers]] ne {M8 M9}} {
    puts "FAIL  $name is on [dict keys $layers], not on M8 and M9"
    incr failures
  }
}
set obstructed [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
puts "obstructions on $obstructed"
if {$obstructed ne {M1 M2 M3 M4 M5 M6 M7}} {
  puts "FAIL  obstructions on $obstructed, not M1 to M7"
  incr failures
}
set signal_layers [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict incr signal_layers [[$box getTechLayer] getName]
    }
  }
}
puts "signal pins  [join [lmap {layer count} $signal_layers {string cat "$count on $layer"}] {, }]"

if {$failures} {
  give_up "LEF read-back: $failures items failed"
}
puts "PASS  LEF read-back of $::env(LEF)"
