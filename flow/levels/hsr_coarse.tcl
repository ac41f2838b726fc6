source [file dirname [info script]]/hsr_slice.tcl

namespace eval hsr_coarse {

  # OUTLINE
  # The coarse unit spans both slice rows and the middle channel between
  # them, so its east edge meets the west edges of u_slice0 and u_slice2.
  variable middle_channel 7.56
  variable width  45.792
  variable height [expr {2 * $::hsr_slice::height + $middle_channel}]
  variable top_layer M6
  variable place_density 0.62
  variable port_strips {E 8.0}

  # SRAMS
  # One column, two banks flush with the north edge and two with the south,
  # pins toward the lookup and tile-update logic in the west. The gap between
  # the pairs faces the middle channel and lets the quads cross on M2 and M4.
  # Each side of the column keeps rows of at least 14 um for the taps.
  variable sram_height 33.6
  variable halo 2.0
  variable column_x 16.128

  proc macro_slots {} {
    variable height
    variable sram_height
    variable column_x
    return [list \
      bank 0 $column_x [expr {$height - $sram_height}] MX \
      bank 1 $column_x [expr {$height - 2 * $sram_height}] MX \
      bank 2 $column_x $sram_height R0 \
      bank 3 $column_x 0.0 R0]
  }

  variable macro_classes {
    bank {(?i)(bank|tile|sram)}
  }

  # PINS
  # East pins sit where the slices' west pins land once the slices are
  # placed: u_slice0 upright above the middle channel, u_slice2 mirrored
  # below it. West stamp bits follow the same order, so quads run straight.
  variable stamp_bits 560
  variable quad_bits 134
  variable slice_quad_bits 163
  variable stamp_pitch 0.24
  variable control_pitch 0.24
  variable class_pitch 0.48

  proc slice_edge {} {
    set edge {}
    foreach {name side layer offset} [::hsr_slice::pin_plan] {
      if {$side eq "W"} { dict set edge $name $offset }
    }
    return $edge
  }

  proc pin_plan {} {
    variable width
    variable height
    variable stamp_pitch
    variable control_pitch
    variable class_pitch
    variable stamp_bits
    variable quad_bits
    variable slice_quad_bits
    set slice_height $::hsr_slice::height
    set north_row [expr {$height - $slice_height}]
    set edge [slice_edge]
    set plan {}

    # east: quads 0 and 1 into u_slice0, quads 2 and 3 into u_slice2
    set class_y [expr {$slice_height + 1.0}]
    foreach quad {0 1 2 3} {
      set target [expr {$quad % 2 == 0 ? "quad_in" : "through_in"}]
      for {set bit 0} {$bit < $slice_quad_bits} {incr bit} {
        set pin "quad_out\[[expr {$quad * $slice_quad_bits + $bit}]\]"
        set key "$target\[$bit\]"
        if {![dict exists $edge $key]} {
          lappend plan $pin E M4 $class_y
          set class_y [expr {$class_y + $class_pitch}]
        } elseif {$quad < 2} {
          lappend plan $pin E M4 [expr {$north_row + [dict get $edge $key]}]
        } else {
          lappend plan $pin E M4 [expr {$slice_height - [dict get $edge $key]}]
        }
      }
    }

    # west: stamp bits from north to south as quads 0, 1, header, 3, 2
    set header_bits [expr {$stamp_bits - 4 * $quad_bits}]
    set span [expr {($stamp_bits + 1) * $stamp_pitch}]
    set y [expr {($height + $span) / 2}]
    foreach band {0 1 header 3 2} {
      if {$band eq "header"} {
        set bits [concat [::hsr_slice::bus stamp_in [expr {$header_bits - 1}] 0] stamp_in_valid]
      } else {
        set low [expr {$header_bits + $band * $quad_bits}]
        set bits [::hsr_slice::bus stamp_in $low [expr {$low + $quad_bits - 1}]]
        if {$band in {0 1}} { set bits [lreverse $bits] }
      }
      foreach pin $bits {
        set y [expr {$y - $stamp_pitch}]
        lappend plan $pin W M4 $y
      }
    }

    # north: control and ring west of the SRAM column, tile update east of it
    set x 1.0
    foreach pin [concat [::hsr_slice::bus scan_in 0 1] scan_en ring_clk ring_rst ring_in_valid \
                   [::hsr_slice::bus ring_in_data 0 7] ring_out_valid [::hsr_slice::bus ring_out_data 0 7] \
                   [::hsr_slice::bus scan_out 0 1] core_rst adv_next clk] {
      lappend plan $pin N M5 $x
      set x [expr {$x + $control_pitch}]
    }
    set x [expr {$width - 1.0 - 46 * $control_pitch}]
    foreach pin [concat tile_upd_in_valid [::hsr_slice::bus tile_upd_in 0 45]] {
      lappend plan $pin N M5 $x
      set x [expr {$x + $control_pitch}]
    }
    return $plan
  }
}
