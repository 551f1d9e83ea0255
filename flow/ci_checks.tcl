source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

set failures 0
proc check {passed message} {
  if {$passed} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

# functional constraints, every name matched
utl::redirectStringBegin
read_sdc $::env(COURSER_FUNC_SDC)
set messages [utl::redirectStringEnd]
puts $messages
set unmatched [regexp -all -line {^\[WARNING STA-\d+\].* not found} $messages]
check [expr {$unmatched == 0}] "$unmatched names in the SDC match nothing"

estimate_parasitics -placement
check [check_setup -verbose] "check_setup: every endpoint constrained, every input and register clocked"

# macros inside the core, on the manufacturing grid, fixed, apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  check [expr {[$inst isFixed] && [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
               && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]
               && [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}] "$name fixed in the core, on grid"
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      check 0 "$name overlaps [$other getName]"
    }
  }
}

# supplies: every supply pin on its net, each net one connected grid
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
check [expr {$loose == 0}] "$loose supply pins unconnected"
foreach net {VDD VSS} {
  check [check_power_grid -net $net -floorplanning] "$net grid connected"
}

# the clock gates instantiated in the RTL survive
set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
set synthesized [regexp -all {\mICGx\d\w*_ASAP7_75t_\w+ } [read $netlist]]
close $netlist
set placed [llength [lmap inst [$block getInsts] {expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}}]]
check [expr {$placed == $synthesized}] "$placed of $synthesized clock gates from synthesis placed"

# Vt mix
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
  incr cells
  if {[string match *_SL $master]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / $cells}]
check [expr {$share <= 28}] "SLVT [format %.1f $share] % of $cells cells, at most 28 %"

# timing at global placement
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_group $name -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [get_property $path slack]}]
  }
  set worst_path [find_timing_paths -path_group $name -group_path_count 1]
  set worst [expr {[llength $worst_path] ? [get_property [lindex $worst_path 0] slack] : 0.0}]
  puts [format "timing  %-10s WNS %8.1f ps  TNS %10.1f ps  %6d endpoints failing" $name $worst $total [llength $paths]]
}

if {$failures} {
  puts "$failures checks failed"
  exit 1
}
puts "all checks passed"
