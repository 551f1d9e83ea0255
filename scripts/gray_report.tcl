set script_dir [file dirname [file normalize [info script]]]
set spread_limit 120.0
set delay_limit 700.0

proc give_up {reason} {
  puts "FAIL  $reason"
  puts "FAIL  pointer crossing report not measured"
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
puts "pointer crossing report  $::env(ODB)  corner $corner  $parasitics"

# buses: first stage of every multi-bit synchronizer, by bit
# The pointer synchronizers of the elastic buffers, the transmit FIFO and both model FIFOs carry
# Gray codes. The reset bridges carry a request and a phase, which change together when a
# request starts, so they are judged as buses too.
set buses [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*\.u_(?:wr_gray|rd_gray|wr_ptr|rd_ptr)_sync|.*\.u_sync_to_[ab])\.meta\\\[(\d+)\\\]} [$inst getName] -> bus bit]} {
    dict set buses $bus $bit [$inst getName]
  }
}
set expected {u_tx_fifo.u_wr_gray_sync u_tx_fifo.u_rd_gray_sync}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend expected "g_lane\\\[$lane\\\].u_lane_rx.u_buffer.u_wr_gray_sync" "g_lane\\\[$lane\\\].u_lane_rx.u_buffer.u_rd_gray_sync"
}
foreach fifo {u_req_fifo u_rsp_fifo} {
  lappend expected u_model_bridge.$fifo.u_wr_ptr_sync u_model_bridge.$fifo.u_rd_ptr_sync
}
set absent [lmap bus $expected {expr {[dict exists $buses $bus] ? [continue] : $bus}}]
if {[llength $absent]} {
  give_up "no first synchronizer stage found for [join $absent {, }]"
}

# Worst late arrival at a pin, in ps, of data or clock launched by the rising edge of clock.
proc late_arrival {pin clock} {
  set worst ""
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^} [$path tag] -> launch] || $launch ne $clock} continue
      set time [expr {[$path arrival] * 1e12}]
      if {$worst eq "" || $time > $worst} {
        set worst $time
      }
    }
    $paths finish
  }
  return $worst
}

suppress_message STA 1010
sta::worst_slack_cmd max
puts "spread: latest minus earliest late arrival at the first stage D pins, launch clock latency included"
puts "delay: launch register clock pin to first stage D pin, clock latency excluded as in the max_delay constraint"

set failures 0
set items 0
foreach bus [lsort -dictionary [dict keys $buses]] {
  incr items
  set kind [expr {[regexp {_sync_to_[ab]$} $bus] ? "handshake" : "gray"}]
  set bits [dict get $buses $bus]
  set problems {}
  set arrivals {}
  set delays {}
  set launch_clocks {}
  set capture_clocks {}
  for {set bit 0} {$bit < [dict size $bits]} {incr bit} {
    if {![dict exists $bits $bit]} {
      lappend problems "bit $bit missing"
      continue
    }
    set d_pin [get_pins "[dict get $bits $bit]/D"]
    set ends [find_timing_paths -to $d_pin -path_delay max -group_path_count 16 -endpoint_path_count 16]
    set launches [lsort -unique [lmap end $ends {get_full_name [get_cells -of_objects [get_property $end startpoint]]}]]
    if {[llength $launches] != 1} {
      lappend problems "bit $bit has [llength $launches] launch points"
      continue
    }
    set end [lindex $ends 0]
    set launch_clock [get_name [get_property $end startpoint_clock]]
    set capture_clock [get_name [get_property $end endpoint_clock]]
    lappend launch_clocks $launch_clock
    lappend capture_clocks $capture_clock
    set clock_pin ""
    foreach pin [get_pins -of_objects [get_cells -of_objects [get_property $end startpoint]]] {
      if {[get_property $pin is_clock] && [get_property $pin direction] eq "input"} {
        set clock_pin $pin
      }
    }
    set launched [expr {$clock_pin eq "" ? "" : [late_arrival $clock_pin $launch_clock]}]
    set arrival [late_arrival $d_pin $launch_clock]
    if {$launched eq "" || $arrival eq ""} {
      lappend problems "bit $bit has no arrival from $launch_clock"
      continue
    }
    lappend arrivals $arrival
    lappend delays [expr {$arrival - $launched}]
  }
  set launch_clocks [lsort -unique $launch_clocks]
  set capture_clocks [lsort -unique $capture_clocks]
  if {[llength $launch_clocks] != 1 || [llength $capture_clocks] != 1 || $launch_clocks eq $capture_clocks} {
    lappend problems "launched by {$launch_clocks} and captured by {$capture_clocks}"
  }
  if {[llength $problems]} {
    incr failures
    puts [format "%-50s %-9s not measured: %s   FAIL" [string map {\\ {}} $bus] $kind [join $problems {, }]]
    continue
  }
  set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  set delay [tcl::mathfunc::max {*}$delays]
  set verdict [expr {$spread <= $spread_limit && $delay <= $delay_limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%-50s %-9s %-20s %d bits   spread %6.1f ps (limit %.0f)   delay %6.1f ps (limit %.0f)   %s" \
    [string map {\\ {}} $bus] $kind "$launch_clocks->$capture_clocks" [llength $arrivals] $spread $spread_limit $delay $delay_limit $verdict]
}

if {$failures} {
  puts "FAIL  pointer crossing report $corner: $failures of $items buses failed"
  exit 1
}
puts "PASS  pointer crossing report $corner: $items buses"
