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
