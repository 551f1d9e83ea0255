# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, M5 and M6 mesh, sparse M7 joining M6 to M8, M8 and M9 carrying the current
# M8 and M9 carry no signal wires (routing ends at M7), so their straps are as dense as the
# power needs. At a 20 um pitch, run full-1 read 3.28% of static drop on VSS at the south-west
# corner, about 35 um from the nearest VSS bump site; halving the pitch halves the sheet
# resistance of both layers (from about 5.0 to 2.5 ohm a square each at 1.6 um straps).
set strap_width 1.6
set strap_spacing 2.0
set strap_pitch 10.0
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

# SRAM grid: the core M5 straps cross every macro and reach its M4 supply pins, and the core's
# M8 and M9 straps pass over the macros at the same pitch as over the cells.
# pdngen takes instance names as regular expressions, so each name is matched exactly.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros "^[regsub -all {\W} [$inst getName] {\\&}]\$"
}
define_pdn_grid -name sram -macro -instances $macros -halo {2 2 2 2} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}
