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

# The platform bars the HB delay cells with its *xp* pattern. Hold repair takes far fewer of
# them than of plain buffers, mostly on scan shift paths and the lane inputs.
unset_dont_use [get_lib_cells */HB*]
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
