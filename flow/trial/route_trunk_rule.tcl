# Trial: the detailed route of a global route database whose core_clk trunk rule was wider on M4
# and M5 than the default, with that rule set back to the default widths there, then extraction.
# Writes 5_2_route_trunk_rule.odb and .spef beside the input for make clock-report.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set rule [$block findNonDefaultRule core_clk_trunk]
if {$rule eq "NULL"} { error "no rule core_clk_trunk" }
foreach name {M4 M5} {
  set layer [$tech findLayer $name]
  set layer_rule [$rule getLayerRule $layer]
  $layer_rule setWidth [$layer getWidth]
  $layer_rule setSpacing [$layer getSpacing]
  puts "core_clk_trunk on $name: width [$layer_rule getWidth], spacing [$layer_rule getSpacing]"
}

set drc_report $::env(REPORTS_DIR)/5_route_trunk_rule_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
set violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set violations [llength [regexp -all -inline {violation type:} [read $file]]]
  close $file
}
puts "trunk rule route: $violations violations"
write_db $::env(RESULTS_DIR)/5_2_route_trunk_rule.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_trunk_rule.spef
