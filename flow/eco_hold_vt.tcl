# Hold repair by threshold voltage on a routed block
#
# A cell's LVT, RVT and SLVT twins share footprint and pins, so a swap keeps every wire. RVT is the
# slowest flavour the flow uses: moving a data path cell from SLVT or LVT towards RVT adds delay at
# every corner and fixes a small hold miss with no routing. A swap stands only if every path through
# the cell keeps at least the setup margin; otherwise it is undone. Clock network cells are never
# swapped, since that moves the tree's arrivals.
#
# hold_vt_swap margin_ps setup_margin_ps ?max_rounds?
# returns the number of swaps made; reports what it did.

proc hold_vt_twins {master} {
  # slower twins first: RVT, then LVT
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base vt]} { return {} }
  switch $vt {
    SL { return [list ${base}_ASAP7_75t_R ${base}_ASAP7_75t_L] }
    L { return [list ${base}_ASAP7_75t_R] }
    default { return {} }
  }
}

# setup slack at the cell's output pin on the path, in ps; a pin without a setup path reads as met
proc hold_vt_pin_setup_slack {pin} {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack]} { return 1e30 }
  return $slack
}

proc hold_vt_swap {margin_ps setup_margin_ps {max_rounds 20}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set margin [expr {$margin_ps * 1e-12}]
  set swaps 0
  set tried [dict create]
  for {set round 1} {$round <= $max_rounds} {incr round} {
    set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $margin_ps -sort_by_slack]
    if {[llength $ends] == 0} break
    # Path objects go stale once a swap updates the timing, so the cells are read out first.
    # The data path's cells are those that drive a net of it: the launch register and the logic.
    # The clock path's buffers and clock gates drive clock nets, and the capture register drives
    # none of the path, so both are left alone.
    set worklist {}
    foreach end $ends {
      if {[$end slack] >= $margin} continue
      set cells {}
      foreach pin [[$end path] pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        if {[sta::is_clock $pin]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [regexp {^ICG} [[$inst getMaster] getName]]} continue
        lappend cells [list $inst $pin]
      }
      lappend worklist $cells
    }
    set made 0
    foreach cells $worklist {
      foreach cell $cells {
        lassign $cell inst pin
        set name [$inst getName]
        if {[dict exists $tried $name]} continue
        dict set tried $name 1
        set master [$inst getMaster]
        foreach twin_name [hold_vt_twins [$master getName]] {
          set twin [$db findMaster $twin_name]
          if {$twin eq "NULL"} continue
          $inst swapMaster $twin
          if {[hold_vt_pin_setup_slack $pin] >= $setup_margin_ps} {
            incr swaps
            incr made
            puts "  [$inst getName] [$master getName] -> $twin_name"
            break
          }
          $inst swapMaster $master
        }
      }
      if {[sta::worst_slack_cmd min] >= $margin} break
    }
    puts "hold threshold voltage round $round: [llength $ends] endpoints under ${margin_ps} ps, $made swaps, worst hold [format %.2f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
    if {$made == 0 || [sta::worst_slack_cmd min] >= $margin} break
  }
  puts "hold threshold voltage swaps: $swaps"
  return $swaps
}
