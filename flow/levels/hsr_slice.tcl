namespace eval hsr_slice {

  # OUTLINE
  # The height is 268 rows, which keeps the rails and the M4 pin tracks in
  # place when the south row of the top mirrors the slice (MX).
  variable width  136.512
  variable height 72.36
  variable top_layer M6
  variable place_density 0.62
  variable port_strips {E 10.0}

  # SRAMS
  # Five macros in one row along the north edge. Each faces its logic: the
  # scoreboard pair faces a channel at the west, the first FIFO macro faces
  # the kill array, and the other two face a channel at the east. MX and R180
  # keep the M4 pins on their tracks with the macro flush against the north edge.
  variable sram_height 33.6
  variable sram_width  8.36
  variable channel     20.0
  variable halo        2.0

  proc macro_slots {} {
    variable width
    variable height
    variable sram_width
    variable sram_height
    variable channel
    set y [expr {$height - $sram_height}]
    set fifo_x [expr {$width - 3 * $sram_width - $channel}]
    return [list \
      scoreboard 0 0.0 $y R180 \
      scoreboard 1 [expr {$sram_width + $channel}] $y MX \
      fifo 0 $fifo_x $y MX \
      fifo 1 [expr {$fifo_x + $sram_width}] $y R180 \
      fifo 2 [expr {$width - $sram_width}] $y MX]
  }

  variable macro_classes {
    scoreboard {(?i)(score|sb)}
    fifo       {(?i)(fifo|payload|window)}
  }

  # PINS
  # West and east bands line up bit for bit, so that slices abut: through_out
  # meets the next slice's quad_in and quad_out its through_in. The class bits
  # of through_in (162:160) face the middle channel, because the east slice of
  # each row gets them tied off at the top.
  variable data_pitch 0.096
  variable band_start 2.0
  variable band_gap   1.0
  variable control_pitch 0.48

  # Bits of a bus in order from first to last.
  proc bus {name first last} {
    set step [expr {$last >= $first ? 1 : -1}]
    set bits {}
    for {set i $first} {$i != $last + $step} {incr i $step} { lappend bits "$name\[$i\]" }
    return $bits
  }

  proc pin_plan {} {
    variable width
    variable data_pitch
    variable band_start
    variable band_gap
    variable control_pitch
    set plan {}

    # west and east data
    set y $band_start
    foreach west [bus through_in 0 159] east [bus quad_out 0 159] {
      lappend plan $west W M4 $y $east E M4 $y
      set y [expr {$y + $data_pitch}]
    }
    set y [expr {$y + $band_gap}]
    foreach west [bus quad_in 0 162] east [bus through_out 0 162] {
      lappend plan $west W M4 $y $east E M4 $y
      set y [expr {$y + $data_pitch}]
    }

    # south control: ring and class bits west, clock in the middle, ring out east
    set x 3.0
    foreach pin [concat [bus through_in 160 162] ring_in_valid [bus ring_in_data 0 7] \
                   ring_clk ring_rst [bus slice_id 0 1] [bus scan_in 0 1]] {
      lappend plan $pin S M5 $x
      set x [expr {$x + $control_pitch}]
    }
    set x [expr {$width / 2 - 2 * $control_pitch}]
    foreach pin {scan_en core_rst adv_next clk} {
      lappend plan $pin S M5 $x
      set x [expr {$x + $control_pitch}]
    }
    set x [expr {$width - 3.0 - 10 * $control_pitch}]
    foreach pin [concat [bus scan_out 0 1] ring_out_valid [bus ring_out_data 0 7]] {
      lappend plan $pin S M5 $x
      set x [expr {$x + $control_pitch}]
    }
    return $plan
  }
}
