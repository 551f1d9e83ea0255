source flow/clocks.tcl
set block [ord::get_db_block]

# SRAM clock pins onto the leaf net of the nearest register behind the same gates
array unset ::clock_sources
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  dict lappend leaves [clock_source $net] [list {*}[$inst getLocation] $net]
}
foreach entry $::sram_clock_pins {
  lassign $entry iterm net_name source
  set pin [$iterm getBBox]
  set x [$pin xMin]
  set y [$pin yMin]
  set best [$block findNet $net_name]
  set best_distance inf
  if {[dict exists $leaves $source]} {
    foreach leaf [dict get $leaves $source] {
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
}

# constraints again, now against the built tree
set ::clock_tree_built 1
source $::env(COURSER_SDC)
estimate_parasitics -placement

# core_clk pins of the model bridge register files
# Their clocks come out of gated trees of their own, which the tree builder does not balance
# against the register tree. On the clock tree of commit 0b591b0 they were the earliest core_clk
# sinks, 273 ps at SS against 298 to 350 ps for the registers (skew 77.0 ps, and 97.2 ps once
# extracted in run full-1). A BUFx4f ahead of each such pin brought them to 308 ps and the skew
# to 52.1 ps at SS, 55.5 ps at FF, with the insertion unchanged; their read paths keep over
# 360 ps of setup slack at SS.
array unset ::clock_sources
set delayed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match u_model_bridge.*u_rf.u_macro [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {clk$} [[$iterm getMTerm] getName]]} continue
    if {[lindex [clock_source $net] 0] ne "core_clk"} continue
    set name "[string map {. _ [ _ ] _ \\ {}} [$inst getName]]_[[$iterm getMTerm] getName]_delay"
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL \
      -load_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] \
      -buffer_name $name -net_name ${name}_out
    incr delayed
  }
}
puts "delayed $delayed core_clk register file clock pins"
estimate_parasitics -placement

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
