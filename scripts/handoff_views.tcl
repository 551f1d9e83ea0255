source [file join [file dirname [file normalize [info script]]] handoff_corner.tcl]

require_env {ODB OUT}
require_files [list $::env(ODB)]
set out $::env(OUT)
set design courser_spa

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# netlists
# The logical netlist leaves out the cells without signal pins (fillers, taps and decaps), as the
# flow's own does. The netlist with supplies keeps every cell, for layout versus schematic.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : 1}}]
    if {![llength $signals]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/$design.v
write_verilog -include_pwr_gnd $out/${design}_pg.v
puts "netlists $design.v without [llength $physical] physical-only masters, ${design}_pg.v with every cell"

# abstract
# write_abstract_lef puts the supply pins on M9 only, where the grid was given its pins, and
# bloats every occupied layer including M8, M9 and the threshold implants. The power pins are
# written again from the M8 and M9 straps, and the obstruction is kept to M1 to M7.
write_abstract_lef -bloat_occupied_layers $out/$design.abstract.lef
set die [$block getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]

set strap_layers {M8 M9}
set supply_pins {}
set abstract_rects 0
foreach net [$block getNets] {
  set use [$net getSigType]
  if {$use ni {POWER GROUND}} continue
  set rects {}
  foreach layer $strap_layers {
    set found 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
        lappend rects $layer [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        incr found
      }
    }
    if {!$found} {
      give_up "[$net getName] has no strap on $layer"
    }
    puts "supply pin [$net getName]  $found straps on $layer"
  }
  lappend supply_pins [$net getName] $use $rects
}
if {[llength $supply_pins] != 6} {
  give_up "expected one power and one ground net, found [dict keys $supply_pins]"
}

set source [open $out/$design.abstract.lef]
set lines [split [read $source] \n]
close $source
set lef [open $out/$design.lef w]
set section {}
set dropped {}
set skip 0
foreach line $lines {
  if {$skip} {
    if {[string trim $line] eq "END"} {
      set skip 0
    }
    continue
  }
  if {[regexp {^  PIN (\S+)} $line -> pin]} {
    set section [list $line]
    continue
  }
  if {[llength $section]} {
    lappend section $line
    if {[regexp "^  END [regsub -all {\W} $pin {\\&}]\$" $line]} {
      if {[regexp {USE (POWER|GROUND)} [join $section \n]]} {
        lappend dropped $pin
        incr abstract_rects [llength [lsearch -all -regexp $section {^\s+RECT}]]
      } else {
        puts $lef [join $section \n]
      }
      set section {}
    }
    continue
  }
  if {$line eq "  OBS"} {
    set skip 1
    continue
  }
  if {$line eq "END $design"} {
    foreach {name use rects} $supply_pins {
      puts $lef "  PIN $name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT"
      set current {}
      foreach {layer rect} $rects {
        if {$layer ne $current} {
          puts $lef "      LAYER $layer ;"
          set current $layer
        }
        puts $lef "        RECT  $rect ;"
      }
      puts $lef "    END\n  END $name"
    }
    puts $lef "  OBS"
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      puts $lef "    LAYER $layer ;\n      RECT  0 0 $width $height ;"
    }
    puts $lef "  END"
  }
  puts $lef $line
}
close $lef
file delete $out/$design.abstract.lef
if {[lsort $dropped] ne {VDD VSS}} {
  give_up "write_abstract_lef gave supply pins {$dropped}, not VDD and VSS"
}
puts "abstract $design.lef  $width x $height um, write_abstract_lef's supply pins had $abstract_rects M9 shapes, rewritten with M8 and M9 straps"

# pin order
# Ports go from the south end of the west and east edges and from the west end of the north and south edges.
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    give_up "[$bterm getName] has [llength $bpins] pins"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == [$die xMin]} {
    set edge west
    set position $y
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set position $y
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set position $x
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
    set position $x
  } else {
    give_up "[$bterm getName] is not on an edge of the die"
  }
  lappend ports [list $edge $position [$bterm getName] [[$box getTechLayer] getName] [microns $x] [microns $y]]
}
set order [open $out/$design.pin_order w]
puts $order "# edge  index  port  layer  x (um)  y (um), pin centers"
foreach edge {west north east south} {
  set index 0
  foreach port [lsort -integer -index 1 [lsearch -all -inline -index 0 $ports $edge]] {
    lassign $port edge position name layer x y
    puts $order "$edge $index $name $layer $x $y"
    incr index
  }
  puts "pin order  $edge  $index ports"
}
close $order

# clock tree structure
# Levels count the buffers and inverters from the port to each sink, clock gates apart. The tree
# builder's dummy loads are inverters with a floating output and count apart too.
set clock_ports {core_clk rx_clk[0] rx_clk[1] rx_clk[2] rx_clk[3] rx_clk[4] rx_clk[5] rx_clk[6] rx_clk[7] tx_clk model_clk ring_clk}
set tree [open $out/clock_tree.rpt w]
set heading [format "%-10s %6s %6s %6s %8s %6s %6s %6s" port sinks "levels" "" buffers gates loads other]
puts $tree $heading
puts $tree [format "%-10s %6s %6s %6s" "" "" min max]
puts "clock tree $heading"
foreach name $clock_ports {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    give_up "no clock port $name"
  }
  set front [list [list [$bterm getNet] 0]]
  set seen [dict create]
  set counts [dict create buffers 0 gates 0 loads 0 other 0]
  set depths {}
  while {[llength $front]} {
    set next {}
    foreach item $front {
      lassign $item net depth
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        set master [$inst getMaster]
        set cell [$master getName]
        if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} $cell]} {
          lappend depths $depth
          continue
        }
        set outputs {}
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend outputs [$output getNet]
          }
        }
        if {[regexp {^(BUF|INV|HB|CKINV)} $cell]} {
          set kind [expr {[llength $outputs] ? "buffers" : "loads"}]
        } elseif {[regexp {^ICG} $cell]} {
          set kind gates
        } else {
          set kind other
        }
        dict incr counts $kind
        foreach output $outputs {
          lappend next [list $output [expr {$kind eq "buffers" ? $depth + 1 : $depth}]]
        }
      }
    }
    set front $next
  }
  if {![llength $depths]} {
    give_up "$name reaches no register or macro"
  }
  set line [format "%-10s %6d %6d %6d %8d %6d %6d %6d" $name [llength $depths] \
    [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] {*}[dict values $counts]]
  puts $tree $line
  puts "clock tree $line"
}
close $tree
puts "PASS  views from $::env(ODB)"
