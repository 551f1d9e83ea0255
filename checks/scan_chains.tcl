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

write_verilog $::env(SCAN_NETLIST)
