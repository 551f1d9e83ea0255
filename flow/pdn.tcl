# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, M5 and M6 mesh, sparse M7 joining M6 to M8, M8 and M9 carrying the current
set strap_width 1.6
set strap_spacing 2.0
set strap_pitch 20.0
set strap_offset 2.0
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}
# The generated V6 and V8 arrays break the cut spacing of the rule deck at their default pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grids: the core M5 straps cross every macro and reach its M4 supply pins
# pdngen takes instance names as regular expressions, so each name is matched exactly.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set columns [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_64x256"} {
    set column receive
  } elseif {$master eq "fakeram_256x128" && [string match *u_link_tx* [$inst getName]]} {
    set column replay
  } else {
    set column other
  }
  dict lappend columns $column "^[regsub -all {\W} [$inst getName] {\\&}]\$"
  dict set column_x0 $column [expr {[[$inst getBBox] xMin] / double($dbu)}]
}

define_pdn_grid -name sram -macro -instances [dict get $columns other] -halo {2 2 2 2} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

# The receive and replay buffers draw most of the power, so M9 runs at half the pitch over
# them, on the positions of the core straps and midway between them.
foreach column {receive replay} {
  set x0 [dict get $column_x0 $column]
  set pitch [expr {$strap_pitch / 2}]
  set first [expr {$core_x0 + $strap_offset + ceil(($x0 + $strap_width / 2 - $core_x0 - $strap_offset) / $pitch) * $pitch}]
  define_pdn_grid -name $column -macro -instances [dict get $columns $column] -halo {2 2 2 2} -voltage_domains CORE
  add_pdn_stripe -grid $column -layer M9 -width $strap_width -spacing $strap_spacing -pitch $pitch -offset [expr {$first - $x0}]
  add_pdn_connect -grid $column -layers {M4 M5}
  add_pdn_connect -grid $column -layers {M8 M9} -cut_pitch 0.114
}
