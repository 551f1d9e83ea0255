# A copy of the placed design with one receive buffer turned and pushed into the link band, which
# check_floorplan.tcl must reject.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set moved $inst
    break
  }
}
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setOrient MY
$moved setLocation [expr {$x - 20000}] $y
$moved setPlacementStatus FIRM
puts "moved [$moved getName] 20 um west and turned it to MY"
file mkdir [file dirname $::env(BAD_ODB)]
write_db $::env(BAD_ODB)
