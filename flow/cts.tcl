source [file dirname [info script]]/common.tcl
set_thread_count 6

read_kit
read_corners {ss ff}
read_db $out_dir/5_1_scan.odb

# scan_en is left free here and in routing, so that hold repair sees the
# shift paths along with the functional ones.
set ::scan_en_free 1
read_sdc $::env(SDC)
# Both modes hold scan_en still, and its budgets on clk and ring_clk would
# otherwise be read as a crossing between the two.
set_false_path -from [get_ports scan_en]
set_parasitics
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set report_dir $out_dir/backend_logs
file mkdir $report_dir

proc report_to {file args} {
  sta::redirect_file_begin $file
  uplevel 1 $args
  sta::redirect_file_end
}

# Insertion delay and skew over the registers alone, SRAM pins left out.
proc register_latency {clock property} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
    set pin [get_pins [$inst getName]/CLK]
    if {[get_property [get_property $pin clocks] name] ne $clock} { continue }
    lappend arrivals [get_property $pin $property]
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [format "%.1f %.1f %.1f" [lindex $arrivals 0] $mean [lindex $arrivals end]]
}

# SRAM CLOCKS
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers. Their clock pins come off the clock before
# the tree is built and get a buffer of their own after it.
set sram_clock_pins {wclk rclk}
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} { continue }
  foreach pin $sram_clock_pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} { error "cts: [$inst getName]/$pin is not connected" }
    set sram_root [[$iterm getNet] getName]
    $iterm disconnect
  }
  lappend srams $inst
}

# TREE
# Clusters of up to 30 sinks within 60 um bring the free registers' tree
# closer to the gated ones. In the slice the stock clustering left the free
# registers 38 ps after the gated ones, and these settings 18 ps.
set clock_buffer BUFx12_ASAP7_75t_$primary_vt
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
  -repair_clock_nets
stage_log "clock tree"

# PROPAGATED CLOCKS
# Port budgets now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement

# CLOCK HELPERS
proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc driver_pin_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return NULL
}

proc pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc gated {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set hop 0} {$hop < 32} {incr hop} {
    set driver [driver_pin $net]
    if {$driver eq "NULL"} { return 0 }
    set source [$driver getInst]
    if {[string match ICG* [[$source getMaster] getName]]} { return 1 }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

proc gates_below {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return 1 }
    if {[string match BUF* $master] && [gates_below [[$inst findITerm Y] getNet]]} { return 1 }
  }
  return 0
}

