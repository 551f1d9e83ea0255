source flow/clocks.tcl
set block [ord::get_db_block]

# SRAM clock pins onto the net of the nearest leaf buffer of the same source
# Taken by the nearest register instead, a receive buffer's clock pin in run full-2 sat 50 um from
# its leaf buffer, and the 32 registers of that leaf broke the clock slew limit at TT.
array unset ::clock_sources
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  set driver [net_driver $net]
  if {$driver eq "NULL"} continue
  dict set leaves [clock_source $net] [$net getName] [list {*}[[$driver getInst] getLocation] $net]
}
foreach entry $::sram_clock_pins {
  lassign $entry iterm net_name source
  set pin [$iterm getBBox]
  set x [$pin xMin]
  set y [$pin yMin]
  set best [$block findNet $net_name]
  set best_distance inf
  if {[dict exists $leaves $source]} {
    foreach leaf [dict values [dict get $leaves $source]] {
      lassign $leaf leaf_x leaf_y net
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  } else {
    puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no register behind $source and stays on the root."
  }
  $iterm connect $best
  puts "[[$iterm getInst] getName] on [$best getName], [expr {$best_distance / 1000.0}] um from its leaf buffer"
}

# constraints again, now against the built tree
set ::clock_tree_built 1
source $::env(COURSER_SDC)
estimate_parasitics -placement

# register file clock gates back onto the tree
# Each gate goes onto the nearest net of one tree level, the one that brings its register files
# closest to the middle of the balancing window. Arrivals predicted from the nets' own were up to
# 25 ps off, so each level is measured.
proc core_arrivals {} {
  set times {}
  foreach pin [all_registers -clock_pins] {
    set t [get_property $pin arrival_max_rise]
    if {$t ne "" && $t ne "INF" && $t > 0} { lappend times $t }
  }
  return $times
}
proc latest_clock_pin {inst} {
  set worst 0
  foreach iterm [$inst getITerms] {
    if {![regexp {clk$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set t [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    set worst [expr {max($worst, $t)}]
  }
  return $worst
}
proc macros_behind {net} {
  set found {}
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    set inst [$load getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend found {*}[macros_behind [[$inst findITerm Y] getNet]]
    }
  }
  return [lsort -unique $found]
}
array unset ::clock_sources
set candidates {}
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} continue
  if {[catch {clock_source $net} source] || $source ne "core_clk"} continue
  lappend candidates $net
}
set times [core_arrivals]
set target [expr {[tcl::mathfunc::max {*}$times] - $::env(CLOCK_BALANCE_WINDOW) / 2.0}]
set driven {}
foreach net $candidates {
  lappend driven [list $net [get_property [get_pins -of_objects [get_nets [$net getName]] -filter "direction==output"] arrival_max_rise]]
}
foreach iterm $::detached_gates {
  set gate [$iterm getInst]
  lassign [$gate getLocation] gate_x gate_y
  set macros [macros_behind [[$gate findITerm GCLK] getNet]]
  set nearby {}
  foreach entry $driven {
    lassign $entry net arrival
    lassign [[[net_driver $net] getInst] getLocation] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$distance <= 60000} { lappend nearby [list $net $arrival $distance] }
  }
  # the nearest net of each tree level, measured
  set levels [dict create]
  foreach entry [lsort -integer -index 2 $nearby] {
    set net [lindex $entry 0]
    if {![regexp {^clknet_([0-9]+|leaf)_} [$net getName] -> level]} continue
    if {![dict exists $levels $level]} {
      dict set levels $level $net
    }
  }
  set best ""
  set best_error inf
  dict for {level net} $levels {
    $iterm disconnect
    $iterm connect $net
    estimate_parasitics -placement
    set measured [tcl::mathfunc::max {*}[lmap macro $macros {latest_clock_pin $macro}]]
    if {abs($measured - $target) < $best_error} {
      set best $net
      set best_error [expr {abs($measured - $target)}]
      set arrival $measured
    }
  }
  $iterm disconnect
  $iterm connect $best
  estimate_parasitics -placement
  puts "[$gate getName] on [$best getName]: register files at [format %.1f $arrival] ps, target [format %.1f $target] ps"
}

# leaf balancing
# The tree builder balances buffer levels, not arrivals, and the root tree reached its sinks near
# the middle of the block up to 57 ps before those at its edges. A leaf whose latest register is
# more than the window ahead of the latest core_clk register gets a delay buffer at its input,
# twice at most.
proc leaf_nets {} {
  set leaves [dict create]
  foreach pin [all_registers -clock_pins] {
    set t [get_property $pin arrival_max_rise]
    if {$t eq "" || $t eq "INF" || $t <= 0} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[lindex [clock_source $net] 0] ne "core_clk"} continue
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} continue
    if {![dict exists $leaves [$net getName]] || [dict get $leaves [$net getName]] < $t} {
      dict set leaves [$net getName] $t
    }
  }
  return $leaves
}
set window $::env(CLOCK_BALANCE_WINDOW)
set delayed 0
for {set pass 0} {$pass < 2} {incr pass} {
  array unset ::clock_sources
  set leaves [leaf_nets]
  set latest [tcl::mathfunc::max {*}[dict values $leaves]]
  set count 0
  dict for {name arrival} $leaves {
    if {$arrival >= $latest - $window} continue
    set leaf [[net_driver [$block findNet $name]] getInst]
    set buffer_name "[$leaf getName]_delay$pass"
    insert_buffer -buffer_cell $::env(CLOCK_BALANCE_CELL) -load_pins [get_pins "[$leaf getName]/A"] \
      -buffer_name $buffer_name -net_name ${buffer_name}_out
    incr count
  }
  incr delayed $count
  estimate_parasitics -placement
  puts "balance pass $pass: latest register at [format %.1f $latest] ps, $count leaves delayed"
}
puts "delayed $delayed core_clk leaves"

# The platform bars the HB delay cells with its *xp* pattern. Hold repair takes far fewer of
# them than of plain buffers, mostly on scan shift paths and the lane inputs.
unset_dont_use [get_lib_cells */HB*]
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

# clock tree names after the rx_clk[n] ports
# The tree builder names buffers and nets after the port bit (clkbuf_0_rx_clk[0], rx_clk[0]_regs),
# and OpenSTA does not find such names in a SPEF: run route-3 left 112 nets of the lane trees
# without parasitics in sign-off, and no power or drop analysis. The port nets keep their names.
set renamed 0
foreach object [concat [$block getNets] [$block getInsts]] {
  set name [$object getName]
  if {[regexp {rx_clk\\?\[} $name] && ![regexp {^rx_clk\\?\[[0-9]+\\?\]$} $name]} {
    $object rename [string map {\\ "" [ _ ] _} $name]
    incr renamed
  }
}
puts "renamed $renamed lane clock tree objects"

# tree builder's wide rule off
# The tree builder gives its root-level nets a rule of double spacing. Held to M6 and M7, such nets
# beside pin-dense clusters of clock buffers left single gcells with an overflow of about 190 after
# pin access, which the global router did not clear by dropping the rule from one net a round (run
# r8). With the rule off the same database routed globally without overflow (run grt-probe-3). The
# core_clk trunk keeps its own rule.
set cleared 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [string match CTS_NDR* [$rule getName]]} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "tree builder's rule taken off $cleared clock nets"
