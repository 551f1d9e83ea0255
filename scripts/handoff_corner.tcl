source [file join [file dirname [file normalize [info script]]] icg_liberty.tcl]
proc give_up {reason} {
  puts "FAIL  $reason"
  exit 1
}

proc require_env {names} {
  foreach name $names {
    if {![info exists ::env($name)]} {
      give_up "$name is not set"
    }
  }
}

proc require_files {files} {
  foreach file $files {
    if {![file readable $file]} {
      give_up "cannot read $file"
    }
  }
}

# Liberty of one corner only
# With several corners in one session the fast view takes the slow clock arrivals.
proc read_corner_libraries {corner} {
  if {$corner ni {SS TT FF}} {
    give_up "corner $corner is not SS, TT or FF"
  }
  if {![info exists ::env(PLATFORM_DIR)]} {
    set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
  }
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  set libraries {}
  foreach vt {LVT RVT SLVT} {
    foreach {group version} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$version
    }
  }
  foreach memory {fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeregfile_64x64} {
    lappend libraries $lib_dir/$memory.lib
  }
  require_files $libraries
  # openroad and sta name the command apart
  if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
  } else {
    suppress_msg 1212
  }
  foreach library $libraries {
    read_timing_liberty $library
  }
}

# every placed master but fillers and taps must have a timing view
proc check_masters {corner} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
      dict set masters [$master getName] 1
    }
  }
  set missing [lmap master [dict keys $masters] {expr {[get_lib_cells -quiet */$master] eq "" ? $master : [continue]}}]
  if {[llength $missing]} {
    give_up "no $corner Liberty for [lsort $missing]"
  }
}

# Worst setup and hold slack through each port, in ps, INF where no path is timed. Outputs are
# found as endpoints in one search, inputs one port at a time.
proc write_port_slacks {file} {
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_sources [get_full_name $source] 1
    }
  }
  set worst [dict create]
  foreach path [find_timing_paths -to [all_outputs] -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1] {
    keep_worst worst [get_full_name [get_property $path endpoint]] $path
  }
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[dict exists $clock_sources $name]} continue
    foreach path [find_timing_paths -from $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
      keep_worst worst $name $path
    }
  }

  set out [open $file w]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[dict exists $clock_sources $name]} continue
    set slacks {}
    foreach delay {max min} {
      if {[dict exists $worst $name $delay]} {
        lappend slacks [format %.2f [dict get $worst $name $delay]]
      } else {
        lappend slacks INF
      }
    }
    puts $out "$name [join $slacks]"
  }
  close $out
}

proc keep_worst {table_name name path} {
  upvar $table_name table
  set delay [expr {[$path min_max] eq "min" ? "min" : "max"}]
  set slack [get_property $path slack]
  if {abs($slack) >= 1e20} return
  if {![dict exists $table $name $delay] || $slack < [dict get $table $name $delay]} {
    dict set table $name $delay $slack
  }
}
