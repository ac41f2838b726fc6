source [file dirname [info script]]/hsr_slice.tcl
source [file dirname [info script]]/hsr_coarse.tcl

namespace eval adige_hsr {

  # OUTLINE
  # West to east: the stamp strip, hsr_coarse, two slice columns and the
  # dispatch strip. South to north: the mirrored slice row, the middle
  # channel, the upright row and the north channel. Blocks sit on a 0.432 by
  # 2.16 um grid, which keeps sites, rows and the M1 to M5 tracks aligned.
  #
  # Neighbouring partitions stand one 0.432 um gap apart. Each partition's
  # M6 supply straps run to its east and west edges, and where hsr_coarse
  # abutted the mirrored u_slice2 its VDD straps touched the slice's VSS
  # straps (run R4: "VDD to VSS on M6 at 51.840 1.272 um"). Across the gap
  # the top joins each pair of facing pins with a short M4 wire, which also
  # gives those nets extracted parasitics (R4: 1,292 abutted nets had none).
  variable partition_gap 0.432
  variable west_strip 6.048
  variable east_strip 11.664
  variable north_channel 8.1
  variable coarse_x $west_strip
  variable slice_x0 [expr {$west_strip + $::hsr_coarse::width + $partition_gap}]
  variable slice_x1 [expr {$slice_x0 + $::hsr_slice::width + $partition_gap}]
  variable north_row [expr {$::hsr_slice::height + $::hsr_coarse::middle_channel}]
  variable width  [expr {$slice_x1 + $::hsr_slice::width + $east_strip}]
  variable height [expr {$::hsr_coarse::height + $north_channel}]
  variable top_layer M7
  variable place_density 0.55
  variable port_strips {}
  variable halo 0.54

  # POWER
  # The west strip's own M5 pair: the VSS strap is centred here and VDD
  # 0.192 um east of it. The pin clearance of the global route step takes
  # the M4 stacks of supply straps within 2 um of the die edge, and
  # hsr_coarse's halo begins at 5.508 um.
  variable west_strap_x 3.3

  proc macro_slots {} {
    variable coarse_x
    variable slice_x0
    variable slice_x1
    variable north_row
    return [list \
      coarse 0 $coarse_x 0.0 R0 \
      slice0 0 $slice_x0 $north_row R0 \
      slice1 0 $slice_x1 $north_row R0 \
      slice2 0 $slice_x0 0.0 MX \
      slice3 0 $slice_x1 0.0 MX]
  }

  variable macro_classes {
    coarse {^u_coarse$}
    slice0 {^u_slice0$}
    slice1 {^u_slice1$}
    slice2 {^u_slice2$}
    slice3 {^u_slice3$}
  }

  # Room in the north channel beside the tile-update port registers, so
  # that their pins can move to the east half of the north edge in a later
  # revision. The registers themselves stay free at the east strip's top.
  proc reserved_areas {} {
    variable width
    variable height
    variable east_strip
    variable north_channel
    set east [expr {$width - $east_strip}]
    return [list [expr {$east - 30.0}] [expr {$height - $north_channel}] $east $height]
  }

  # FIXED CELLS
  # The west strip meets the rest of the top only through the north
  # channel: hsr_coarse blocks M1 to M6 between it and the middle channel.
  # Placement, the tree builder and the resizer measure straight lines
  # through hsr_coarse all the same, and the tree fed the stamp port's
  # clock gate, the only clock sink of the strip, from a buffer in the
  # middle channel at x 84.8 um: 273 um of global route where the estimate
  # had 80, 100 ps of wire delay at FF and a hold miss of 50 ps on the stamp
  # inputs (run R2). The gate therefore stands at the strip's north end,
  # in the north channel's second row from the top, and its own tree runs
  # down the strip. (A placement region for the gate alone made the global
  # placer diverge, GPL-0304.)
  proc fixed_cells {} {
    variable height
    return [list {^u_stamp_port\.u_gate\.u_icg$} 1.512 [expr {$height - 0.27 - 2 * 0.27}]]
  }

