# figures of the macro, port, scan and power tables in Courser-SPA integration
# usage: ODB=.../6_final.odb openroad -exit -no_init scripts/integration_tables.tcl

if {![info exists ::env(ODB)] || $::env(ODB) eq ""} {
  error "ODB is not set"
}
if {![file readable $::env(ODB)]} {
  error "cannot read $::env(ODB)"
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

proc um {value} {
  return [format %.3f [expr {$value / $::dbu}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# macros
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict lappend masters [$master getName] [$inst getName]
  }
}
if {[dict size $masters] == 0} {
  error "no macros in $::env(ODB)"
}
puts "macros"
foreach name [lsort [dict keys $masters]] {
  set master [[ord::get_db] findMaster $name]
  set instances [lsort [dict get $masters $name]]
  puts "  $name  [llength $instances]  [um [$master getWidth]] x [um [$master getHeight]] um"
  foreach inst_name $instances {
    puts "    $inst_name"
  }
}

# signal ports by edge
# positions are pin centres along the edge, from the south end of the west and east edges and
# from the west end of the north and south edges
foreach edge {west east north south} {
  set ports($edge) {}
}
set centre_x [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    error "[$bterm getName] has [llength $boxes] pin shapes, 1 expected"
  }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } else {
    error "[$bterm getName] is not on the die edge"
  }

  # size along the edge first
  if {$edge in {west east}} {
    set position $y
    set size "[um [$box getDY]] x [um [$box getDX]]"
  } else {
    set position $x
    set size "[um [$box getDX]] x [um [$box getDY]]"
  }
  lappend ports($edge) [list $position [$bterm getName] [[$box getTechLayer] getName] $size]
  dict set centre_x [$bterm getName] $x
}

foreach edge {west east north south} {
  if {[llength $ports($edge)] == 0} {
    error "no signal ports on the $edge edge"
  }
  set sorted [lsort -real -index 0 $ports($edge)]

  # runs of bus bits
  set runs {}
  foreach port $sorted {
    lassign $port position name layer
    if {![regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      set base $name
      set bit ""
    }
    lassign [lindex $runs end] run_base run_first run_last run_layer run_from
    if {$bit ne "" && $run_last ne "" && $base eq $run_base && $layer eq $run_layer
        && $bit == $run_last + 1} {
      set runs [lreplace $runs end end [list $base $run_first $bit $layer $run_from $position]]
    } else {
      lappend runs [list $base $bit $bit $layer $position $position]
    }
  }

  set pitches {}
  foreach previous [lrange $sorted 0 end-1] next [lrange $sorted 1 end] {
    lappend pitches [expr {[lindex $next 0] - [lindex $previous 0]}]
  }
  set sizes [lsort -unique [lmap port $sorted {lindex $port 3}]]
  puts "$edge edge  [llength $sorted] ports  pin [join $sizes {, }] um"
  if {[llength $pitches]} {
    puts "  pitch [um [tcl::mathfunc::min {*}$pitches]] to [um [tcl::mathfunc::max {*}$pitches]] um"
  }
  foreach run $runs {
    lassign $run base first last layer from to
    if {$first eq ""} {
      puts "  $layer  $base  [um $from]"
    } elseif {$first == $last} {
      puts "  $layer  $base\[$first\]  [um $from]"
    } else {
      puts "  $layer  $base\[$first\] to $base\[$last\]  [um $from]  [um $to]"
    }
  }
}

# west edge lanes
set lanes [dict create]
foreach port $ports(west) {
  lassign $port position name
  if {[regexp {^(rx|tx)_data\[(\d+)\]$} $name -> side bit]} {
    set lane [expr {$bit / 32}]
  } elseif {![regexp {\[(\d+)\]$} $name -> lane]} {
    continue
  }
  dict lappend lanes $lane $position
}
foreach lane [lsort -integer [dict keys $lanes]] {
  set positions [lsort -real [dict get $lanes $lane]]
  puts "lane $lane  [llength $positions] ports  [um [lindex $positions 0]]  [um [lindex $positions end]]"
}

# trace_out against trace_in, in x
set worst -1
set pairs 0
dict for {name x} $centre_x {
  if {![regexp {^trace_out\[(\d+)\]$} $name -> bit]} continue
  if {![dict exists $centre_x "trace_in\[$bit\]"]} {
    error "$name has no trace_in\[$bit\]"
  }
  set dx [expr {abs($x - [dict get $centre_x "trace_in\[$bit\]"])}]
  if {$dx > $worst} {
    set worst $dx
    set worst_bit $bit
  }
  incr pairs
}
if {$pairs == 0} {
  error "no trace_out ports"
}
puts "trace  $pairs pairs  max |dx| [um $worst] um at bit $worst_bit"

# first clock of each chain
# the chain is followed from scan_in through buffers to its first flop, and that flop's clock
# back through buffers, inverters and clock gates to a port
set chains 0
while {[set port [$block findBTerm "scan_in\[$chains\]"]] ne "NULL"} {
  set net [$port getNet]
  set flop NULL
  for {set step 0} {$step < 100 && $flop eq "NULL"} {incr step} {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] != 1} {
      error "scan_in\[$chains\] reaches [llength $sinks] pins on net [$net getName]"
    }
    set inst [[lindex $sinks 0] getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set flop $inst
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm Y] getNet]
    } else {
      error "scan_in\[$chains\] reaches [$inst getName] ($master)"
    }
  }
  if {$flop eq "NULL"} {
    error "scan_in\[$chains\] reaches no flop"
  }

  set net [[$flop findITerm CLK] getNet]
  set clock ""
  for {set step 0} {$step < 100 && $clock eq ""} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set clock [$bterm getName]
      }
    }
    if {$clock ne ""} break
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] of [$flop getName] has no driver"
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      error "cannot follow the clock through [$inst getName]"
    }
    set net [$input getNet]
  }
  if {$clock eq ""} {
    error "the clock of [$flop getName] reaches no port"
  }
  puts "chain $chains  first flop [$flop getName]  clock $clock"
  incr chains
}
if {$chains == 0} {
  error "no scan_in ports"
}

# supply straps and pins
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name"
  }
  foreach layer {M8 M9} {
    set centres {}
    set widths {}
    set lengths {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
        if {$layer eq "M9"} {
          lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0}]
          lappend widths [um [$box getDX]]
          lappend lengths [um [$box getDY]]
        } else {
          lappend centres [expr {([$box yMin] + [$box yMax]) / 2.0}]
          lappend widths [um [$box getDY]]
          lappend lengths [um [$box getDX]]
        }
      }
    }
    if {[llength $centres] < 2} {
      error "[llength $centres] $layer straps on $net_name"
    }
    set centres [lsort -real $centres]
    set pitches {}
    foreach previous [lrange $centres 0 end-1] next [lrange $centres 1 end] {
      lappend pitches [um [expr {$next - $previous}]]
    }
    puts "$net_name $layer  [llength $centres] straps  first at [um [lindex $centres 0]] \
      pitch [join [lsort -unique $pitches] {, }]  width [join [lsort -unique $widths] {, }] \
      length [join [lsort -unique $lengths] {, }] um"
  }

  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    error "no $net_name port"
  }
  set pins {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pins "[[$box getTechLayer] getName] [um [$box getDX]] x [um [$box getDY]]"
    }
  }
  if {[llength $pins] == 0} {
    error "no $net_name pins"
  }
  foreach shape [lsort -unique $pins] {
    puts "$net_name pins  [llength [lsearch -all -exact $pins $shape]] on $shape um"
  }
}
