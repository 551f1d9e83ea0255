# Repeaters on long clock leaf nets, on a routed block ahead of its full reroute
#
# The tree builder's sink clusters follow the registers' placement. A cluster whose registers lie
# far apart leaves a long wire from the leaf buffer to its farthest clock pins, and the resistance
# of that wire slows the clock edge there: on run r10 the leaf net of one transmit FIFO entry clock
# reached a register 69.6 um from its BUFx24 leaf buffer, whose clock pin saw 73.3 ps of slew at
# TT against sign-off's 60 ps limit. Each register clock pin on a leaf net of the tree builder
# (clknet_*) that lies more than reach_um from the net's driver, in Manhattan distance, is moved
# onto a new clock buffer placed halfway between the driver and the centroid of those pins, so that
# neither wire is more than about half as long. The trunk's own nets are left as they are. The new
# buffer is placed on the row grid; the ECO's legalization moves it to a free site.
#
# clock_leaf_repeaters reach_um cell
# returns the number of buffers inserted; reports each.

proc clock_leaf_repeaters {reach_um cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} { error "clock leaf repeaters: no master $cell" }
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$reach_um * $dbu}]
  set row [lindex [$block getRows] 0]
  lassign [$row getOrigin] row_x row_y
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set work {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
    lassign [$driver getAvgXY] ok dx dy
    if {!$ok} continue
    set far {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || ![[[$iterm getInst] getMaster] isSequential]} continue
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} continue
      if {abs($x - $dx) + abs($y - $dy) > $reach} { lappend far $iterm }
    }
    if {[llength $far] > 0} { lappend work [list $net $dx $dy $far] }
  }
  set inserted 0
  foreach item $work {
    lassign $item net dx dy far
    set sx 0
    set sy 0
    foreach iterm $far {
      lassign [$iterm getAvgXY] ok x y
      incr sx $x
      incr sy $y
    }
    set n [llength $far]
    set x [expr {round(($dx + $sx / double($n)) / 2.0)}]
    set y [expr {round(($dy + $sy / double($n)) / 2.0)}]
    set name eco_clock_leaf_$inserted
    set inst [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block ${name}_out]
    $out setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    set pins {}
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $out
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    $inst setLocation [expr {$x - ($x - $row_x) % $site_width}] [expr {$y - ($y - $row_y) % $row_height}]
    $inst setPlacementStatus PLACED
    puts "clock leaf repeater $name ($cell) at [format {%.2f %.2f} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] um on [$net getName] for $n register clock pins: [join $pins { }]"
    incr inserted
  }
  puts "clock leaf repeaters: $inserted inserted, reach $reach_um um"
  return $inserted
}
