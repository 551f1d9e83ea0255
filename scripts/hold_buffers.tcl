set script_dir [file dirname [file normalize [info script]]]
source $script_dir/icg_liberty.tcl
# the hold margin of the flow's repair, from its configuration
if {![info exists ::env(HOLD_MARGIN)] || ![string is double -strict $::env(HOLD_MARGIN)]} {
  puts "FAIL  HOLD_MARGIN is not set to a number"
  exit 1
}
set flow_margin $::env(HOLD_MARGIN)

proc give_up {reason} {
  puts "FAIL  $reason"
  puts "FAIL  hold buffer report not made"
  exit 1
}

# inputs
# With CORNER and MODE the session times one corner in one mode and writes its paths to OUT.
# With RECORDS it reads those files back and reports.
if {![info exists ::env(ODB)]} {
  give_up "ODB is not set"
}
set timing [expr {![info exists ::env(RECORDS)]}]
if {$timing} {
  foreach name {CORNER MODE OUT} {
    if {![info exists ::env($name)]} {
      give_up "$name is not set"
    }
  }
  set corner $::env(CORNER)
  set mode $::env(MODE)
  if {$corner ni {SS FF}} {
    give_up "CORNER is $corner, not SS or FF"
  }
  if {$mode ni {func shift}} {
    give_up "MODE is $mode, not func or shift"
  }
  set sdc $script_dir/../constraints/[expr {$mode eq "func" ? "courser_spa.sdc" : "courser_spa_shift.sdc"}]
  set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "[file rootname $::env(ODB)].spef"}]
  set inputs [list $::env(ODB) $sdc $spef]
} else {
  set inputs [list $::env(ODB) {*}$::env(RECORDS)]
}
foreach file $inputs {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
}
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}

# Liberty of one corner only
if {$timing} {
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
  suppress_message STA 1010
  foreach library $libraries {
    if {![file readable $library]} {
      give_up "cannot read $library"
    }
    read_timing_liberty $library
  }
}

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# endpoints behind each hold buffer
# The hold buffers are followed forward through buffers and logic to the first register, latch,
# clock gate or macro pin, or to an output port. Names are the ones OpenSTA reports, without the
# escapes of the database.
proc sequential {master} {
  expr {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ICG)} [$master getName]]}
}

proc plain {name} {
  string map {\\ ""} $name
}

proc endpoint_class {inst pin} {
  set name [plain [$inst getName]]
  set master [$inst getMaster]
  set cell [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[regexp {^D[LH]L} $cell]} {
    return [expr {[string match *_lockup $name] ? "scan" : "functional"}]
  }
  if {$pin eq "SI"} {
    return scan
  }
  if {$pin in {RESETN SETN} || ($pin eq "D" && [regexp {^(u_[a-z]+_rst|g_lane\[[0-9]+\]\.u_rx_rst)\.stage} $name])} {
    return reset
  }
  if {$pin eq "D" && [regexp {sync[a-z_]*\.meta} $name]} {
    return crossing
  }
  if {$pin eq "D" || ([string match ICG* $cell] && $pin eq "ENA")} {
    return functional
  }
  return other
}

set cone_limit 2000
set buffers [dict create]
set endpoints [dict create]
set lookup [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  set master [$inst getMaster]
  set reached {}
  set todo [list $inst]
  set visited [dict create [$inst getId] 1]
  while {[llength $todo]} {
    set todo [lassign $todo current]
    foreach iterm [$current getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set load_inst [$load getInst]
        if {[sequential [$load_inst getMaster]]} {
          set pin [[$load getMTerm] getName]
          set endpoint [plain [$load_inst getName]]/$pin
          lappend reached $endpoint
          dict set endpoints $endpoint [endpoint_class $load_inst $pin]
          dict set lookup $endpoint [$load_inst getName]/$pin
        } elseif {![dict exists $visited [$load_inst getId]]} {
          dict set visited [$load_inst getId] 1
          lappend todo $load_inst
        }
      }
      foreach port [$net getBTerms] {
        set endpoint [$port getName]
        lappend reached $endpoint
        dict set endpoints $endpoint [expr {[string match scan_out* $endpoint] ? "scan" : "other"}]
        dict set lookup $endpoint ""
      }
    }
    if {[dict size $visited] > $cone_limit} {
      give_up "[$inst getName] reaches more than $cone_limit cells"
    }
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict set buffers [$inst getName] [list [$master getName] $area [lsort -unique $reached]]
}
if {![dict size $buffers]} {
  give_up "no hold buffers (hold*) in $::env(ODB)"
}

