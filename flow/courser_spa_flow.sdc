source $::env(COURSER_FUNC_SDC)

# scan controls
# The flow leaves scan_en and scan_in free, so that repair buffers their nets and the shift paths
# get hold repair. Sign-off holds them by case analysis in each mode's own SDC. test_mode stays at
# 0 as in the functional mode, since with it free each reset port reaches every register through
# its synchronizer's bypass mux (-355 ps against the 700 ps reset bound after the clock tree).
unset_case_analysis [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_clock -max 444.5 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
# scan_in's hold budget as in shift mode
# In shift mode one scan clock drives all twelve trees, and scan_in counts from the register nearest
# the mean arrival over all of their registers. The lane, transmit, model and ring trees pull that
# mean below core_clk's own (by about 41 ps at SS and 33 ps at FF in run full-2's clock arrival
# table), so counted from core_clk's mean, as before, the flow's hold repair saw that much more
# slack on the scan_in paths than sign-off did: run full-4 missed shift hold at FF by 4.8 ps on
# scan_in[15]. Once the tree is built, the minimum input delay is the mean over every register of
# every clock less core_clk's reference register, at the corner where that is lowest.
set scan_in_hold_offset 0.0
if {[llength $core_clock] == 4} {
  set reference [sta::get_full_name [lindex $core_clock 3]]
  set sums {}
  set counts {}
  set at_reference {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set name [sta::get_full_name $pin]
      dict for {corner time} $corners {
        dict incr counts $corner
        dict set sums $corner [expr {[dict exists $sums $corner] ? [dict get $sums $corner] + $time : $time}]
        if {$clock eq "core_clk" && $name eq $reference} { dict set at_reference $corner $time }
      }
    }
  }
  if {![dict size $at_reference]} {
    error "scan_in hold budget: core_clk's reference register $reference has no clock arrival"
  }
  set offsets {}
  dict for {corner time} $at_reference {
    lappend offsets [expr {[dict get $sums $corner] / [dict get $counts $corner] - $time}]
  }
  set scan_in_hold_offset [sta::time_sta_ui [tcl::mathfunc::min {*}$offsets]]
  puts "scan_in hold budget: [format %.1f $scan_in_hold_offset] from core_clk's reference register"
}
set_input_delay {*}$core_clock -min $scan_in_hold_offset [get_ports {scan_in[*]}]
# scan_en is static in both signed-off modes, so only its net's load and slew are repaired. Timed
# at core_clk, the 15,800 scan enable pins took 17,460 setup misses at global route.
set_false_path -from [get_ports scan_en]
# scan_in is timed at the 10 ns scan clock in shift mode. Against core_clk and the 700 ps crossing
# bound its setup would fail by 375 ps, so only its hold is repaired here.
set_false_path -setup -from [get_ports {scan_in[*]}]
