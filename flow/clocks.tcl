proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock port behind a net, then the clock gates and inverters between them, as a list.
proc clock_source {net} {
  global clock_sources
  if {[info exists clock_sources($net)]} {
    return $clock_sources($net)
  }
  set source unknown
  set driver [net_driver $net]
  if {[input_port $net] ne "NULL"} {
    set source [list [[input_port $net] getName]]
  } elseif {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set source [concat [clock_source [[$inst findITerm CLK] getNet]] [list [$inst getName]]]
    } elseif {[string match INV* $master]} {
      set source [concat [clock_source [[$inst findITerm A] getNet]] [list !]]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set source [clock_source [[$inst findITerm A] getNet]]
    }
  }
  set clock_sources($net) $source
  return $source
}

# The register that drives a net, through buffers and inverters, or NULL.
proc register_behind {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 4} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}
