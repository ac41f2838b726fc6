# TOP ROUND
# The top's routed repair round is flow/eco.tcl with more room for hold
# buffers. There the round keeps the tree step's extra hold uncertainty on
# u_dispatcher's dead_* registers (flat timing read -1.22 ps of hold at FF
# into them when it did not), and run S6's top then found 866 endpoints
# under its 10 ps margin at FF and stopped with RSZ-0060 at 656 buffers,
# the 5% of the design's instances that the round allows. A partition's
# round is unchanged.
set top_hold_buffer_percent 15

rename repair_timing ::top_eco_repair_timing
proc repair_timing {args} {
  set i [lsearch -exact $args -max_buffer_percent]
  if {$i >= 0} { lset args [expr {$i + 1}] $::top_hold_buffer_percent }
  ::top_eco_repair_timing {*}$args
}

# TOP WINDOW
# The hierarchy balance matches the levels' means, but nothing bounded the
# top's own registers once routed. On run S8 the top's window ran from
# 576.0 to 672.9 ps at SS in flat timing, 22 ps past the slices' latest
# clock pin (650.9 ps), and the skew across the hierarchy read 112.9 ps
# against 100. The latest register, u_ring_master.u_node.count_low[17]_reg,
# was the only load of a BUFx12 pad that the tree step had placed on
# placement estimates (46.6 ps), and 16 more sat at 659.5 to 662.9 ps on one
# leaf buffer behind a slew split. The round had read the top's latest
# register at 664.4 ps, 8.5 ps before the final extraction.
#
# So, after the balance and before the repair, every top clk register is
# held inside the partitions' union window at SS, and no later than the
# union's earliest pin plus the 90 ps that the clocking budget of the
# specification gives the skew across the hierarchy at SS, less a guard of
# 12 ps (the round's 8.5 ps under-read and some room). A partition's window
# is its clock pin's arrival plus its own earliest and latest insertion
# delay (partition_latency); on S8's final top that read 564.7 to 663.9 ps,
# where flat timing read the slices' pins at 560.0 to 650.9 ps, so the
# union's latest alone would have let the top end 13 ps past the slices.
# A late register's leaf driver, if it is a pad of the tree step or of this
# round (top_clock_pad_*, port_clock_pad_*), is taken out when its loads,
# moved earlier by its own delay, stay 10 ps inside the union's earliest
# pin and within 35 ps of the port registers' mean, since a pad only
# delays. Any other leaf driver steps one threshold
# faster; where it has none left, the buffer that feeds it does, if that
# buffer drives no more than four clock pins. Hold is then repaired by the
# round as before, and the flat timing check reads the result.
set top_window_budget 90.0
set top_window_late_guard 12.0
set top_window_early_guard 10.0

proc top_window_bounds {} {
  set low_bound ""
  set high_bound ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $::sram_master} { continue }
    lassign [partition_latency [[$inst getMaster] getName] clk ss] low mean high
    set pin [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    set low [expr {$pin + $low}]
    set high [expr {$pin + $high}]
    if {$low_bound eq "" || $low < $low_bound} { set low_bound $low }
    if {$high_bound eq "" || $high > $high_bound} { set high_bound $high }
  }
  if {$low_bound eq ""} { error "top window: no partitions found" }
  return [list $low_bound $high_bound]
}

proc top_clock_registers {} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
    set pin [get_pins [$inst getName]/CLK]
    set clocks [get_property $pin clocks]
    if {$clocks eq "" || [get_property $clocks name] ne "clk"} { continue }
    lappend rows [list $inst [get_property $pin arrival_max_rise]]
  }
  return $rows
}

# clock_driver is defined in flow/eco.tcl, which the window calls into.