# Register arrivals at SS on one clock, with their mean and the mean of the
# free (ungated) ones less the overall mean.
proc register_arrivals {clock} {
  set arrivals {}
  set free {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
    set pin [get_pins [$inst getName]/CLK]
    if {[get_property [get_property $pin clocks] name] ne $clock} { continue }
    set arrival [get_property $pin arrival_max_rise]
    dict set arrivals [$inst getName] $arrival
    if {![gated $inst]} { lappend free $arrival }
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set free_offset [expr {[llength $free] ? [tcl::mathop::+ {*}$free] / [llength $free] - $mean : 0.0}]
  return [list $arrivals $mean $free_offset]
}

# BRANCH BALANCE
# The builder balances gated branches coarsely. In hsr_coarse it left one
# net of registers behind a gate 55 ps before the mean, where a port
# register may be 45 ps (5% of the period) off it. Delay buffers that feed
# free registers alone come out while those stay more than 25 ps late, and
# the registers of a net that are more than 25 ps early move behind buffers.
set balance_limit 25.0
set stage_delay 30.0

lassign [register_arrivals $sram_root] arrivals mean free_offset
puts [format "balance: free registers %+.1f ps from the mean of %.1f ps" $free_offset $mean]
set removed 0
while {$free_offset > $balance_limit} {
  set trunk {}
  foreach inst [$block getInsts] {
    if {[string match delaybuf* [$inst getName]] && ![gates_below [[$inst findITerm Y] getNet]]} {
      set trunk $inst
      break
    }
  }
  if {$trunk eq ""} { break }
  set input_net [[$trunk findITerm A] getNet]
  set output_net [[$trunk findITerm Y] getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  odb::dbInst_destroy $trunk
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbNet_destroy $output_net
  incr removed
  estimate_parasitics -placement
  lassign [register_arrivals $sram_root] arrivals mean free_offset
}

set pad_master [[ord::get_db] findMaster $clock_buffer]
set pads 0
set padded 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} { continue }
  set sinks {}
  set leaf {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[dict exists $arrivals $name]} {
      lappend sinks $iterm
      lappend leaf [dict get $arrivals $name]
    }
  }
  if {[llength $leaf] == 0} { continue }
  set early [expr {$mean - [tcl::mathop::+ {*}$leaf] / [llength $leaf]}]
  if {$early <= $balance_limit} { continue }

  # Only the registers move behind the pads, so that branches below the
  # net keep their time.
  lassign [[[lindex $sinks 0] getInst] getLocation] x y
  set chain $net
  for {set count 0} {$count < max(1, round($early / $stage_delay))} {incr count} {
    set pad [odb::dbInst_create $block $pad_master clock_pad_$pads]
    [$pad findITerm A] connect $chain
    set chain [odb::dbNet_create $block clock_pad_$pads]
    $chain setSigType CLOCK
    [$pad findITerm Y] connect $chain
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    incr pads
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $chain
  }
  incr padded
}
detailed_placement
estimate_parasitics -placement
lassign [register_arrivals $sram_root] arrivals mean free_offset
puts [format "balance: %d trunk buffers out, %d nets padded with %d buffers, free registers %+.1f ps from %.1f ps" \
  $removed $padded $pads $free_offset $mean]

# CLOCK SLEW
# Leaf nets whose farthest registers read over 62 ps at SS are split
# (split_slow_clock_nets in common.tcl), ahead of the SRAM taps, which
# read the registers' mean. Only register pins count: a split of a trunk
# net puts whole subtrees behind the new buffer after the balance step, and
# in run S19 that left 1,800 window registers about 80 ps late.
puts "clock slew: [split_slow_clock_nets 62.0 3 * {estimate_parasitics -placement} 0 1] nets split"

# SRAM BRANCHES
# They follow the balance step, so that the targets start from the final
# mean. The target first is the registers' mean arrival at SS. It then
# moves earlier by half the difference between the SRAM's write and read
# setup slack, because the read paths are the longest in both partitions,
# and never later than the mean, since every ps later costs a ps of hold
# buffering on some 200 inputs. It is never earlier than 30 ps before the
# mean either, because the SRAM pins count in the 100 ps of skew across the
# hierarchy. The slacks read here come before timing repair, which takes
# most of the read paths' miss.
#
# Each SRAM's clock pins hang on an ungated net of the register tree
# through one buffer beside the SRAM, so that once routed they move with
# the registers' own wires. Chains of BUFx12 from the clock port stepped in
# 30 ps and came out up to 54 ps earlier once routed (run F1: 329.6 ps
# against 383.9 estimated), which gave 108.8 ps of skew with the SRAM pins.
# The tap net and the buffer's size are chosen by trial, nearest the
# target on placement estimates.
set sram_early_limit 30.0
set tap_masters {}
foreach size {x10 x16f x8} {
  lappend tap_masters [[ord::get_db] findMaster BUF${size}_ASAP7_75t_$primary_vt]
}
set tap_default [[ord::get_db] findMaster $clock_buffer]

proc sram_slack {inst direction} {
  global sram_clock_pins
  set worst ""
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == $direction"] {
    if {[lindex [split [get_full_name $pin] /] end] in $sram_clock_pins} { continue }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || abs($slack) > 1e6} { continue }
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc net_gated {net} {
  for {set hop 0} {$hop < 32} {incr hop} {
    set driver [driver_pin $net]
    if {$driver eq "NULL"} { return 0 }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} { return 1 }
    if {![string match BUF* $master]} { return 1 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

proc net_distance {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best} { set best $distance }
  }
  return [um $best]
}

