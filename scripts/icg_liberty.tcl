# Liberty for timing with the scan enable held at 1
#
# The kit's clock gate (ICGx*) gives its CLK to GCLK arcs the condition
# when : "(ENA) + (!ENA * SE)". With set_case_analysis 1 on scan_en, as in shift mode, OpenSTA
# does not resolve that condition with ENA free and drops the arcs, so the registers behind every
# clock gate get no clock arrival and are left untimed: on run r1's final database 9,044 register
# clock pins had a scan_clk arrival in a shift session with the kit's files, out of 15,793.
# Sign-off times them. read_timing_liberty reads a SEQ library through a run-time copy without
# those conditions, written under build/icg_liberty; every other library is read as it is.
# The kit's files are not changed and nothing is copied into the repository.

namespace eval ::icg_liberty {
  variable condition {when : "(ENA) + (!ENA * SE)";}
  variable dir [file normalize [file join [file dirname [info script]] .. build icg_liberty]]
}

proc ::icg_liberty::copy {path} {
  variable condition
  variable dir
  set target [file join $dir [file tail $path]]
  if {[file readable $target]} {
    return $target
  }
  file mkdir $dir
  set in [open $path r]
  set text [read $in]
  close $in
  set lines [split $text \n]
  set kept {}
  set dropped 0
  foreach line $lines {
    if {[string trim $line] eq $condition} {
      incr dropped
      continue
    }
    lappend kept $line
  }
  # Each ICG cell of the kit carries the condition on its two GCLK arcs; a SEQ library without
  # any means the kit changed, and the copy would not be what this file says.
  if {$dropped == 0} {
    error "icg_liberty: no clock gate condition found in $path"
  }
  # several sessions may write the same copy at once: write aside, then rename
  set temporary $target.[pid]
  set out [open $temporary w]
  puts -nonewline $out [join $kept \n]
  close $out
  file rename -force $temporary $target
  return $target
}

proc read_timing_liberty {path} {
  if {[string match *_SEQ_* [file tail $path]]} {
    set path [::icg_liberty::copy $path]
  }
  read_liberty $path
}