proc pin_delay {inst} {
  set in [get_property [get_pins [$inst getName]/A] arrival_max_rise]
  set out [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
  return [expr {$out - $in}]
}

proc top_window {} {
  set block [ord::get_db_block]
  lassign [top_window_bounds] low high
  set late [expr {min($high, $low + $::top_window_budget) - $::top_window_late_guard}]
  set early [expr {$low + $::top_window_early_guard}]
  # Nor may a pad's removal take a port register more than 35 ps before the
  # port registers' mean, the bound of the port clock step above.
  if {[info exists ::port_clocks] && [llength $::port_clocks] > 0} {
    set port_arrivals [lmap entry $::port_clocks {get_property [lindex $entry 1] arrival_max_rise}]
    set port_mean [expr {[tcl::mathop::+ {*}$port_arrivals] / [llength $port_arrivals]}]
    set early [expr {max($early, $port_mean - 35.0)}]
  }
  set steps 0
  set removed 0
  for {set round 0} {$round < 4} {incr round} {
    set rows [top_clock_registers]
    set arrivals [lsort -real [lmap row $rows {lindex $row 1}]]
    puts [format "top window round %d: partitions %.1f to %.1f ps, top registers %.1f to %.1f ps, late bound %.1f" \
      $round $low $high [lindex $arrivals 0] [lindex $arrivals end] $late]
    # Each late register's leaf driver, once.
    set drivers {}
    set over 0
    foreach row $rows {
      lassign $row inst arrival
      if {$arrival <= $late} { continue }
      incr over
      set driver [clock_driver [[$inst findITerm CLK] getNet]]
      if {$driver ne "" && [lsearch -exact $drivers $driver] < 0} { lappend drivers $driver }
    }
    if {$over == 0} { break }
    set changed 0
    foreach driver $drivers {
      set name [$driver getName]
      if {![string match BUF* [[$driver getMaster] getName]]} {
        puts "top window round $round: $name ([[$driver getMaster] getName]) is no buffer, left as it is"
        continue
      }
      set output [[$driver findITerm Y] getNet]
      set input [[$driver findITerm A] getNet]
      # A pad only delays: a late one goes first.
      if {[string match top_clock_pad_* $name] || [string match port_clock_pad_* $name]} {
        set loads {}
        set earliest ""
        foreach iterm [$output getITerms] {
          if {[$iterm isOutputSignal]} { continue }
          lappend loads $iterm
          set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
          if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
        }
        set delay [pin_delay $driver]
        if {$earliest - $delay >= $early} {
          puts [format "top window round %d: %s taken out (%.1f ps), %d loads back on %s" \
            $round $name $delay [llength $loads] [$input getName]]
          odb::dbInst_destroy $driver
          foreach iterm $loads { $iterm connect $input }
          odb::dbNet_destroy $output
          incr removed
          set changed 1
          continue
        }
      }
      if {[faster_master [[$driver getMaster] getName]] ne ""} {
        $driver swapMaster [[ord::get_db] findMaster [faster_master [[$driver getMaster] getName]]]
        puts "top window round $round: $name to [[$driver getMaster] getName]"
        incr steps
        set changed 1
        continue
      }
      # The buffer that feeds a leaf driver with no faster threshold.
      set feeder [clock_driver $input]
      if {$feeder ne "" && [string match BUF* [[$feeder getMaster] getName]] &&
          [faster_master [[$feeder getMaster] getName]] ne ""} {
        set fanout 0
        foreach iterm [[[$feeder findITerm Y] getNet] getITerms] {
          if {![$iterm isOutputSignal]} { incr fanout }
        }
        if {$fanout <= 4} {
          $feeder swapMaster [[ord::get_db] findMaster [faster_master [[$feeder getMaster] getName]]]
          puts "top window round $round: [$feeder getName] (feeds $name) to [[$feeder getMaster] getName]"
          incr steps
          set changed 1
          continue
        }
      }
      puts "top window round $round: $name has no step left"
    }
    if {!$changed} { break }
    reestimate
  }
  set rows [top_clock_registers]
  set arrivals [lsort -real [lmap row $rows {lindex $row 1}]]
  puts [format "top window: %d threshold steps, %d pads taken out, top registers %.1f to %.1f ps against %.1f to %.1f" \
    $steps $removed [lindex $arrivals 0] [lindex $arrivals end] $low $high]
  return [list $steps $removed]
}

# The window runs once, just before the round's repair_design (the first
# repair after the hierarchy balance), and the constraints are read again
# after it, since the port budgets count from the register nearest the mean.
rename repair_design ::top_eco_repair_design
proc repair_design {args} {
  if {![info exists ::top_window_done]} {
    set ::top_window_done [top_window]
    reread_constraints
  }
  ::top_eco_repair_design {*}$args
}

source [file join [file dirname [info script]] eco.tcl]
