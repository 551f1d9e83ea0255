set script_dir [file dirname [file normalize [info script]]]
source $script_dir/icg_liberty.tcl

proc give_up {reason} {
  puts "FAIL  $reason"
  puts "FAIL  flow timing not measured"
  exit 1
}

# inputs
foreach name {ODB SPEF CORNER MODE} {
  if {![info exists ::env($name)]} {
    give_up "$name is not set"
  }
}
set corner $::env(CORNER)
set mode $::env(MODE)
if {$corner ni {SS TT FF}} {
  give_up "CORNER is $corner, not SS, TT or FF"
}
set sdc [dict get [dict create func courser_spa.sdc shift courser_spa_shift.sdc] $mode]
set sdc $script_dir/../constraints/$sdc
foreach file [list $::env(ODB) $::env(SPEF) $sdc] {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
}
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}

# Liberty of one corner only
# With several corners in one session a propagated clock mixes their latencies.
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
  read_timing_liberty $library
}

read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $sdc

# figures
proc figure {name value} {
  puts [format "flow timing  %-5s %-2s  %-22s %s" $::mode $::corner $name $value]
}
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
figure setup_slack_ps [format %.1f $setup]
figure setup_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
figure setup_failing_endpoints [sta::endpoint_violation_count max]
figure hold_slack_ps [format %.1f $hold]
figure hold_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd min] * 1e12}]]

# slew at clock pins of registers and macros
set worst_slew 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
figure clock_pin_slew_ps "[format %.1f $worst_slew] $worst_pin"

report_checks -path_delay max -format full_clock_expanded -fields {cap slew fanout} -digits 1
report_checks -path_delay min -format full_clock_expanded -fields {cap slew fanout} -digits 1

# worst slack at the pins that ENDPOINTS names, such as an ECO's changed registers' D pins, in the
# modes that ENDPOINT_MODES lists (func by default: shift mode holds the scan flops' D inputs false)
set endpoint_modes [expr {[info exists ::env(ENDPOINT_MODES)] ? $::env(ENDPOINT_MODES) : "func"}]
if {[info exists ::env(ENDPOINTS)] && $::env(ENDPOINTS) ne "" && $mode ni $endpoint_modes} {
  figure endpoints "not timed in $mode mode, only in $endpoint_modes"
} elseif {[info exists ::env(ENDPOINTS)] && $::env(ENDPOINTS) ne ""} {
  set pins [get_pins $::env(ENDPOINTS)]
  if {![llength $pins]} {
    give_up "no pin matches $::env(ENDPOINTS)"
  }
  foreach {name delay} {endpoint_setup_slack_ps max endpoint_hold_slack_ps min} {
    set worst ""
    set worst_pin ""
    foreach pin $pins {
      set slack [get_property $pin slack_$delay]
      if {$slack eq "" || $slack eq "INF"} {
        give_up "[get_full_name $pin] is not timed ($delay)"
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_pin [get_full_name $pin]
      }
    }
    # the property is in the user's time unit, ps here
    figure $name "[format %.1f $worst] $worst_pin ([llength $pins] pins)"
  }
}
