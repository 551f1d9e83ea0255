set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]

proc find_macros {master pattern count} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] != $count} {
    error "expected $count $master under $pattern, found [llength $names]"
  }
  return [lsort -dictionary $names]
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Stacks macros south to north, centred on the core. place_macro moves each one onto the
# routing tracks, so the stack has a small gap to keep that from making overlaps.
proc place_column {names x orientation} {
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set gap 0.1
  set y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu + $gap / 2}]
  foreach name $names {
    set y [expr {$y - ([lindex [macro_size $name] 1] + $gap) / 2}]
  }
  foreach name $names {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set y [expr {$y + [lindex [macro_size $name] 1] + $gap}]
  }
}

set receive [find_macros fakeram7_64x256 *u_vl_buffer* 4]
set replay [find_macros fakeram_256x128 *u_link_tx* 2]
set payload [find_macros fakeram_256x128 *u_tag_tracker* 2]
set header [find_macros fakeram_256x64 *u_tag_tracker* 1]
set regfiles [find_macros fakeregfile_64x64 *u_model_bridge* 4]

# bands, west to east
set halo 2.0
set lane_band 20.0
set link_band 33.0
set tag_band 26.0
set port_strip 6.0
set receive_x [expr {$core_x0 + $lane_band + $link_band + $halo}]
set replay_x [expr {$receive_x + [lindex [macro_size [lindex $receive 0]] 0]}]
set block_x1 [expr {$replay_x + [lindex [macro_size [lindex $replay 0]] 0] + $halo}]
set payload_x [expr {$block_x1 + $tag_band + $halo}]
set model_x [expr {$core_x1 - $port_strip - $halo - [lindex [macro_size $header] 0]}]

# macro block: receive buffers face the link band, replay buffers face the tag band
place_column $receive $receive_x R0
place_column $replay $replay_x MY
place_column $payload $payload_x R0

# model column, header between the request and response register files
set model_column [concat [lrange $regfiles 0 1] $header [lrange $regfiles 2 3]]
place_column $model_column $model_x R0

set model_channel [expr {$model_x - $payload_x - [lindex [macro_size [lindex $payload 0]] 0] - $halo}]
if {$model_channel < 12.0} {
  error "model channel is [format %.1f $model_channel] um, under 12 um"
}

# soft blockages in narrow channels between macros
# Logic packed into a gap under 10 um has no room for hold buffers and chokes the routes to the pins.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
foreach box $macro_boxes {
  foreach other $macro_boxes {
    set gap_x [expr {[$other xMin] - [$box xMax]}]
    set overlap_y0 [expr {max([$box yMin], [$other yMin])}]
    set overlap_y1 [expr {min([$box yMax], [$other yMax])}]
    if {$gap_x > 0 && $gap_x < 10 * $dbu && $overlap_y1 > $overlap_y0} {
      set blockage [odb::dbBlockage_create $block [$box xMax] $overlap_y0 [$other xMin] $overlap_y1]
      $blockage setSoft
    }
    set gap_y [expr {[$other yMin] - [$box yMax]}]
    set overlap_x0 [expr {max([$box xMin], [$other xMin])}]
    set overlap_x1 [expr {min([$box xMax], [$other xMax])}]
    if {$gap_y > 0 && $gap_y < 10 * $dbu && $overlap_x1 > $overlap_x0} {
      set blockage [odb::dbBlockage_create $block $overlap_x0 [$box yMax] $overlap_x1 [$other yMin]]
      $blockage setSoft
    }
  }
}

# pins in the order of the pin file, spread evenly over each span of an edge
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set block_x0 [expr {$receive_x - $halo}]
set corner 4.0
set spans [dict create \
  all,west [list [expr {$die_y0 + $corner}] [expr {$die_y1 - $corner}]] \
  all,east [list [expr {$die_y0 + $corner}] [expr {$die_y1 - $corner}]] \
  block,north [list $block_x0 $block_x1] \
  block,south [list $block_x0 $block_x1] \
  west,south [list [expr {$die_x0 + $corner}] $block_x0] \
  east,south [list $block_x1 [expr {$die_x1 - $corner}]]]

set groups [dict create]
set pin_file [open $::env(PIN_ORDER_FILE)]
while {[gets $pin_file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  set ports [lassign $line edge span]
  foreach port $ports {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> bus first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        dict lappend groups $span,$edge "$bus\[$bit\]"
      }
    } else {
      dict lappend groups $span,$edge $port
    }
  }
}
close $pin_file

set placed 0
dict for {key names} $groups {
  lassign [split $key ,] span edge
  lassign [dict get $spans $key] start end
  set pitch [expr {($end - $start) / [llength $names]}]
  set position [expr {$start + $pitch / 2}]
  foreach name $names {
    switch $edge {
      west { place_pin -pin_name $name -layer M4 -location [list $die_x0 $position] -pin_size {0.2 0.024} -force_to_die_boundary }
      east { place_pin -pin_name $name -layer M4 -location [list $die_x1 $position] -pin_size {0.2 0.024} -force_to_die_boundary }
      north { place_pin -pin_name $name -layer M5 -location [list $position $die_y1] -pin_size {0.024 0.2} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer M5 -location [list $position $die_y0] -pin_size {0.024 0.2} -force_to_die_boundary }
    }
    set position [expr {$position + $pitch}]
    incr placed
  }
}
if {$placed != [llength [$block getBTerms]]} {
  error "pin file places $placed of [llength [$block getBTerms]] ports"
}