# Ungated clock nets with a buffer driver, and their driver's arrival.
set tap_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [net_gated $net]} { continue }
  set driver [driver_pin $net]
  if {$driver eq "NULL"} { continue }
  dict set tap_nets [$net getName] [pin_arrival $driver]
}
puts "sram clock: [dict size $tap_nets] ungated tree nets to tap"

proc try_tap {buffer net_name master clock_pin} {
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [[ord::get_db_block] findNet $net_name]
  $buffer swapMaster $master
  estimate_parasitics -placement
  return [pin_arrival $clock_pin]
}

lassign [register_arrivals $sram_root] arrivals target free_offset
set tap_count 0
foreach inst $srams {
  set name [$inst getName]
  set clock_pin [$inst findITerm [lindex $sram_clock_pins 0]]
  set x 0
  set y 0
  foreach pin $sram_clock_pins {
    set box [[$inst findITerm $pin] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $sram_clock_pins]}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $sram_clock_pins]}]
  }
  set buffer [odb::dbInst_create $block $tap_default sram_clock_tap_$tap_count]
  set branch [odb::dbNet_create $block sram_clock_tap_$tap_count]
  $branch setSigType CLOCK
  incr tap_count
  [$buffer findITerm Y] connect $branch
  foreach pin $sram_clock_pins { [$inst findITerm $pin] connect $branch }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  # The tap's own delay is most of 80 ps, since the SRAM's two clock pins
  # load it with 50 fF. It is measured on the nearest tree net, where the
  # SRAM's own target is read as well. The net whose driver comes that much
  # ahead of the target is tried next, then the neighbouring buffer sizes.
  # A trial times the whole block again, so there are at most six.
  set candidates {}
  dict for {net_name arrival} $tap_nets {
    set distance [net_distance [$block findNet $net_name] $x $y]
    if {$distance <= 40.0} { lappend candidates [list $net_name $distance $arrival] }
  }
  if {[llength $candidates] == 0} { error "cts: no tree net within 40 um of $name" }
  set nearest [lindex [lsort -real -index 1 $candidates] 0]
  [$buffer findITerm A] connect [$block findNet [lindex $nearest 0]]
  set arrival [try_tap $buffer [lindex $nearest 0] $tap_default $clock_pin]
  set read [sram_slack $inst output]
  set write [sram_slack $inst input]
  set own_target $target
  if {$read ne "" && $write ne ""} {
    set own_target [expr {min($target, $arrival - min(200.0, ($write - $read) / 2.0))}]
  }
  set own_target [expr {max($own_target, $target - $sram_early_limit)}]
  set best [list [expr {abs($arrival - $own_target)}] [lindex $nearest 0] $tap_default]
  set tap_delay [expr {$arrival - [lindex $nearest 2]}]
  set ranked {}
  foreach candidate $candidates {
    lassign $candidate net_name distance driver
    set guess [expr {abs($driver + $tap_delay - $own_target) + 0.5 * $distance}]
    lappend ranked [list $net_name $guess]
  }
  foreach candidate [lrange [lsort -real -index 1 $ranked] 0 1] {
    if {[lindex $candidate 0] eq [lindex $best 1]} { continue }
    set error [expr {abs([try_tap $buffer [lindex $candidate 0] $tap_default $clock_pin] - $own_target)}]
    if {$error < [lindex $best 0]} { set best [list $error [lindex $candidate 0] $tap_default] }
  }
  foreach master $tap_masters {
    if {[lindex $best 0] < 3.0} { break }
    if {$master eq $tap_default} { continue }
    set error [expr {abs([try_tap $buffer [lindex $best 1] $master $clock_pin] - $own_target)}]
    if {$error < [lindex $best 0]} { set best [list $error [lindex $best 1] $master] }
  }
  lassign $best error net_name master
  try_tap $buffer $net_name $master $clock_pin
  puts [format "sram clock: %s read slack %.1f, write slack %.1f, target %.1f ps, tap on %s through %s, %.1f ps off" \
    $name $read $write $own_target $net_name [$master getName] $error]
}
detailed_placement
estimate_parasitics -placement
foreach inst $srams {
  puts [format "sram clock: %s at %.1f ps" [$inst getName] \
    [pin_arrival [$inst findITerm [lindex $sram_clock_pins 0]]]]
}
puts [format "sram clock: registers %s ps (min mean max)" [register_latency $sram_root arrival_max_rise]]

