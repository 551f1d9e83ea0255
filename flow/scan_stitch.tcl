source flow/clocks.tcl

# scan chains, stitched by location after global placement
set block [ord::get_db_block]
set db [ord::get_db]

proc clock_domain {net} {
  return [lindex [clock_source $net] 0]
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[[$iterm getMTerm] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# A first synchronizer stage takes its data straight from a flop of another domain.
proc is_first_stage {flop} {
  set source [register_behind [[$flop findITerm D] getNet]]
  if {$source eq "NULL"} {
    return 0
  }
  return [expr {[clock_domain [[$source findITerm CLK] getNet]] ne [clock_domain [[$flop findITerm CLK] getNet]]}]
}

# A chain part that ends on a first synchronizer stage ends on its last other flop instead.
# The stage would otherwise feed a lockup latch or a port besides its second stage.
proc end_off_first_stage {flops name} {
  set last [expr {[llength $flops] - 1}]
  while {$last >= 0 && [is_first_stage [lindex $flops $last]]} {
    incr last -1
  }
  if {$last < 0} {
    error "$name has no flop to end on"
  }
  set end_flop [lindex $flops $last]
  return [concat [lreplace $flops $last $last] [list $end_flop]]
}

# serpentine order over 10 um strips
proc by_location {a b} {
  lassign $a ax ay
  lassign $b bx by
  set strip_a [expr {$ay / 10000}]
  set strip_b [expr {$by / 10000}]
  if {$strip_a != $strip_b} {
    return [expr {$strip_a - $strip_b}]
  }
  set order [expr {$ax < $bx ? -1 : ($ax > $bx ? 1 : 0)}]
  return [expr {$strip_a % 2 ? -$order : $order}]
}

proc sorted_by_location {flops} {
  set keyed {}
  foreach flop $flops {
    lappend keyed [list {*}[$flop getLocation] $flop]
  }
  return [lmap item [lsort -command by_location $keyed] {lindex $item 2}]
}

# Flops behind one clock gate stay together, so that few chain hops cross from one gated
# branch of the tree to another, where skew would cost hold buffers.
proc chain_order {flops} {
  set gated [dict create]
  foreach flop $flops {
    dict lappend gated [clock_source [[$flop findITerm CLK] getNet]] $flop
  }
  set groups {}
  dict for {source members} $gated {
    set members [sorted_by_location $members]
    lappend groups [list {*}[[lindex $members 0] getLocation] $members]
  }
  return [concat {*}[lmap group [lsort -command by_location $groups] {lindex $group 2}]]
}

# flops by domain
set domains [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict lappend domains [clock_domain [[$inst findITerm CLK] getNet]] $inst
  incr total
}
if {[dict exists $domains unknown]} {
  error "[llength [dict get $domains unknown]] scan flops have no clock port behind them"
}
set chain_count $::env(SCAN_CHAINS)
set chain_length [expr {($total + $chain_count - 1) / $chain_count}]

# Each chain starts with at most one segment of a side domain and ends in core_clk flops, so a
# chain crosses clock trees once, through a lockup latch, and only from a domain that already
# has a bounded crossing into core_clk.
set segments {}
dict for {domain flops} $domains {
  if {$domain eq "core_clk"} continue
  set flops [chain_order $flops]
  for {set first 0} {$first < [llength $flops]} {incr first $chain_length} {
    set segment [lrange $flops $first [expr {$first + $chain_length - 1}]]
    lappend segments [end_off_first_stage $segment "a $domain segment"]
  }
}
if {[llength $segments] > $chain_count} {
  error "[llength $segments] side-domain segments for $chain_count chains"
}

set core_flops [chain_order [dict get $domains core_clk]]
set chains {}
set next 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set segment [lindex $segments $chain]
  set share [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  set core_part [lrange $core_flops $next [expr {$next + $share - [llength $segment] - 1}]]
  incr next [llength $core_part]

  set core_part [end_off_first_stage $core_part "chain $chain"]
  lappend chains [concat $segment $core_part]
}

# stitch
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set previous ""
  foreach flop [lindex $chains $chain] {
    set clock [[$flop findITerm CLK] getNet]
    if {$previous ne "" && [clock_domain $clock] ne [clock_domain [[$previous findITerm CLK] getNet]]} {
      regexp {_([A-Z]+)$} [[$previous getMaster] getName] -> suffix
      set lockup [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_$suffix] "[$previous getName]_lockup"]
      [$lockup findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$lockup findITerm D] connect $net
      set net [odb::dbNet_create $block "[$previous getName]_lockup_q"]
      [$lockup findITerm Q] connect $net
      $lockup setLocation {*}[$previous getLocation]
      $lockup setPlacementStatus PLACED
    }
    [$flop findITerm SI] connect $net
    set net [output_net [$flop findITerm QN]]
    set previous $flop
  }

  # The port is tied low in the RTL, maybe behind a port buffer: hand its driver the chain.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set driver [net_driver [$scan_out getNet]]
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    [[$driver getInst] findITerm A] connect $net
  } else {
    $scan_out connect $net
  }
}

# tie cells left without loads
foreach inst [$block getInsts] {
  if {![regexp {^TIE(HI|LO)} [[$inst getMaster] getName] -> level]} continue
  set net [[$inst findITerm [string index $level 0]] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}
puts "Stitched $total scan flops into $chain_count chains of up to $chain_length."

# scan_in port buffers
# buffer_ports ran before the stitch, when the scan_in ports had no load, so each gets its buffer
# here, at the port inside the core. Without it 8 scan_in ports of run full-1 met their first scan
# flop directly. The parasitics of this stage are stale after the stitch, so the buffers are made
# in the database rather than by insert_buffer.
set core [$block getCoreArea]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$port getNet]
  set buffered [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_${chain}_buffer"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $buffered
  set box [$port getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# port buffers, placement repairs and lockups join the supplies
global_connect
