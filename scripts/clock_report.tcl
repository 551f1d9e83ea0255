set script_dir [file dirname [file normalize [info script]]]
set skew_limit 80.0
set insertion_limit 350.0

proc give_up {reason} {
  puts "FAIL  $reason"
  puts "FAIL  clock report not measured"
  exit 1
}

# inputs
foreach name {ODB CORNER} {
  if {![info exists ::env($name)]} {
    give_up "$name is not set"
  }
}
set corner $::env(CORNER)
if {$corner ni {SS FF}} {
  give_up "CORNER is $corner, not SS or FF"
}
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$script_dir/../constraints/courser_spa.sdc"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "[file rootname $::env(ODB)].spef"}]
set inputs [list $::env(ODB) $sdc]
if {[info exists ::env(SPEF)]} {
  lappend inputs $::env(SPEF)
}
foreach file $inputs {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
}

# Liberty of one corner only
# With both corners in one session a propagated clock mixes their latencies.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach {group version} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$version
  }
}
foreach memory {fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeregfile_64x64} {
  lappend libraries $lib_dir/$memory.lib
}
suppress_message STA 1212
foreach library $libraries {
  if {![file readable $library]} {
    give_up "cannot read $library"
  }
  read_liberty $library
}

read_db $::env(ODB)
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
    dict set masters [$master getName] 1
  }
}
set missing [lmap master [dict keys $masters] {expr {[get_lib_cells -quiet */$master] eq "" ? $master : [continue]}}]
if {[llength $missing]} {
  give_up "no $corner Liberty for [lsort $missing]"
}

# parasitics: the SPEF beside a routed database, the placement estimate before routing
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[file readable $spef]} {
  read_spef $spef
  set parasitics "SPEF $spef"
} elseif {$routed} {
  give_up "routed database without its SPEF ($spef)"
} else {
  source $script_dir/../flow/parasitics.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set ::clock_tree_built 1
read_sdc $sdc
puts "clock report  $::env(ODB)  corner $corner  $parasitics"

# sinks: register and latch clock pins, and every clock pin of the SRAMs and register files
# OpenSTA counts only the register file's read clock as a register clock, so macro clock pins
# are added by their Liberty clock attribute.
set sinks [all_registers -clock_pins]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set port [$pin liberty_port]
    if {$port ne "NULL" && [get_property $pin direction] eq "input" && [get_property $port is_clock]} {
      lappend sinks $pin
    }
  }
}
set sinks [lsort -unique $sinks]
if {![llength $sinks]} {
  give_up "no clock sinks in $::env(ODB)"
}

# Late arrival of the rising clock edge at each sink, in ps, for every clock that reaches it.
proc clock_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> clock]} continue
      set time [expr {[$path arrival] * 1e12}]
      if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
        dict set found $clock $time
      }
    }
    $paths finish
  }
  return $found
}

sta::worst_slack_cmd max
set arrivals [dict create]
set unclocked {}
foreach pin $sinks {
  set found [clock_arrivals $pin]
  if {![dict size $found]} {
    lappend unclocked [get_full_name $pin]
  }
  dict for {clock time} $found {
    dict lappend arrivals $clock [list $time [get_full_name $pin]]
  }
}
# with PINS set, the arrival at each of those pins, such as the stages of a trunk
if {[info exists ::env(PINS)]} {
  foreach name $::env(PINS) {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      give_up "no pin $name"
    }
    puts [format "pin arrival %-32s %s" $name [dict map {clock time} [clock_arrivals $pin] {format %.1f $time}]]
  }
}
# with ARRIVALS set, every sink's arrival, clock net and the net's driver go into that file
if {[info exists ::env(ARRIVALS)]} {
  set out [open $::env(ARRIVALS) w]
  dict for {clock entries} $arrivals {
    foreach entry $entries {
      lassign $entry time name
      set net [get_nets -quiet -of_objects [get_pins $name]]
      set driver [expr {$net eq "" ? "" : [get_full_name [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]]}]
      puts $out [format "%s %.2f %s %s %s" $clock $time $name [expr {$net eq "" ? "-" : [get_full_name $net]}] [expr {$driver eq "" ? "-" : $driver}]]
    }
  }
  close $out
}
puts "[llength $sinks] sinks: flop, latch, SRAM and register file clock pins, clock gates excluded"
puts "arrival: late arrival of the rising edge at the sink; skew: latest minus earliest arrival; insertion: latest arrival"

# per clock
set failures 0
set items 0
proc judge {clock figure value limit} {
  incr ::items
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr ::failures
  }
  puts [format "%-10s %-10s %7.1f ps   limit %5.1f ps   %s" $clock $figure $value $limit $verdict]
}

set clocks [lsort -dictionary [lmap clock [all_clocks] {get_name $clock}]]
if {![llength $clocks]} {
  give_up "$sdc defines no clock"
}
foreach clock $clocks {
  if {![get_property [get_clocks $clock] is_propagated]} {
    incr items
    incr failures
    puts [format "%-10s is an ideal clock, not measured   FAIL" $clock]
    continue
  }
  if {![dict exists $arrivals $clock]} {
    incr items
    incr failures
    puts [format "%-10s reaches no sink   FAIL" $clock]
    continue
  }
  set ranked [lsort -real -index 0 [dict get $arrivals $clock]]
  set times [lmap entry $ranked {lindex $entry 0}]
  lassign [lindex $ranked 0] earliest earliest_pin
  lassign [lindex $ranked end] latest latest_pin
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "%-10s %5d sinks   min %6.1f   mean %6.1f   max %6.1f ps   earliest %s   latest %s" \
    $clock [llength $times] $earliest $mean $latest $earliest_pin $latest_pin]
  judge $clock skew [expr {$latest - $earliest}] $skew_limit
  judge $clock insertion $latest $insertion_limit
}

if {[llength $unclocked]} {
  incr items
  incr failures
  puts "[llength $unclocked] sinks reached by no clock, such as [lrange $unclocked 0 2]   FAIL"
}

if {$failures} {
  puts "FAIL  clock report $corner: $failures of $items items failed"
  exit 1
}
puts "PASS  clock report $corner: $items items"
