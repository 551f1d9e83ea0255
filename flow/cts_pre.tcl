source flow/clocks.tcl

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the flops
# around them. Their clock pins come off the nets here and go onto the register tree after it.
# Pins behind a clock gate of their own stay, so that the tree builder drives the gate's net.
array unset ::clock_sources
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {clk$} [[$iterm getMTerm] getName]] || [llength [clock_source $net]] > 1} continue
    lappend ::sram_clock_pins [list $iterm [$net getName] [clock_source $net]]
    $iterm disconnect
  }
}
puts "Took [llength $::sram_clock_pins] SRAM clock pins off their clock nets."

# clock gates at five times the drive, in SLVT
# The RTL's gates are ICGx1, which took 46 ps at SS to drive the first buffer of a transmit FIFO
# entry's tree. With ICGx5 in SLVT the latest entry registers came 16 ps earlier.
set stronger [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $stronger
    incr swapped
  }
}
puts "$swapped clock gates to ICGx5_ASAP7_75t_SL"

# core_clk trunk
# The tree builder roots core_clk in the middle of the block. The port's driving cell then drives
# 130 um of wire, and the lane and link bands and the transmit FIFO clock gates are reached through
# the middle and back (368 ps at SS). A buffer at the port drives the tree, and a second one starts
# a trunk along the link band to the gates and to the registers west of the macros.
proc clock_buffer {name x y input} {
  set block [ord::get_db_block]
  set row [lindex [$block getRows] 0]
  lassign [$row getOrigin] row_x row_y
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {$x - ($x - $row_x) % $site_width}] [expr {$y - ($y - $row_y) % $row_height}]
  $inst setPlacementStatus PLACED
  return $net
}

proc middle {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port [$block findBTerm core_clk]
set port_net [$port getNet]
set port_x [expr {([[$port getBBox] xMin] + [[$port getBBox] xMax]) / 2}]
set port_y [[$block getCoreArea] yMin]
set macro_x [[$block getCoreArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_x [expr {min($macro_x, [[$inst getBBox] xMin])}]
  }
}

# root buffer and trunk start at the port
# Both are FIRM, because the tree builder otherwise moves a root driver to the middle of its tree.
set loads [$port_net getITerms]
set root_net [clock_buffer core_clk_root $port_x $port_y $port_net]
move_loads $loads $root_net
set trunk_start [clock_buffer core_clk_trunk_0 [expr {$port_x + 2 * $dbu}] $port_y $port_net]
foreach name {core_clk_root core_clk_trunk_0} {
  [$block findInst $name] setPlacementStatus FIRM
}
# The trunk's two long nets on M6 and M7, where the clock layer range puts them: three times the
# 0.032 um minimum width and twice the spacing. The deck's M6.W.3 and M7.W.3 forbid an even
# multiple of the minimum width; at 0.064 um, run r4f's sign-off drc found two markers on a short
# M6 piece of the trunk. Default widths below M6: wider on M4 and M5, run r3's detailed route
# was left with 15 rect-only violations on M5 at the trunk's via stacks.
create_ndr -name core_clk_trunk -width {M1:M3 0.018 M4:M5 0.024 M6:M7 0.096 M8:M9 0.04} \
  -spacing {M1:M3 0.018 M4:M5 0.024 M6:M7 0.064 M8:M9 0.04}

# transmit FIFO clock gates, each in the middle of its registers, fed by the trunk
set gates {}
foreach iterm [$root_net getITerms] {
  set gate [$iterm getInst]
  if {![string match u_tx_fifo.* [$gate getName]] || ![string match ICG* [[$gate getMaster] getName]]} continue
  set registers [lmap load [[[$gate findITerm GCLK] getNet] getITerms] {expr {[$load isOutputSignal] ? [continue] : $load}}]
  $gate setLocation {*}[middle $registers]
  lappend gates $iterm
}
lassign [middle $gates] gate_x gate_y
set trunk_middle [clock_buffer core_clk_trunk_1 [expr {$macro_x - 6 * $dbu}] [expr {($port_y + $gate_y) / 2}] $trunk_start]
move_loads $gates [clock_buffer core_clk_trunk_gates [expr {$gate_x + 3 * $dbu}] $gate_y $trunk_middle]
foreach net [list $trunk_start $trunk_middle] {
  assign_ndr -ndr core_clk_trunk -net [$net getName]
}

# lane and link band registers on a tree of their own, fed by the trunk
set west {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && [lindex [$inst getLocation] 0] < $macro_x} {
    lappend west $iterm
  }
}
set west_net [clock_buffer core_clk_trunk_west {*}[middle $west] $trunk_middle]
move_loads $west $west_net

# register file clock gates off the root net
# The tree builder took the two gates of the model bridge register files for macros and split the
# root net into a macro tree and a register tree, which cost every register on it one buffer
# level, 33 ps at SS. The gates come back onto the tree after it, each gated net with a tree of
# its own.
set ::detached_gates {}
foreach iterm [$root_net getITerms] {
  set gate [$iterm getInst]
  if {[$iterm isOutputSignal] || ![string match ICG* [[$gate getMaster] getName]]} continue
  set macro_only 1
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$load isOutputSignal] && ![[[$load getInst] getMaster] isBlock]} { set macro_only 0 }
  }
  if {$macro_only} {
    lappend ::detached_gates $iterm
    $iterm disconnect
  }
}
puts "Took [llength $::detached_gates] register file clock gates off the root net."

# tree nets: the root, the west band, and every net behind a clock gate, of every clock
# Without the list, the tree builder buffers the trunk again.
set nets [list $root_net $west_net]
foreach iterm $::detached_gates {
  lappend nets [[[$iterm getInst] findITerm GCLK] getNet]
}
foreach name {tx_clk model_clk ring_clk} {
  lappend nets [[$block findBTerm $name] getNet]
}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend nets [[$block findBTerm "rx_clk\[$lane\]"] getNet]
}
lappend nets [$block findNet core_clk_trunk_gates_out]
set tree_nets {}
while {[llength $nets]} {
  set nets [lassign $nets net]
  if {[$net getName] ne "core_clk_trunk_gates_out"} {
    lappend tree_nets [$net getName]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm GCLK] getNet]
    }
  }
}
set ::env(CTS_ARGS) [list {*}$::env(CTS_ARGS) -clk_nets [join $tree_nets]]

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
