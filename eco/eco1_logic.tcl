# ECO 1 logic: the replay_timeout registers get their fan-in cones from the patched netlist.
# Registers keep their names from synthesis to the routed block, gates and nets do not, so each
# cone is traced back to register outputs and ports, found in the database by name, and built anew.
# ECO1_TOUCHED lists the nets whose pins changed, for the route stage, and ECO1_REMOVED the
# released cells removed, for the exceptions of the frozen placement.
foreach name {ECO1_START ECO1_NETLIST ECO1_OUTPUT ECO1_TOUCHED ECO1_REMOVED} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
# ECO1_REGISTERS, a regular expression on the netlist's register names, picks the registers.
set registers [expr {[info exists ::env(ECO1_REGISTERS)] ? $::env(ECO1_REGISTERS) : {^u_link_regs\.replay_timeout\[\d+\]}}]
# ECO1_PLACE 0 leaves placement out, for an unplaced synthesized database; ECO1_VERILOG names a
# netlist to write as well.
set place [expr {![info exists ::env(ECO1_PLACE)] || $::env(ECO1_PLACE)}]

read_db $::env(ECO1_START)
set db [ord::get_db]
set block [ord::get_db_block]

# patched netlist
# Yosys writes one flat module: port declarations, wires and instances with named pins. Escaped
# names lose their backslash and closing space, as the database's names are compared without
# backslashes below.
proc plain {name} {
  string map {\\ ""} [string trim $name]
}
set stream [open $::env(ECO1_NETLIST)]
set text [read $stream]
close $stream
regsub -all {\(\*([^*]|\*[^)])*\*\)} $text {} text
regsub -all {/\*([^*]|\*[^/])*\*/} $text {} text
regsub -all {//[^\n]*} $text {} text
set ports [dict create]
set cells [dict create]
set modules 0
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {$statement eq ""} continue
  if {[regexp {^module\s} $statement]} {
    incr modules
    continue
  }
  if {[regexp {^(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> direction - high low name]} {
    if {$high eq ""} {
      dict set ports $name $direction
    } else {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
    continue
  }
  if {[regexp {^(wire|endmodule|assign)\M} $statement]} {
    if {[string match assign* $statement]} {
      error "the netlist has an assign, which this script does not follow: $statement"
    }
    continue
  }
  if {[regexp {^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$} $statement -> master name body]} {
    set pins [dict create]
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $body] {
      dict set pins $pin [string trim $net]
    }
    dict set cells [plain $name] [list $master $pins]
    continue
  }
  error "unread netlist statement: [string range $statement 0 200]"
}
if {$modules != 1 || ![dict size $cells]} {
  error "$::env(ECO1_NETLIST): $modules modules and [dict size $cells] cells, not one flat module"
}

# drivers in the netlist, by the masters' pin directions
set masters [dict create]
proc master {name} {
  if {![dict exists $::masters $name]} {
    set found [$::db findMaster $name]
    if {$found eq "NULL"} { error "no master $name in the database" }
    dict set ::masters $name $found
  }
  dict get $::masters $name
}
proc output_pin {master pin} {
  set mterm [[master $master] findMTerm $pin]
  if {$mterm eq "NULL"} { error "$master has no pin $pin" }
  expr {[$mterm getIoType] eq "OUTPUT"}
}

# a macro's bus pin takes a concatenation, most significant bit first, or a whole bus
proc bits {master pin connection} {
  set found [master $master]
  if {[$found findMTerm $pin] ne "NULL"} {
    return [list $pin [plain $connection]]
  }
  set width 0
  while {[$found findMTerm "$pin\[$width\]"] ne "NULL"} { incr width }
  if {!$width} { error "$master has no pin $pin" }
  set nets {}
  if {[regexp {^\{(.*)\}$} $connection -> inner]} {
    foreach net [lreverse [split $inner ","]] { lappend nets [plain $net] }
  } else {
    for {set bit 0} {$bit < $width} {incr bit} { lappend nets "[plain $connection]\[$bit\]" }
  }
  if {[llength $nets] != $width} {
    error "$master pin $pin has $width bits and [llength $nets] nets in the netlist"
  }
  set result {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend result "$pin\[$bit\]" [lindex $nets $bit]
  }
  return $result
}
set drivers [dict create]
dict for {name cell} $cells {
  lassign $cell master raw
  set pins [dict create]
  dict for {pin connection} $raw {
    dict for {bit net} [bits $master $pin $connection] {
      dict set pins $bit $net
      if {[output_pin $master $bit]} {
        dict set drivers $net [list $name $bit]
      }
    }
  }
  dict set cells $name [list $master $pins]
}
puts "netlist: [dict size $cells] cells, [dict size $ports] port bits"

# registers and their cones
# A register, a macro or a port ends a cone. Tie cells are part of it.
proc boundary {master} {
  set found [master $master]
  expr {[$found isSequential] || [$found isBlock]}
}
set targets {}
dict for {name cell} $cells {
  if {[regexp $registers $name] && [boundary [lindex $cell 0]]} {
    lappend targets $name
  }
}
if {![llength $targets]} {
  error "no register matches $registers in $::env(ECO1_NETLIST)"
}
set cone [dict create]
set ends [dict create]
proc trace {net} {
  if {[dict exists $::cone $net] || [dict exists $::ends $net]} return
  if {[dict exists $::ports $net]} {
    if {[dict get $::ports $net] ne "input"} { error "cone reaches the output port $net" }
    dict set ::ends $net [list port $net]
    return
  }
  if {![dict exists $::drivers $net]} { error "no driver of $net in the netlist" }
  lassign [dict get $::drivers $net] name pin
  lassign [dict get $::cells $name] master pins
  if {[boundary $master]} {
    dict set ::ends $net [list register $name $pin]
    return
  }
  dict set ::cone $net $name
  dict for {input source} $pins {
    if {![output_pin $master $input]} { trace $source }
  }
}
foreach name $targets {
  set pins [lindex [dict get $cells $name] 1]
  if {![dict exists $pins D]} { error "register $name has no D pin in the netlist" }
  trace [dict get $pins D]
}
puts "cones: [llength $targets] registers, [dict size $cone] gates, [dict size $ends] register outputs and ports read"

# database names without backslashes, and registers also by the name before the Yosys suffix
set instances [dict create]
set bases [dict create]
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  dict set instances $name $inst
  if {[[$inst getMaster] isSequential]} {
    dict lappend bases [lindex [split $name "\$"] 0] $inst
  }
}
proc register {name} {
  if {[dict exists $::instances $name]} {
    return [dict get $::instances $name]
  }
  set base [lindex [split $name "\$"] 0]
  if {[dict exists $::bases $base] && [llength [dict get $::bases $base]] == 1} {
    return [dict get $::bases $base]
  }
  error "register $name of the netlist is not in the database"
}

# snapshot of every signal net's pins
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set pins_before [$net getName] [lsort $pins]
}

