read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

# Each chain is walked backwards from its scan_out port to the scan_in port it reaches.
# Every SDFH flop inverts, because it only has QN.
set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_out\[*\]}]]
set report [open $::env(SCAN_CHAIN_REPORT) w]
set errors 0

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops 0
  set lockups 0
  set inverters 0
  set buffers 0
  set problem ""
  set reached ""
  set order {}

  set pin "scan_out\[$chain\]"
  set net [[$block findBTerm $pin] getNet]
  while {$problem eq ""} {
    if {$net eq "NULL"} {
      set problem "$pin is unconnected"
      break
    }
    set port [input_port $net]
    if {$port ne "NULL"} {
      set reached [$port getName]
      break
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      set problem "net [$net getName] has no driver"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -regexp -- $master {
      {^SDFH} {
        incr flops
        lappend order [$inst getName]
        set pin "[$inst getName]/SI"
        set net [[$inst findITerm SI] getNet]
      }
      {^DLL} {
        incr lockups
        set pin "[$inst getName]/D"
        set net [[$inst findITerm D] getNet]
      }
      {^INV} {
        incr inverters
        set pin "[$inst getName]/A"
        set net [[$inst findITerm A] getNet]
      }
      {^(BUF|HB)} {
        incr buffers
        set pin "[$inst getName]/A"
        set net [[$inst findITerm A] getNet]
      }
      default {
        set problem "driven by [$inst getName] ($master)"
      }
    }
    if {$flops + $lockups + $inverters + $buffers > 100000} {
      set problem "no scan_in port after 100000 cells"
    }
  }

  if {$problem eq "" && $reached ne "scan_in\[$chain\]"} {
    set problem "reaches $reached"
  }
  set parity [expr {($flops + $inverters) % 2}]
  if {$problem eq ""} {
    puts "chain $chain: $flops flops, $lockups lockup latches, $inverters inverters, $buffers buffers, parity $parity"
    puts $report "chain $chain length $flops lockups $lockups inverters $inverters buffers $buffers parity $parity"
    set chain_flops($chain) [lreverse $order]
  } else {
    puts "chain $chain: broken, $problem"
    puts $report "chain $chain broken $problem"
    incr errors
  }
}
close $report
puts "traced $chain_count chains, $errors broken"

# bad input: two flops a third and two thirds down one chain swap their SI nets, which
# shortens the chain and closes the flops between them into a loop
if {[info exists ::env(SCAN_BREAK_CHAIN)] && $::env(SCAN_BREAK_CHAIN) ne ""} {
  set members $chain_flops($::env(SCAN_BREAK_CHAIN))
  set first [$block findInst [lindex $members [expr {[llength $members] / 3}]]]
  set second [$block findInst [lindex $members [expr {2 * [llength $members] / 3}]]]
  set first_si [$first findITerm SI]
  set second_si [$second findITerm SI]
  set first_net [$first_si getNet]
  set second_net [$second_si getNet]
  $first_si disconnect
  $second_si disconnect
  $first_si connect $second_net
  $second_si connect $first_net
  puts "swapped the SI nets of [$first getName] and [$second getName] in chain $::env(SCAN_BREAK_CHAIN)"
}

# disturbed endpoints
# The three lists take the patterns of the shift mode false paths to the D pins, the reset
# synchronizers and the memories (constraints/courser_spa_shift.sdc). The testbench forces a
# fresh random value into each listed signal in every shift cycle.
proc verilog_path {inst signal} {
  return "dut.\\[string map {\\ {}} [$inst getName]] .$signal"
}

set d_pins {}
set synchronizer_pins {}
set memory_ports {}
set memory_bits 0
set memory_width 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[string match SDFH* $master_name]} {
    # delayed_D is the cell model's copy of D, so the net's other loads keep their value
    if {[$inst findITerm D] eq "NULL"} {
      puts "disturbance list: $name ($master_name) has no D pin"
      exit 1
    }
    lappend d_pins [verilog_path $inst delayed_D]
  } elseif {[string match fake* $master_name]} {
    set widths [dict create]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "OUTPUT"} {
        continue
      }
      if {![regexp {^(\w+)\[(\d+)\]$} [string map {\\ {}} [$mterm getName]] -> bus bit]} {
        puts "disturbance list: cannot read the output pin [$mterm getName] of $master_name"
        exit 1
      }
      if {![dict exists $widths $bus] || [dict get $widths $bus] <= $bit} {
        dict set widths $bus [expr {$bit + 1}]
      }
    }
    if {[dict size $widths] == 0} {
      puts "disturbance list: $name ($master_name) has no output pins"
      exit 1
    }
    dict for {bus width} $widths {
      lappend memory_ports [list [verilog_path $inst $bus] $width]
      incr memory_bits $width
      set memory_width [expr {max($memory_width, $width)}]
    }
  } elseif {([string match {u_*_rst.stage*} $name] || [string match {g_lane*.u_rx_rst.stage*} $name])
            && [$inst findITerm CLK] ne "NULL"} {
    set outputs 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend synchronizer_pins [verilog_path $inst [[$iterm getMTerm] getName]]
        incr outputs
      }
    }
    if {$outputs == 0} {
      puts "disturbance list: synchronizer flop $name ($master_name) has no output pin"
      exit 1
    }
  }
}
puts "listed [llength $d_pins] scan flop D pins, [llength $synchronizer_pins] synchronizer flop outputs,\
  [llength $memory_ports] memory read ports ($memory_bits bits)"
if {[llength $d_pins] == 0 || [llength $synchronizer_pins] == 0 || [llength $memory_ports] == 0} {
  puts "disturbance list: a list is empty"
  exit 1
}

set counts [open $::env(SCAN_DISTURBANCE_DIR)/disturbance_counts.svh w]
puts $counts "localparam int D_PINS = [llength $d_pins];"
puts $counts "localparam int SYNCHRONIZER_PINS = [llength $synchronizer_pins];"
puts $counts "localparam int MEMORY_PORTS = [llength $memory_ports];"
puts $counts "localparam int MEMORY_BITS = $memory_bits;"
puts $counts "localparam int MEMORY_WIDTH = $memory_width;"
close $counts

set tasks [open $::env(SCAN_DISTURBANCE_DIR)/disturbance.svh w]
puts $tasks "task automatic force_disturbance;"
set index 0
foreach path $d_pins {
  puts $tasks "  force $path = d_noise\[$index\];"
  incr index
}
set index 0
foreach path $synchronizer_pins {
  puts $tasks "  force $path = synchronizer_noise\[$index\];"
  incr index
}
set index 0
foreach port $memory_ports {
  lassign $port path width
  puts $tasks "  force $path = memory_noise\[$index\]\[[expr {$width - 1}]:0\];"
  incr index
}
puts $tasks "endtask"
puts $tasks ""
puts $tasks "function automatic int disturbance_misses;"
puts $tasks "  int misses = 0;"
set index 0
foreach path $d_pins {
  puts $tasks "  if ($path !== d_noise\[$index\]) misses++;"
  incr index
}
set index 0
foreach path $synchronizer_pins {
  puts $tasks "  if ($path !== synchronizer_noise\[$index\]) misses++;"
  incr index
}
set index 0
foreach port $memory_ports {
  lassign $port path width
  puts $tasks "  if ($path !== memory_noise\[$index\]\[[expr {$width - 1}]:0\]) misses++;"
  incr index
}
puts $tasks "  return misses;"
puts $tasks "endfunction"
close $tasks

write_verilog $::env(SCAN_NETLIST)