  # PORT DELAY CHAINS
  # The stamp inputs need about 45 ps beyond their port buffers for hold at
  # FF, since the stamp port's registers are clocked about 28 ps after the
  # reference register of the input budgets. The slices' east outputs into
  # the dispatcher's D1 registers stood within 1 ps of their hold margin.
  # Hold repair met both with two to five buffers a net, legalized wherever
  # the strips had room, and a few ps of change in the slices' views moved
  # 400 of them from the east strip to the west strip and added 2,500 um of
  # wire there (run W2). Each such net therefore gets a fixed chain at its
  # pin, HB4 and HB2 after a stamp input (57 ps at FF) and HB4 after a
  # slice's east output (36 ps). A BUFx2 there (13 ps) left 400 of the 640
  # below the routed round's margin (run W3), while their setup has 329 ps
  # to spare.
  proc delay_chains {block} {
    variable width
    variable east_strip
    variable halo
    set chains {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] ne "INPUT" || ![string match stamp_* [$bterm getName]]} { continue }
      set box [$bterm getBBox]
      lappend chains [$bterm getNet] [um [expr {([$box yMin] + [$box yMax]) / 2}]] 0.0 \
        {HB4xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}
    }
    set east_row [expr {$width - $east_strip + $halo}]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} { continue }
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
        set box [$iterm getBBox]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {[channel_of [um [$box xMax]] $y] ne "E"} { continue }
        lappend chains [$iterm getNet] $y $east_row {HB4xp67_ASAP7_75t_R}
      }
    }
    return $chains
  }

  # CHANNELS
  # The channel that holds a point: W (west strip), N (north channel), M
  # (middle channel), E (east strip), or "" inside a partition. Points on a
  # partition's edge belong to the channel that the edge faces.
  proc channel_of {x y} {
    variable west_strip
    variable east_strip
    variable width
    variable height
    variable north_channel
    variable north_row
    set slack 0.01
    if {$x <= $west_strip + $slack} { return W }
    if {$x >= $width - $east_strip - $slack} { return E }
    if {$y >= $height - $north_channel - $slack} { return N }
    if {$x >= $west_strip + $::hsr_coarse::width - $slack && \
        $y >= $::hsr_slice::height - $slack && $y <= $north_row + $slack} { return M }
    return ""
  }

  # The west strip and the middle channel meet only through the north
  # channel. A cell that stands in the middle channel but whose nets reach
  # the west strip and neither the middle channel nor the east strip moves
  # to the north channel's south row at its own x; the router otherwise
  # brings its west net down on M7 at hsr_coarse's east edge, whose gcells
  # lie almost wholly inside hsr_coarse (run R4: two M6 shorts of the
  # scan net net4666 into hsr_coarse's VSS strap, from a long-wire buffer
  # that the resizer put in the middle channel on the straight line from
  # the west strip to the north channel). A buffer or inverter whose nets
  # reach the west strip moves even if it also reaches the middle channel,
  # so that its west net stays in the north channel and the other crosses
  # the slices at its own x (runs R6 and R7: net7435, from a long-wire
  # buffer in the middle channel into two cells of the west strip).
  proc cut_off_target {links buffer} {
    if {"W" in $links && ($buffer || ("M" ni $links && "E" ni $links))} { return N }
    return ""
  }

  # ROUTING BLOCKAGES
  # Layer and box of each obstruction that the top's global route gets.
  # M7 over hsr_coarse's last gcell column (0.57 um gcells from the die's
  # corner), beside the middle channel and the north row: nets from the
  # north channel to the middle channel's west end came down there and
  # turned to M6 and M4 in a gcell that lies all but 0.03 um inside
  # hsr_coarse (run R8: M6 shorts of net7516, to u_slice0's
  # ring_in_data[0]).
  proc routing_blockages {} {
    variable coarse_x
    set east [expr {$coarse_x + $::hsr_coarse::width}]
    set column [expr {floor($east / 0.57) * 0.57}]
    return [list M7 $column $::hsr_slice::height [expr {$column + 0.57}] $::hsr_coarse::height]
  }

  # PINS
  # Stamp pins face the coarse unit's west pins across the stamp strip, and
  # the dispatch lanes leave through the east edge.
  variable data_pitch 0.096
  variable control_pitch 0.48

  proc pin_plan {} {
    variable width
    variable height
    variable north_row
    variable control_pitch
    variable data_pitch
    set slice_height $::hsr_slice::height
    set plan {}

    # west: stamp bits level with their coarse pins
    foreach {name side layer offset} [::hsr_coarse::pin_plan] {
      if {$side ne "W"} { continue }
      regsub {^stamp_in} $name stamp_data name
      regsub {^stamp_data_valid$} $name stamp_valid name
      lappend plan $name W M4 $offset
    }
    lappend plan stamp_ready W M4 [expr {$height - 4.0}]

    # east: lanes 0 and 1 from u_slice1, lanes 2 and 3 from u_slice3. The
    # two registers of each bit do not fit level with the slice pins that
    # feed it (about 9 um2 of cells for each um of height against 11.7 um2
    # of strip), and with the lane pins level with the slice pins both the
    # input and the output wire of every bit that placement moved ran
    # along the strip. Each row's lane pins are therefore spread, in the
    # order of the slice pins, over the east edge between the die edge
    # (south row) or the middle channel (north row) and the control pins
    # or the tile-update pins, so that only the wire between a bit's two
    # registers runs along the strip.
    set slice_east {}
    foreach {name side layer offset} [::hsr_slice::pin_plan] {
      if {$side eq "E"} { dict set slice_east $name $offset }
    }
    set control_y [expr {$slice_height + 0.8}]
    set tile_y [expr {$height - 2.0 - 47 * $control_pitch}]
    set bands [list \
      south [list 1.0 [expr {$control_y - 1.0}]] \
      north [list [expr {$control_y + 9 * $control_pitch}] [expr {$tile_y - 1.0}]]]
    foreach row {north south} lanes {{0 1} {2 3}} {
      set feeds {}
      foreach lane $lanes source {through_out quad_out} {
        for {set bit 0} {$bit < 160} {incr bit} {
          set offset [dict get $slice_east "$source\[$bit\]"]
          set y [expr {$row eq "north" ? $north_row + $offset : $slice_height - $offset}]
          lappend feeds [list $y "disp_quad\[[expr {160 * $lane + $bit}]\]"]
        }
      }
      lassign [dict get $bands $row] low high
      set step [expr {($high - $low) / ([llength $feeds] - 1)}]
      if {$step < $data_pitch} { error "pin_plan: $row lane pins $step apart" }
      set y $low
      foreach feed [lsort -real -index 0 $feeds] {
        lappend plan [lindex $feed 1] E M4 $y
        set y [expr {$y + $step}]
      }
    }
    set y $control_y
    foreach pin [concat [::hsr_slice::bus disp_valid 0 3] [::hsr_slice::bus credit_return 0 3]] {
      lappend plan $pin E M4 $y
      set y [expr {$y + $control_pitch}]
    }

    # east, north end: tile update
    set y [expr {$height - 2.0}]
    foreach pin [concat tile_upd_valid [::hsr_slice::bus tile_upd_data 0 45]] {
      lappend plan $pin E M4 $y
      set y [expr {$y - $control_pitch}]
    }

    # north: clock and reset in the middle, scan to the west, ring to the east
    set middle [expr {$width / 2}]
    lappend plan clk N M5 $middle rst_n N M5 [expr {$middle + $control_pitch}]
    set x [expr {$middle - 4.0 - 25 * $control_pitch}]
    foreach pin [concat scan_en [::hsr_slice::bus scan_in 0 11] [::hsr_slice::bus scan_out 0 11]] {
      lappend plan $pin N M5 $x
      set x [expr {$x + $control_pitch}]
    }
    set x [expr {$middle + 4.0}]
    foreach pin [concat ring_clk ring_rst_n ring_in_valid [::hsr_slice::bus ring_in_data 0 7] \
                   ring_out_valid [::hsr_slice::bus ring_out_data 0 7]] {
      lappend plan $pin N M5 $x
      set x [expr {$x + $control_pitch}]
    }
    return $plan
  }
}