write_db $out_dir/5_2_tree.odb

set pre_setup [sta::worst_slack -max -scene ss]
set pre_hold  [sta::worst_slack -min -scene ff]
puts [format "cts before repair: setup_wns_ss_ps %.1f hold_wns_ff_ps %.1f" $pre_setup $pre_hold]

# DESIGN REPAIR
# scan_en is constant in either mode and so was left alone in placement.
# Free here, its 5,400 loads get a buffer tree like any other net. Nets of
# up to 87 loads behind the placement's buffers reached 363 ps of extracted
# slew against 320 (run F1), so fanout is capped at 24 and slew keeps 15%
# inside the limit.
set_max_fanout 24 [current_design]
repair_design -slew_margin 15 -cap_margin 10
stage_log "design repair"

# TIMING REPAIR
# Hold keeps 5 ps here and 8 ps after global routing, for the top, where a
# partition's hold reads a few ps worse than alone.
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 10 -verbose
stage_log "setup repair"
free_hold_delay_cells
repair_timing -hold -hold_margin 5 -max_utilization 70 -max_buffer_percent 40 -verbose
stage_log "hold repair"
detailed_placement
# optimize_mirroring is left out. From one legalized database it flipped
# three cells differently in one of four runs (run D1), and the change
# reached every later stage.
check_placement -verbose
global_connect
estimate_parasitics -placement

# REPORTS
report_to $report_dir/cts_skew.rpt report_clock_skew -setup -scenes ss -digits 1
report_to $report_dir/cts_skew_hold.rpt report_clock_skew -hold -scenes ff -digits 1
report_to $report_dir/cts_latency.rpt report_clock_latency -scenes ss -digits 1
report_to $report_dir/cts_setup_ss.rpt report_checks -path_delay max -group_path_count 20 -scenes ss \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_to $report_dir/cts_hold_ff.rpt report_checks -path_delay min -group_path_count 20 -scenes ff -digits 1
report_to $report_dir/cts_scan_hold_ff.rpt report_checks -path_delay min -to [get_pins -hierarchical */SI] \
  -group_path_count 5 -scenes ff -digits 1
report_to $report_dir/cts_drv.rpt report_check_types -max_slew -max_capacitance -max_fanout -violators

set clock_cells 0
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} { continue }
  incr cells
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  set output [driver_pin_of $inst]
  if {$output ne "NULL" && [[$output getNet] getSigType] eq "CLOCK" && [string match BUF* [$master getName]]} {
    incr clock_cells
  }
}

set summary [open $report_dir/cts_summary.rpt w]
puts $summary "level $level"
puts $summary [format "setup_wns_ss_ps %.1f" [sta::worst_slack -max -scene ss]]
puts $summary [format "setup_tns_ss_ps %.1f" [sta::total_negative_slack -max -scene ss]]
puts $summary [format "hold_wns_ff_ps %.1f" [sta::worst_slack -min -scene ff]]
puts $summary "cells $cells"
puts $summary "clock_tree_cells $clock_cells"
foreach clock {clk ring_clk} {
  puts $summary "latency_${clock}_ss_ps [register_latency $clock arrival_max_rise]"
  puts $summary "latency_${clock}_ff_ps [register_latency $clock arrival_min_rise]"
}
puts $summary [format "cell_area_um2 %.1f" $cell_area]
close $summary
puts [exec cat $report_dir/cts_summary.rpt]
puts [exec cat $report_dir/cts_skew.rpt]
puts [exec cat $report_dir/cts_latency.rpt]

write_db $out_dir/5_2_cts.odb
stage_log "done"
