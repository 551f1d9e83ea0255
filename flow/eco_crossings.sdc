# pointer and handshake synchronizers
# Every bit of a Gray pointer or a reset bridge request must reach its first synchronizer stage
# within 120 ps of the others, so these pins get a 200 ps bound in place of the 700 ps crossing
# bound. The fastest bit takes about 90 ps at SS, and the skew of the launch clock is not covered.
set first_stages [get_pins -quiet {*.u_wr_gray_sync.meta*/D *.u_rd_gray_sync.meta*/D
                                   *.u_wr_ptr_sync.meta*/D *.u_rd_ptr_sync.meta*/D
                                   *.u_sync_to_a.meta*/D *.u_sync_to_b.meta*/D}]
if {![llength $first_stages]} {
  error "no first synchronizer stage found for the crossing bound"
}
set_max_delay 200 -ignore_clock_latency -to $first_stages
