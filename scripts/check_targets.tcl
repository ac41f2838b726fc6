source [file dirname [info script]]/../flow/common.tcl

# LIMITS
set slvt_limit       32.0
set utilization_low  49.0
set utilization_high 55.0
set skew_limit       100.0
set partitions       {hsr_slice hsr_coarse}
set clock_stages     {5_2_cts 5_3_grt 5_4_route 6_final}
set sram_clock_pins  {wclk rclk}

set passed 0
set failed 0
proc verdict {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc finish {} {
  puts "check_targets: $::passed passed, $::failed failed"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

# Every figure goes on a line of its own: level, stage, name, value.
proc figure {name value} {
  puts "figure $::level $::stage $name $value"
}

set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : ""}]
set stage [file rootname [file tail $odb_file]]
if {$odb_file eq "" || ![file readable $odb_file]} {
  verdict database 0 "no database '$odb_file' for $level"
  finish
}

read_kit {*}[partition_lefs]
read_db $odb_file
set block [ord::get_db_block]
puts "check_targets: $level from $odb_file"

# THRESHOLD MIX
# Logic cells only. Taps, end caps, fill and decaps carry no logic.
set counts [dict create R 0 L 0 SL 0 other 0]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [$master isEndCap]} { continue }
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts other
  }
}
if {$cells == 0} {
  verdict slvt_share 0 "no standard cells in $odb_file"
} else {
  set slvt_share [expr {100.0 * [dict get $counts SL] / $cells}]
  figure cells $cells
  foreach flavour {R L SL} {
    figure cells_$flavour [dict get $counts $flavour]
  }
  figure slvt_share_pct [format %.1f $slvt_share]
  verdict slvt_share [expr {$slvt_share <= $slvt_limit && [dict get $counts other] == 0}] \
    [format "%.1f%% SLVT of %d cells, %d without a flavour, limit %.0f%%" \
       $slvt_share $cells [dict get $counts other] $slvt_limit]
}

# UTILIZATION
# Standard cells, taps and SRAMs over the core, as the partitions were sized.
# Fill and decaps are left out, so that a finished database reads the same.
# The top is judged by its partitions and reports its channels only.
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne $sram_master} { continue }
  if {[$master getType] eq "CORE_SPACER"} { continue }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
if {$level in $partitions} {
  set core [$block getCoreArea]
  set area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * $used / $area}]
  figure utilization_pct [format %.1f $utilization]
  verdict utilization [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] \
    [format "%.1f%% of the core, allowed %.0f to %.0f%%" $utilization $utilization_low $utilization_high]
} else {
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr {$area + [um [$box dx]] * [um [$box dy]]}]
  }
  if {$area > 0} {
    figure channel_utilization_pct [format %.1f [expr {100.0 * $used / $area}]]
  }
}

# CLOCK TREE
# Insertion delay and skew at SS over every register clock pin and SRAM clock
# pin of a clock. Wires are estimated from placement at the stages before
# the final one, as the back end's own clock reports are. The final database
# is read with its extraction: the estimates put the top's routed registers
# 30 to 40 ps late (run S15: 594.0 to 671.3 ps estimated, 562.3 to 631.7 ps
# extracted, the window that flat timing reads for the top's registers).
if {$stage ni $clock_stages} {
  puts "NOTE clock_tree: $stage is before the clock tree, skew not measured"
  finish
}

read_corners ss [partition_libs]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_parasitics
if {$stage eq "6_final"} {
  set spef $out_dir/views/$level.spef
  if {![file readable $spef]} {
    verdict parasitics 0 "no extraction '$spef' for the final database"
    finish
  }
  read_spef $spef
  puts "check_targets: wires extracted, $spef"
} else {
  estimate_parasitics -placement
  puts "check_targets: wires estimated from placement"
}

set sinks [dict create]
set unclocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(SDF|DFF|ASYNC_DFF)} $name]} {
    set pins [list [$inst getName]/CLK]
  } elseif {$name eq $sram_master} {
    set pins {}
    foreach pin $sram_clock_pins { lappend pins [$inst getName]/$pin }
  } else {
    continue
  }
  foreach pin_name $pins {
    set pin [get_pins $pin_name]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      lappend unclocked "$pin_name ([llength $clocks] clocks)"
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      lappend unclocked "$pin_name (no arrival)"
      continue
    }
    set kind [expr {$name eq $sram_master ? "sram" : "register"}]
    dict lappend sinks [get_property $clocks name] [list $arrival $kind]
  }
}

verdict clock_pins [expr {[dict size $sinks] > 0 && [llength $unclocked] == 0}] \
  "[dict size $sinks] clocks, [llength $unclocked] clock pins without one clock and an arrival [lrange $unclocked 0 4]"
dict for {clock entries} $sinks {
  set arrivals {}
  set registers {}
  set srams {}
  foreach entry $entries {
    lassign $entry arrival kind
    lappend arrivals $arrival
    if {$kind eq "sram"} { lappend srams $arrival } else { lappend registers $arrival }
  }
  set arrivals [lsort -real $arrivals]
  set low  [lindex $arrivals 0]
  set high [lindex $arrivals end]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set skew [expr {$high - $low}]
  figure ${clock}_register_pins [llength $registers]
  figure ${clock}_sram_pins [llength $srams]
  figure ${clock}_insertion_min_ps [format %.1f $low]
  figure ${clock}_insertion_mean_ps [format %.1f $mean]
  figure ${clock}_insertion_max_ps [format %.1f $high]
  foreach kind {register sram} {
    set group [set ${kind}s]
    if {[llength $group] == 0} { continue }
    set group_low [tcl::mathfunc::min {*}$group]
    set group_high [tcl::mathfunc::max {*}$group]
    figure ${clock}_${kind}_insertion_min_ps [format %.1f $group_low]
    figure ${clock}_${kind}_insertion_max_ps [format %.1f $group_high]
    figure ${clock}_${kind}_skew_ps [format %.1f [expr {$group_high - $group_low}]]
  }
  figure ${clock}_skew_ps [format %.1f $skew]

  # An ideal clock arrives everywhere at once, so a zero insertion delay
  # means that no tree was found, not a perfect one.
  verdict ${clock}_tree [expr {$high > 1.0}] [format "insertion %.1f to %.1f ps" $low $high]
  verdict ${clock}_skew [expr {$skew <= $skew_limit}] \
    [format "%.1f ps over %d pins, limit %.0f ps" $skew [llength $arrivals] $skew_limit]
}
finish
