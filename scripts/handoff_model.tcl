source [file join [file dirname [file normalize [info script]]] handoff_corner.tcl]

require_env {ODB SPEF SDC CORNER LIBERTY}
require_files [list $::env(ODB) $::env(SPEF) $::env(SDC)]
set corner $::env(CORNER)

read_corner_libraries $corner
read_db $::env(ODB)
check_masters $corner
read_spef $::env(SPEF)
read_sdc $::env(SDC)

set library courser_spa_[string tolower $corner]
write_timing_model -library_name $library -cell_name courser_spa $::env(LIBERTY)
if {![file size $::env(LIBERTY)]} {
  give_up "write_timing_model left $::env(LIBERTY) empty"
}
puts "PASS  timing model $library at $corner in $::env(LIBERTY)"
