source [file dirname [info script]]/../flow/common.tcl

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

read_kit {*}[partition_lefs]
read_corners {ss ff} [partition_libs]
read_db $::env(ODB)
set block [ord::get_db_block]

# CONSTRAINTS
# Any STA message while the SDC is read fails the run, an object that
# matches nothing above all.
utl::teeStringBegin
set sdc_error [catch {read_sdc $::env(SDC)} sdc_result]
set sdc_log [utl::teeStringEnd]
set sdc_messages [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $sdc_log]
verdict sdc_read [expr {!$sdc_error}] [expr {$sdc_error ? $sdc_result : $::env(SDC)}]
verdict sdc_matches [expr {[llength $sdc_messages] == 0}] \
  "[llength $sdc_messages] STA messages [lrange $sdc_messages 0 4]"

set_parasitics
estimate_parasitics -placement

utl::teeStringBegin
set setup_clean [check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay \
  -no_output_delay -multiple_clock -loops -generated_clocks]
set setup_log [utl::teeStringEnd]
set setup_lines [regexp -all -inline -line {^\S.*$} $setup_log]
verdict check_setup [expr {$setup_clean && [llength $setup_lines] == 0}] \
  "[llength $setup_lines] findings [lrange $setup_lines 0 4]"

# Unconstrained endpoints are outputs and data inputs only. Clock pins show
# up behind the clock gates, and unread SRAM outputs end paths that go
# nowhere, so both are left out.
sta::redirect_string_begin
report_checks -unconstrained -path_delay max -path_group unconstrained -format end \
  -group_path_count 100000 -endpoint_path_count 1
set unconstrained_log [sta::redirect_string_end]
set unconstrained {}
set unparsed {}
foreach line [split $unconstrained_log "\n"] {
  if {![regexp {\((MET|VIOLATED)\)} $line]} { continue }
  if {![regexp {^(\S+) .*\sINF\s} $line -> endpoint]} {
    lappend unparsed $line
    continue
  }
  if {[string first / $endpoint] < 0} {
    lappend unconstrained $endpoint
    continue
  }
  set pin [get_pins $endpoint]
  if {[get_property $pin direction] eq "input" && ![get_property $pin is_clock]} {
    lappend unconstrained $endpoint
  }
}
verdict unconstrained_paths [expr {[llength $unconstrained] == 0 && [llength $unparsed] == 0}] \
  "[llength $unconstrained] unconstrained endpoints [lrange $unconstrained 0 4], [llength $unparsed] rows unread"

# MACROS
# Placed and fixed, inside the die, on the manufacturing grid, clear of each
# other and of the rows.
set die [$block getDieArea]
set grid_step [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set illegal {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER PLACED}} { lappend illegal "$name unplaced" }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} { lappend illegal "$name outside the die" }
  lassign [$inst getLocation] x y
  if {$x % $grid_step || $y % $grid_step} { lappend illegal "$name off the manufacturing grid" }
  if {[$inst getOrient] ni {R0 MX MY R180}} { lappend illegal "$name turned [$inst getOrient]" }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend illegal "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
foreach row [$block getRows] {
  set rbox [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$rbox xMin] < [$box xMax] && [$box xMin] < [$rbox xMax] && [$rbox yMin] < [$box yMax] && [$box yMin] < [$rbox yMax]} {
      lappend illegal "[$row getName] runs under [$inst getName]"
    }
  }
}
verdict macros_legal [expr {[llength $macros] > 0 && [llength $illegal] == 0}] \
  "[llength $macros] macros, [llength $illegal] findings [lrange $illegal 0 4]"

# SUPPLY PINS
# Every supply pin is on VDD or VSS, and every macro supply pin carries at
# least one via of the grid.
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} { continue }
    set net [$iterm getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply_connected [expr {[llength $loose] == 0}] "[llength $loose] supply pins off their net [lrange $loose 0 4]"

proc via_boxes {net_name} {
  set boxes {}
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { continue }
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getBlockVia] }
      lappend boxes [list [[$via getBottomLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}
set vias(VDD) [via_boxes VDD]
set vias(VSS) [via_boxes VSS]

# A grid via on the pin's layer inside the macro lands on one of its rails,
# since the macro's own rails are the only shapes of the net there.
set dry {}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} { continue }
    set net [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    set pin_shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set pin_layer [[$pin_shape getTechLayer] getName]
    set box [$iterm getBBox]
    set reached 0
    foreach via $vias($net) {
      lassign $via via_layer vx0 vy0 vx1 vy1
      if {$via_layer eq $pin_layer && $vx0 < [$box xMax] && [$box xMin] < $vx1 && $vy0 < [$box yMax] && [$box yMin] < $vy1} {
        set reached 1
        break
      }
    }
    if {!$reached} { lappend dry "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
verdict macro_supply_vias [expr {[llength $dry] == 0}] "[llength $dry] macro supply pins without a via [lrange $dry 0 4]"

foreach net {VDD VSS} {
  set grid_error [catch {check_power_grid -net $net -floorplanning} grid_result]
  verdict grid_$net [expr {!$grid_error}] [expr {$grid_error ? $grid_result : "fixed instances and shapes connected"}]
}

puts "ci_flow_check: $passed passed, $failed failed"
exit [expr {$failed > 0}]
