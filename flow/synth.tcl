set stock_path $::env(SCRIPTS_DIR)/synth.tcl
set stream [open $stock_path]
set stock [read $stream]
close $stream

proc insert_at {text anchor addition where} {
  set at [string first $anchor $text]
  if { $at < 0 } {
    error "anchor '$anchor' not found in $::stock_path"
  }
  if { $where eq "after" } {
    incr at [string length $anchor]
  }
  return "[string range $text 0 [expr { $at - 1 }]]$addition[string range $text $at end]"
}

# arrays and equal registers
# Arrays become registers before memory_share and opt_mem_widen can fold neighbouring elements into
# wider words, so each register keeps its element name from the RTL (counter[1][0]). The stock size
# check runs here, since no memory is left for its own run. Registers are kept until they are mapped,
# because a merge of equal ones (tx_ctl, the top bits of a Gray and a binary pointer) leaves the
# surviving name to cell order.
set early {
memory_collect
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json
memory_map
setattr -set keep 1 t:*dff*
}
set stock [insert_at $stock "hierarchy -check -top \$::env(DESIGN_NAME)\n" $early after]

# register names
set register_names {
splitnets
yosys rename -wire t:*DFF*
}
set stock [insert_at $stock "# Technology mapping of flip-flops\n" $register_names before]

# release after mapping
set mapped {
setattr -unset keep t:*DFF*
}
set stock [insert_at $stock "# Replace undef values with defined constants\n" $mapped before]

eval $stock