# one corner, one mode
# The four worst paths to each endpoint through hold buffers are kept, each with its slack and
# the delay of every hold buffer on it, from input pin to output pin, as the path's arrivals give it.
if {$timing} {
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc
  set through [get_pins -of_objects [get_cells [dict keys $buffers]] -filter "direction == output"]
  set to {}
  # pins by their database names, whose bus bits in pin names carry no escapes
  dict for {endpoint name} $lookup {
    set pin [expr {$name eq "" ? [get_ports -quiet $endpoint] : [sta::find_pin $name]}]
    if {$pin ne "" && $pin ne "NULL"} {
      lappend to $pin
    }
  }
  if {[llength $to] != [dict size $endpoints]} {
    give_up "found [llength $to] of [dict size $endpoints] endpoints in the timing graph"
  }
  set ends [find_timing_paths -path_delay min -through $through -to $to -group_path_count 10000000 \
    -endpoint_path_count 4 -unique_paths_to_endpoint]
  set out [open $::env(OUT) w]
  puts $out "session $corner $mode [file normalize $::env(ODB)] [file normalize $spef]"
  set timed [dict create]
  foreach path_end $ends {
    set endpoint [get_full_name [$path_end pin]]
    if {![dict exists $endpoints $endpoint]} {
      give_up "path to $endpoint, which no hold buffer reaches"
    }
    dict set timed $endpoint 1
    set delay 0.0
    set on_path {}
    set previous ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set cell [file dirname [get_full_name $pin]]
      if {[dict exists $buffers $cell] && [get_property $pin direction] eq "output"} {
        set delay [expr {$delay + $arrival - $previous}]
        lappend on_path $cell
      }
      set previous $arrival
    }
    puts $out [format "path %s %.3f %.3f %s" $endpoint [expr {[$path_end slack] * 1e12}] $delay $on_path]
  }
  foreach endpoint [dict keys $endpoints] {
    if {![dict exists $timed $endpoint]} {
      puts $out "untimed $endpoint"
    }
  }
  close $out
  puts "hold buffers  $corner $mode: [dict size $buffers] buffers, [dict size $endpoints] endpoints, [dict size $timed] with a hold path through them, [llength $ends] paths"
  puts "PASS  hold buffer paths $corner $mode written to $::env(OUT)"
  exit 0
}

# records of the sessions
# Estimate: the path's slack minus the delay of the hold buffers on it, the lowest over the paths
# through a buffer and over both modes.
set sessions {}
set estimate [dict create]
set worst_endpoint [dict create]
set endpoint_estimate [dict create]
foreach file $::env(RECORDS) {
  set in [open $file]
  set header [gets $in]
  if {![regexp {^session (SS|FF) (func|shift) } $header -> corner mode]} {
    give_up "$file does not start with a session line"
  }
  lappend sessions "$corner $mode"
  while {[gets $in line] >= 0} {
    if {[regexp {^untimed \S+$} $line]} continue
    if {![regexp {^path (\S+) (-?[0-9.]+) ([0-9.]+) ?(.*)$} $line -> endpoint slack delay on_path]} {
      give_up "$file: cannot read \"$line\""
    }
    set value [expr {$slack - $delay}]
    set key $endpoint,$corner
    if {![dict exists $endpoint_estimate $key] || $value < [lindex [dict get $endpoint_estimate $key] 0]} {
      dict set endpoint_estimate $key [list $value $slack $mode]
    }
    foreach buffer $on_path {
      set key $buffer,$corner
      if {![dict exists $estimate $key] || $value < [dict get $estimate $key]} {
        dict set estimate $key $value
        dict set worst_endpoint $key $endpoint
      }
    }
  }
  close $in
}
foreach corner {SS FF} {
  foreach mode {func shift} {
    if {"$corner $mode" ni $sessions} {
      give_up "no records of $corner $mode among $::env(RECORDS)"
    }
  }
}

# class and corner of each buffer
# A buffer takes the class of the endpoint at the end of its worst path, and one on none of the
# paths kept the class of its endpoints, the first of the list below when they differ.
set class_order {scan functional reset crossing macro other}
set class_label {
  scan       "Scan shift hop (SI pin, lockup latch, scan_out)"
  functional "Functional (D pin, clock gate enable)"
  reset      "Reset (synchronizer stages, asynchronous pins)"
  crossing   "Crossing (synchronizer first stage)"
  macro      "Macro input (SRAM, register file)"
  other      "Other"
}
set need_order {both FF SS margin clear untimed}
set need_label [list \
  both    "Would fail at SS and FF" \
  FF      "Would fail at FF only" \
  SS      "Would fail at SS only" \
  margin  "Passes both, under $flow_margin ps at one" \
  clear   "Passes both by $flow_margin ps or more" \
  untimed "On none of the paths kept"]