# new cells and nets
set serial 0
proc new_net {} {
  while {[$::block findNet eco1_net_$::serial] ne "NULL"} { incr ::serial }
  set net [odb::dbNet_create $::block eco1_net_$::serial]
  incr ::serial
  return $net
}
proc new_cell {master} {
  while {[$::block findInst eco1_cell_$::serial] ne "NULL"} { incr ::serial }
  set inst [odb::dbInst_create $::block [master $master] eco1_cell_$::serial]
  incr ::serial
  return $inst
}
proc opposite {pin} {
  dict get {Q QN QN Q} $pin
}

# nets at the cone ends
# A register output is taken from the same pin where the database's register has it, else through
# a new inverter from the other one. A port is taken behind a buffer that it drives, where it
# drives one, since every input port meets a buffer first (flow/eco.tcl).
set new_cells {}
set end_nets [dict create]
set port_ends {}
dict for {net end} $ends {
  if {[lindex $end 0] eq "port"} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "no port $net in the database" }
    set found [$bterm getNet]
    foreach load [$found getITerms] {
      if {[$load isInputSignal] && [regexp {^BUF} [[[$load getInst] getMaster] getName]]} {
        set found [[[$load getInst] getFirstOutput] getNet]
        break
      }
    }
    lappend port_ends "$net [$found getName]"
    dict set end_nets $net $found
    continue
  }
  lassign $end - name pin
  set inst [register $name]
  set iterm [$inst findITerm $pin]
  set inverted 0
  if {$iterm eq "NULL" && $pin in {Q QN}} {
    set iterm [$inst findITerm [opposite $pin]]
    set inverted 1
  }
  if {$iterm eq "NULL"} { error "register [$inst getName] has neither $pin nor its opposite" }
  set found [$iterm getNet]
  if {$found eq "NULL"} {
    set found [new_net]
    $iterm connect $found
  }
  if {$inverted} {
    set inverter [new_cell INVx1_ASAP7_75t_R]
    lappend new_cells $inverter
    [$inverter findITerm A] connect $found
    set found [new_net]
    [$inverter findITerm Y] connect $found
  }
  dict set end_nets $net $found
}
puts "ports read, with the nets taken: [join $port_ends {, }]"

