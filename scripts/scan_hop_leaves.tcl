# Scan hops by clock leaf: for every scan flop, the flop that drives its SI through buffers, and
# whether the two share a clock leaf net. Buffers on a hop are the hold buffers of the shift path
# (and any port or repair buffer on it). Reads ODB; prints one line of counts.

proc give_up {reason} {
  puts "FAIL  $reason"
  puts "FAIL  scan hop report not made"
  exit 1
}
if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  give_up "ODB is not set or not readable"
}
read_db $::env(ODB)
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

set counts [dict create same 0 cross 0 same_buffered 0 cross_buffered 0 same_buffers 0 cross_buffers 0 other 0]
set flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr flops
  set net [[$inst findITerm SI] getNet]
  set buffers 0
  set source NULL
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match SDFH* $master]} {
      set source $cell
      break
    }
    if {![regexp {^(BUF|HB)} $master]} break
    incr buffers
    set net [[$cell findITerm A] getNet]
  }
  # hops from a port, a lockup latch or other logic are not flop to flop
  if {$source eq "NULL"} {
    dict incr counts other
    continue
  }
  set kind [expr {[[$inst findITerm CLK] getNet] eq [[$source findITerm CLK] getNet] ? "same" : "cross"}]
  dict incr counts $kind
  if {$buffers} {
    dict incr counts ${kind}_buffered
    dict incr counts ${kind}_buffers $buffers
  }
}
if {!$flops} {
  give_up "no scan flops in $::env(ODB)"
}
set hops [expr {[dict get $counts same] + [dict get $counts cross]}]
puts "scan flops $flops, flop to flop hops $hops, from a port, lockup latch or logic [dict get $counts other]"
puts "same clock leaf net:      [dict get $counts same] hops, [dict get $counts same_buffered] with buffers, [dict get $counts same_buffers] buffers"
puts "different clock leaf net: [dict get $counts cross] hops, [dict get $counts cross_buffered] with buffers, [dict get $counts cross_buffers] buffers"
