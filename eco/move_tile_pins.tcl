if {![namespace exists ::adige_hsr]} {
  source [file dirname [file normalize [info script]]]/../flow/levels/adige_hsr.tcl
}
if {![info exists ::eco_changed_nets]} { set ::eco_changed_nets {} }

# TILE-UPDATE PINS
# The bus keeps its order and the base's north-edge rules (M5, on the
# layer's tracks, 0.192 deep, at least one control pitch apart). It ends
# 1 um west of the east strip, inside the room that the base left free in
# the north channel, and is laid from that end westward.
#
# A pin stands on no track whose M5 column comes within 0.12 um of a
# supply strap on M5 that reaches within 10 um of the edge: the spacing
# that the layer's table asks beside a wire 0.025 um wide or more (0.072),
# and one track (0.048) of room. The north channel's straps end 0.055 um below the pins, so a pin
# right above one cleared the spacing check below, but its wire had no way
# straight down: run S8's round placed tile_upd_valid, tile_upd_data[33]
# and tile_upd_data[44] over the VSS straps at x 302.64, 318.84 and
# 324.24 um, and its router left 12 markers between them and VSS on M4, V4
# and M5 at y 160.12 um (three M5 shorts). Run S6 placed the same pins over
# the same straps and its router cleared them only in its fifth iteration.
set tile_block [ord::get_db_block]
set tile_layer [[ord::get_db_tech] findLayer M5]
set tile_grid [$tile_block findTrackGrid $tile_layer]
lassign [$tile_grid getGridPatternX 0] track_origin track_count track_step
set tile_width [um [$tile_layer getWidth]]
set tile_depth 0.192
set tile_pins [concat tile_upd_valid [::hsr_slice::bus tile_upd_data 0 45]]
set tile_east [expr {$::adige_hsr::width - $::adige_hsr::east_strip - 1.0}]
set tile_y [expr {[um [[$tile_block getDieArea] yMax]] - $tile_depth / 2}]
set tile_spacing [dbu 0.120]
set tile_straps {}
set die_top [[$tile_block getDieArea] yMax]
foreach net_name {VDD VSS} {
  foreach swire [[$tile_block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $tile_layer} { continue }
      if {[$sbox yMax] < $die_top - [dbu 10.0]} { continue }
      lappend tile_straps [list [$sbox xMin] [$sbox xMax]]
    }
  }
}
proc tile_track_free {x_dbu} {
  global tile_straps tile_spacing tile_layer
  set half [expr {[$tile_layer getWidth] / 2}]
  foreach strap $tile_straps {
    lassign $strap x0 x1
    if {$x_dbu - $half < $x1 + $tile_spacing && $x_dbu + $half > $x0 - $tile_spacing} { return 0 }
  }
  return 1
}
set tile_track [expr {int(floor(([dbu $tile_east] - $track_origin) / double($track_step)))}]
set pitch_tracks [expr {int(ceil([dbu $::adige_hsr::control_pitch] / double($track_step) - 1e-9))}]
set tile_places {}
set tile_skipped 0
foreach pin [lreverse $tile_pins] {
  while {![tile_track_free [expr {$track_origin + $tile_track * $track_step}]]} {
    incr tile_track -1
    incr tile_skipped
  }
  set tile_places [linsert $tile_places 0 [um [expr {$track_origin + $tile_track * $track_step}]]]
  incr tile_track -$pitch_tracks
}
if {[lindex $tile_places 0] < [um [[$tile_block getDieArea] xMax]] / 2} {
  error "move_tile_pins: the bus starts at [lindex $tile_places 0] um, west of the north edge's middle"
}

foreach pin $tile_pins x $tile_places {
  place_pin -pin_name $pin -layer M5 -location [list $x $tile_y] -pin_size [list $tile_width $tile_depth] \
    -force_to_die_boundary -placed_status
  set bterm [$tile_block findBTerm $pin]
  if {[llength [$bterm getBPins]] != 1} {
    error "move_tile_pins: $pin has [llength [$bterm getBPins]] shapes after the move"
  }

  # place_pin moves a pin off a blocked or taken slot without an error.
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set centre [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {abs($centre - $x) > 0.001} {
    error "move_tile_pins: $pin placed at x $centre um instead of $x"
  }
  lappend ::eco_changed_nets [[$bterm getNet] getName]
}

# CLEARANCE
# Each moved pin must keep the layer's spacing to every other pin on its
# layer, and stay off the supply wires of that layer.
set moved_boxes {}
foreach pin $tile_pins {
  set box [lindex [[lindex [[$tile_block findBTerm $pin] getBPins] 0] getBoxes] 0]
  lappend moved_boxes [list $pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set spacing [$tile_layer getSpacing]
set others {}
foreach bterm [$tile_block getBTerms] {
  if {[$bterm getName] in $tile_pins} { continue }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $tile_layer} { continue }
      lappend others [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach net_name {VDD VSS} {
  foreach swire [[$tile_block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $tile_layer} { continue }
      lappend others [list $net_name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
}
set clashes 0
foreach moved $moved_boxes {
  lassign $moved name x0 y0 x1 y1
  foreach other [concat $others $moved_boxes] {
    lassign $other other_name u0 v0 u1 v1
    if {$other_name eq $name} { continue }
    if {$u0 < $x1 + $spacing && $u1 > $x0 - $spacing && $v0 < $y1 + $spacing && $v1 > $y0 - $spacing} {
      puts "move_tile_pins: $name at [um $x0] [um $y0] is within [um $spacing] um of $other_name at [um $u0] [um $v0]"
      incr clashes
    }
  }
}
foreach moved $moved_boxes {
  lassign $moved name x0 y0 x1 y1
  if {![tile_track_free [expr {($x0 + $x1) / 2}]]} {
    puts "move_tile_pins: $name at [um $x0] um stands over a supply strap on M5"
    incr clashes
  }
}
if {$clashes > 0} { error "move_tile_pins: $clashes clashes" }
puts [format "move_tile_pins: %d pins on the north edge from x %.3f to %.3f um, %d tracks skipped over supply straps, %d nets changed" \
  [llength $tile_pins] [um [lindex $moved_boxes 0 1]] [um [lindex $moved_boxes end 3]] $tile_skipped [llength $::eco_changed_nets]]
