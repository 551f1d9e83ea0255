set share_limit 28.0

proc give_up {reason} {
  puts "FAIL  $reason"
  puts "FAIL  SLVT share not measured"
  exit 1
}

if {![info exists ::env(ODB)]} {
  give_up "ODB is not set"
}
if {![file readable $::env(ODB)]} {
  give_up "cannot read $::env(ODB)"
}
read_db $::env(ODB)

# standard cells by threshold flavour, from the library suffix
# Taps, fillers, decaps and macros carry no logic and are left out. Tie cells, buffers, clock
# tree cells and clock gates count.
set counts [dict create LVT 0 RVT 0 SLVT 0]
set areas [dict create LVT 0.0 RVT 0.0 SLVT 0.0]
set left_out [dict create macros 0 others 0]
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr left_out macros
    continue
  }
  if {[$master isFiller] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    dict incr left_out others
    continue
  }
  switch -regexp -- $name {
    {_ASAP7_75t_L$} { set flavour LVT }
    {_ASAP7_75t_R$} { set flavour RVT }
    {_ASAP7_75t_SL$} { set flavour SLVT }
    default {
      lappend unknown $name
      continue
    }
  }
  dict incr counts $flavour
  dict set areas $flavour [expr {[dict get $areas $flavour] + [$master getWidth] * [$master getHeight] / 1e6}]
}
if {[llength $unknown]} {
  give_up "[llength $unknown] cells of no known flavour, such as [lrange [lsort -unique $unknown] 0 4]"
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {!$cells} {
  give_up "no standard cells in $::env(ODB)"
}
set area [tcl::mathop::+ {*}[dict values $areas]]

puts "SLVT share  $::env(ODB)"
puts "counted: every standard cell instance; left out [dict get $left_out others] taps, fillers and decaps and [dict get $left_out macros] macros"
foreach flavour {LVT RVT SLVT} {
  puts [format "%-5s %6d cells   %5.1f %% of cells   %8.1f um2   %5.1f %% of area" $flavour [dict get $counts $flavour] \
    [expr {100.0 * [dict get $counts $flavour] / $cells}] [dict get $areas $flavour] \
    [expr {100.0 * [dict get $areas $flavour] / $area}]]
}
set share [expr {100.0 * [dict get $counts SLVT] / $cells}]
set verdict [expr {$share <= $share_limit ? "PASS" : "FAIL"}]
puts [format "SLVT share of cells  %.2f %% of %d   limit %.0f %%   %s" $share $cells $share_limit $verdict]
if {$verdict eq "FAIL"} {
  puts "FAIL  SLVT share: 1 of 1 items failed"
  exit 1
}
puts "PASS  SLVT share: 1 items"