set table [dict create]
set mixed 0
dict for {buffer entry} $buffers {
  lassign $entry master area reached
  set classes [lsort -unique [lmap endpoint $reached {dict get $endpoints $endpoint}]]
  if {[llength $classes] > 1} {
    incr mixed
  }
  set values {}
  foreach corner {SS FF} {
    lappend values [expr {[dict exists $estimate $buffer,$corner] ? [dict get $estimate $buffer,$corner] : "none"}]
  }
  lassign $values ss ff
  if {$ss eq "none" && $ff eq "none"} {
    set need untimed
    set class [lindex [lmap class $class_order {expr {$class in $classes ? $class : [continue]}}] 0]
  } else {
    set worst_corner [expr {$ff eq "none" || ($ss ne "none" && $ss < $ff) ? "SS" : "FF"}]
    set class [dict get $endpoints [dict get $worst_endpoint $buffer,$worst_corner]]
    set fail_ss [expr {$ss ne "none" && $ss < 0}]
    set fail_ff [expr {$ff ne "none" && $ff < 0}]
    if {$fail_ss && $fail_ff} {
      set need both
    } elseif {$fail_ff} {
      set need FF
    } elseif {$fail_ss} {
      set need SS
    } elseif {($ss ne "none" && $ss < $flow_margin) || ($ff ne "none" && $ff < $flow_margin)} {
      set need margin
    } else {
      set need clear
    }
  }
  dict incr table $class,$need
  dict incr table $class,count
  dict incr table $need,count
  dict set table $class,area [expr {([dict exists $table $class,area] ? [dict get $table $class,area] : 0.0) + $area}]
  dict set table $need,area [expr {([dict exists $table $need,area] ? [dict get $table $need,area] : 0.0) + $area}]
}

proc cell {key} {
  expr {[dict exists $::table $key] ? [dict get $::table $key] : 0}
}

puts "hold buffers  $::env(ODB)"
puts "estimate: hold slack of the path through the buffer less the delay of the hold buffers on it,"
puts "lowest over the paths through the buffer and over func and shift, at SS and at FF"
puts ""
puts [format "%-48s %8s %10s %6s %6s %6s %6s %6s %6s" class buffers "area um2" {*}$need_order]
set total 0
set total_area 0.0
foreach class $class_order {
  if {![cell $class,count]} continue
  puts [format "%-48s %8d %10.1f %6d %6d %6d %6d %6d %6d" [dict get $class_label $class] \
    [cell $class,count] [cell $class,area] {*}[lmap need $need_order {cell $class,$need}]]
  incr total [cell $class,count]
  set total_area [expr {$total_area + [cell $class,area]}]
}
puts [format "%-48s %8d %10.1f %6d %6d %6d %6d %6d %6d" total $total $total_area \
  {*}[lmap need $need_order {cell $need,count}]]
puts "$mixed buffers reach endpoints of more than one class"

puts ""
puts [format "%-48s %8s %10s" "corner that needed the buffer" buffers "area um2"]
foreach need $need_order {
  puts [format "%-48s %8d %10.1f" [dict get $need_label $need] [cell $need,count] [cell $need,area]]
}

# endpoints by class, with the worst slack and estimate at each corner
puts ""
puts [format "%-48s %9s %9s %9s %9s %9s" "endpoints behind hold buffers" endpoints "SS slack" "SS est" "FF slack" "FF est"]
foreach class $class_order {
  set count 0
  set worst [dict create]
  dict for {endpoint endpoint_class} $endpoints {
    if {$endpoint_class ne $class} continue
    incr count
    foreach corner {SS FF} {
      if {![dict exists $endpoint_estimate $endpoint,$corner]} continue
      lassign [dict get $endpoint_estimate $endpoint,$corner] value slack
      if {![dict exists $worst $corner,est] || $value < [dict get $worst $corner,est]} {
        dict set worst $corner,est $value
      }
      if {![dict exists $worst $corner,slack] || $slack < [dict get $worst $corner,slack]} {
        dict set worst $corner,slack $slack
      }
    }
  }
  if {!$count} continue
  set figures [lmap key {SS,slack SS,est FF,slack FF,est} {
    expr {[dict exists $worst $key] ? [format %.1f [dict get $worst $key]] : "-"}
  }]
  puts [format "%-48s %9d %9s %9s %9s %9s" [dict get $class_label $class] $count {*}$figures]
}

puts ""
puts "PASS  hold buffer report: $total buffers"