# gates of the cones
set built [dict create]
dict for {net name} $cone {
  set inst [new_cell [lindex [dict get $cells $name] 0]]
  lappend new_cells $inst
  dict set built $name $inst
  set output [new_net]
  [$inst findITerm [lindex [dict get $drivers $net] 1]] connect $output
  dict set end_nets $net $output
}
dict for {name inst} $built {
  lassign [dict get $cells $name] master pins
  dict for {pin net} $pins {
    if {![output_pin $master $pin]} {
      [$inst findITerm $pin] connect [dict get $end_nets $net]
    }
  }
}

# register inputs
set old_inputs {}
foreach name $targets {
  set inst [register $name]
  set iterm [$inst findITerm D]
  if {$iterm eq "NULL"} { error "register [$inst getName] has no D pin in the database" }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend old_inputs $old
  }
  $iterm connect [dict get $end_nets [dict get [lindex [dict get $cells $name] 1] D]]
}

# dead gates
# A gate whose output no longer reaches any pin or port goes, and so in turn may the gates before it.
# Registers and macros stay.
proc unloaded {net} {
  if {[llength [$net getBTerms]]} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 0 }
  }
  return 1
}
set removed {}
set removed_nets {}
set pending $old_inputs
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[lsearch -exact $removed_nets $net] >= 0 || ![unloaded $net]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    lappend removed_nets $net
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} continue
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![unloaded [$iterm getNet]]} { incr outputs }
  }
  if {$outputs} continue
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal]} { lappend pending $input }
  }
  set dead_nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend dead_nets [$iterm getNet] }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  foreach dead $dead_nets {
    lappend removed_nets $dead
    odb::dbNet_destroy $dead
  }
}
puts "dead gates removed: [llength $removed]"

# placement of the new cells
# Each new cell starts at the mean place of the released cells that drive its inputs or take its
# output, or of the registers where it has none; the loads of a net that it only reads would draw
# it towards a wide fanout. Legalization moves the new cells alone: every other placed cell is
# locked for it and placed again after.
if {$place} {
  set target_points {}
  foreach name $targets {
    lappend target_points [[register $name] getLocation]
  }
  proc mean {points} {
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
  }
  set new_names [dict create]
  foreach inst $new_cells {
    dict set new_names [$inst getName] 1
  }
  foreach inst $new_cells {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        if {$other eq $iterm || [$iterm isInputSignal] != [$other isOutputSignal]} continue
        set neighbour [$other getInst]
        if {![dict exists $new_names [$neighbour getName]] && [$neighbour isPlaced]} {
          lappend points [$neighbour getLocation]
        }
      }
    }
    if {![llength $points]} { set points $target_points }
    lassign [mean $points] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  global_connect

  remove_fillers
  # A new cell close beside a released one gets pin access points whose M2 landings meet its
  # neighbour's. With no padding the first route round left 8 violations, most of them M2 shorts
  # in the densest group of new cells (run eco1-dev-5a); with three sites on each side it left 4,
  # and the second round ended clean (run eco1-dev-5). See the ECO's record in runs.
  set padding [expr {[info exists ::env(ECO1_PADDING)] ? $::env(ECO1_PADDING) : 3}]
  if {$padding} {
    set_placement_padding -instances [get_cells [lmap inst $new_cells {$inst getName}]] \
      -left $padding -right $padding
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# nets whose pins changed lose their wires
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [lsort $pins]} {
    lappend touched $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "cells added [llength $new_cells], removed [llength $removed], nets touched [llength $touched], nets removed [llength $removed_nets]"

set out [open $::env(ECO1_TOUCHED) w]
puts $out [join [lsort $touched] \n]
close $out
set out [open $::env(ECO1_REMOVED) w]
puts $out [join [lsort $removed] \n]
close $out
write_db $::env(ECO1_OUTPUT)
if {[info exists ::env(ECO1_VERILOG)] && $::env(ECO1_VERILOG) ne ""} {
  write_verilog $::env(ECO1_VERILOG)
}
