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

# SRAM BRANCHES
# They follow the balance step, which moved the registers' mean 25 ps later
# in the slice, so that the targets start from the final mean.
# Each SRAM gets a chain of BUFx12 of its own from the clock port, laid on
# the line from the pin to its clock pins. A tap on a net of the tree would
# slow every register below that net: in hsr_coarse such taps left the free
# registers 40 ps late. The target first is the registers' mean arrival at
# SS. It then moves earlier by half the difference between the SRAM's write
# and read setup slack, because the read paths are the longest in both
# partitions, and never later than the mean, since every ps later costs a
# ps of hold buffering on some 200 inputs. It is never earlier than 30 ps
# before the mean either, because the SRAM pins count in the 100 ps of skew
# across the hierarchy. The slacks read here come before timing repair, which
# takes most of the read paths' miss. A buffer is taken as 30 ps, and so is
# the clock port's own input slope.
proc port_center_of {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set sram_early_limit 30.0
set chain_master [[ord::get_db] findMaster $clock_buffer]
set root_net [$block findNet $sram_root]
lassign [port_center_of $sram_root] root_x root_y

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

# Rebuilds the chain of one SRAM with the given number of buffers.
proc sram_chain {inst length} {
  global block chain_master root_net root_x root_y sram_clock_pins chains chain_count
  set name [$inst getName]
  if {[dict exists $chains $name]} {
    foreach buffer [dict get $chains $name] {
      set net [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
    }
  }
  foreach pin $sram_clock_pins { [$inst findITerm $pin] disconnect }
  set box [[$inst findITerm [lindex $sram_clock_pins 0]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set net $root_net
  set buffers {}
  for {set stage 1} {$stage <= $length} {incr stage} {
    set index [incr chain_count]
    set buffer [odb::dbInst_create $block $chain_master sram_clock_${index}]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block sram_clock_${index}]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    set share [expr {double($stage) / $length}]
    $buffer setLocation [expr {round($root_x + $share * ($x - $root_x))}] [expr {round($root_y + $share * ($y - $root_y))}]
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
  }
  foreach pin $sram_clock_pins { [$inst findITerm $pin] connect $net }
  dict set chains $name $buffers
}

lassign [register_arrivals $sram_root] arrivals target free_offset
set root_arrival 30.0
set chains {}
set chain_count 0
foreach inst $srams {
  sram_chain $inst [expr {max(1, round(($target - $root_arrival) / $stage_delay))}]
}
detailed_placement
estimate_parasitics -placement

# Own targets, then two rounds of correction from the measured arrivals.
foreach inst $srams {
  set pin [$inst findITerm [lindex $sram_clock_pins 0]]
  set read [sram_slack $inst output]
  set write [sram_slack $inst input]
  set own_target $target
  if {$read ne "" && $write ne ""} {
    set own_target [expr {min($target, [pin_arrival $pin] - min(200.0, ($write - $read) / 2.0))}]
  }
  set own_target [expr {max($own_target, $target - $sram_early_limit)}]
  dict set targets [$inst getName] $own_target
  puts [format "sram clock: %s read slack %.1f, write slack %.1f, target %.1f ps" [$inst getName] $read $write $own_target]
}
for {set round 0} {$round < 2} {incr round} {
  foreach inst $srams {
    set error [expr {[dict get $targets [$inst getName]] - [pin_arrival [$inst findITerm [lindex $sram_clock_pins 0]]]}]
    set length [llength [dict get $chains [$inst getName]]]
    set change [expr {round($error / $stage_delay)}]
    if {$change != 0} { sram_chain $inst [expr {max(1, $length + $change)}] }
  }
  detailed_placement
  estimate_parasitics -placement
}
foreach inst $srams {
  puts [format "sram clock: %s at %.1f ps through %d buffers" [$inst getName] \
    [pin_arrival [$inst findITerm [lindex $sram_clock_pins 0]]] [llength [dict get $chains [$inst getName]]]]
}

write_db $out_dir/5_2_tree.odb

set pre_setup [sta::worst_slack -max -scene ss]
set pre_hold  [sta::worst_slack -min -scene ff]
puts [format "cts before repair: setup_wns_ss_ps %.1f hold_wns_ff_ps %.1f" $pre_setup $pre_hold]

# DESIGN REPAIR
# scan_en is constant in either mode and so was left alone in placement.
# Free here, its 5,400 loads get a buffer tree like any other net.
repair_design
stage_log "design repair"

# TIMING REPAIR
# Hold keeps 5 ps here and 8 ps after global routing, for the top, where a
# partition's hold reads a few ps worse than alone.
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 10 -verbose
stage_log "setup repair"
repair_timing -hold -hold_margin 5 -max_utilization 70 -max_buffer_percent 40 -verbose
stage_log "hold repair"
detailed_placement
optimize_mirroring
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
