source [file join [file dirname [file normalize [info script]]] handoff_corner.tcl]

require_env {CORNER LIBERTY WRAPPER SDC UNTIMED SETUP_LOG}
require_files [list $::env(LIBERTY) $::env(WRAPPER) $::env(SDC)]
set corner $::env(CORNER)
set library courser_spa_[string tolower $corner]
set clock_ports {core_clk rx_clk[0] rx_clk[1] rx_clk[2] rx_clk[3] rx_clk[4] rx_clk[5] rx_clk[6] rx_clk[7] tx_clk model_clk ring_clk}

read_corner_libraries $corner
read_liberty $::env(LIBERTY)
set cell [get_lib_cells -quiet $library/courser_spa]
if {$cell eq ""} {
  give_up "$::env(LIBERTY) has no cell $library/courser_spa"
}

# the block as a cell of a wrapper with the netlist's ports
read_verilog $::env(WRAPPER)
if {![link_design courser_spa_top]} {
  give_up "courser_spa_top does not link against $library"
}
set failures 0
set pins [get_pins u_courser_spa/*]
foreach pin $pins {
  set port [$pin liberty_port]
  set name [get_name $pin]
  if {$port eq "NULL"} {
    puts "FAIL  netlist port $name has no Liberty pin"
    incr failures
  } elseif {[get_property $pin direction] ne [get_property [get_ports $name] direction]} {
    puts "FAIL  $name is [get_property $pin direction] in the Liberty"
    incr failures
  }
}
puts "$library: [llength $pins] pins linked to the netlist's ports"

set clocks [lsort [lmap pin $pins {expr {[get_property [$pin liberty_port] is_clock] ? [get_name $pin] : [continue]}}]]
if {$clocks ne [lsort $clock_ports]} {
  puts "FAIL  clock pins $clocks"
  incr failures
}

# arcs of each port
set arcs [dict create]
foreach set [$cell timing_arc_sets] {
  set from [$set from]
  set role [$set role]
  set pin [[$set to] name]
  if {$role in {setup hold}} {
    dict set arcs $pin $role [$from name] 1
  } elseif {$role eq "Reg Clk to Q"} {
    dict set arcs $pin output [$from name] 1
  } elseif {[string match "* clock tree path" $role]} {
    dict set arcs $pin tree 1
  }
}
foreach clock $clock_ports {
  if {![dict exists $arcs $clock tree]} {
    puts "FAIL  no clock tree path on $clock"
    incr failures
  }
}

set summary [dict create]
set untimed {}
foreach pin $pins {
  set name [get_name $pin]
  if {$name in $clock_ports} continue
  regsub {\[\d+\]$} $name {} group
  set kinds [expr {[get_property $pin direction] eq "input" ? {setup hold} : {output}}]
  foreach kind $kinds {
    if {[dict exists $arcs $name $kind]} {
      dict incr summary "$group $kind"
      foreach clock [dict keys [dict get $arcs $name $kind]] {
        dict set summary "$group clocks" $clock 1
      }
    } else {
      dict incr summary "$group no_$kind"
      lappend untimed "$name $kind"
    }
  }
}
puts [format "%-16s %-14s %6s %6s %6s %8s" group clocks setup hold output untimed]
foreach group [lsort -unique [lmap key [dict keys $summary] {lindex $key 0}]] {
  set counts {}
  foreach kind {setup hold output} {
    lappend counts [expr {[dict exists $summary "$group $kind"] ? [dict get $summary "$group $kind"] : 0}]
  }
  set missing 0
  foreach kind {no_setup no_hold no_output} {
    if {[dict exists $summary "$group $kind"]} {
      incr missing [dict get $summary "$group $kind"]
    }
  }
  set related -
  if {[dict exists $summary "$group clocks"]} {
    set related [join [lsort -unique [lmap clock [dict keys [dict get $summary "$group clocks"]] {regsub {\[\d+\]$} $clock {[*]}}]] ,]
  }
  puts [format "%-16s %-14s %6d %6d %6d %8d" $group $related {*}$counts $missing]
}

# Ports without an arc must be the ones that the constraints hold constant, leave hold-free or
# false: the expected list is given in UNTIMED as port patterns with the check.
foreach item $untimed {
  lassign $item name kind
  set expected 0
  foreach {pattern kinds} $::env(UNTIMED) {
    if {[string match $pattern $name] && $kind in [split $kinds ,]} {
      set expected 1
    }
  }
  if {!$expected} {
    puts "FAIL  $name has no $kind arc"
    incr failures
  }
}

# the standalone constraints on the model
read_sdc $::env(SDC)
check_setup -verbose > $::env(SETUP_LOG)
if {[file size $::env(SETUP_LOG)]} {
  puts "FAIL  check_setup on the model is not clean (see $::env(SETUP_LOG))"
  incr failures
}
foreach delay {max min} {
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    puts [format "model %-3s %-10s %9.2f ps  %s" $delay [get_name [get_property $path endpoint_clock]] \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}

if {$failures} {
  give_up "Liberty read-back of $library: $failures items failed"
}
puts "PASS  Liberty read-back of $library with [file tail $::env(SDC)]"
