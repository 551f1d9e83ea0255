# Second leaf buffers for far register clock pins, on a routed block ahead of its full reroute
#
# The tree builder's sink clusters follow the registers' placement. A cluster whose registers lie
# far apart leaves a long wire from the leaf buffer to its farthest clock pins, and the resistance
# of that wire slows the clock edge there: on run r10 the leaf net of one transmit FIFO entry clock
# reached a register 69.6 um from its BUFx24 leaf buffer, whose clock pin saw 73.3 ps of slew at
# TT against sign-off's 60 ps limit. Each register clock pin on a leaf net of the tree builder
# (clknet_*) that lies more than reach_um from the net's driver, in Manhattan distance, is moved
# onto a second leaf buffer of the leaf buffer's own cell, driven from the leaf buffer's input net
# and placed at the centroid of those pins. The far pins then see one buffer stage, as their
# neighbours do, and a short wire. A repeater in series after the leaf buffer (this stage's rule
# until run r13) added a stage: on r13 every one of the 20 latest core_clk sinks at SS was behind
# one, 7 to 17 ps later than before, and the clock report failed on skew and insertion delay.
# The trunk's own nets are left as they are. The new buffer is placed on the row grid; the ECO's
# legalization moves it to a free site.
#
# clock_leaf_clones reach_um
# returns the number of buffers inserted; reports each.

proc clock_leaf_clones {reach_um} {
  set block [ord::get_db_block]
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
    if {[llength $far] > 0} { lappend work [list $net $driver $far] }
  }
  set inserted 0
  foreach item $work {
    lassign $item net driver far
    set leaf [$driver getInst]
    set master [$leaf getMaster]
    set input [[$leaf findITerm A] getNet]
    if {$input eq "NULL"} { error "clock leaf clones: leaf buffer [$leaf getName] has no input net" }
    set sx 0
    set sy 0
    foreach iterm $far {
      lassign [$iterm getAvgXY] ok x y
      incr sx $x
      incr sy $y
    }
    set n [llength $far]
    set x [expr {round($sx / double($n))}]
    set y [expr {round($sy / double($n))}]
    set name eco_clock_leaf_$inserted
    set inst [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block ${name}_out]
    $out setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $out
    set pins {}
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $out
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    $inst setLocation [expr {$x - ($x - $row_x) % $site_width}] [expr {$y - ($y - $row_y) % $row_height}]
    $inst setPlacementStatus PLACED
    puts "clock leaf clone $name ([$master getName]) at [format {%.2f %.2f} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] um beside [$leaf getName], from [$input getName], for $n register clock pins: [join $pins { }]"
    incr inserted
  }
  puts "clock leaf clones: $inserted inserted, reach $reach_um um"
  return $inserted
}
