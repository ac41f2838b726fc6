source [file dirname [info script]]/common.tcl
source $flow_dir/levels/$level.tcl
namespace upvar ::$level place_density place_density

read_kit {*}[partition_lefs]
read_corners {ss ff} [partition_libs]
read_db $out_dir/3_pdn.odb
read_sdc $::env(SDC)
set_parasitics
set_dont_use $dont_use_cells

set stop_after [expr {[info exists ::env(STOP_AFTER)] ? $::env(STOP_AFTER) : ""}]
set report_dir $out_dir/reports
file mkdir $report_dir

# PORT BUFFERS
# Synthesis buffers go first, then the ports get buffers of their own, so
# each partition pin sees one known load.
remove_buffers
buffer_ports -inputs -outputs

# PORT REGISTERS
# Registers that drive an edge's outputs are held in a strip along that edge,
# with the buffers and inverters between them and the pins. An abutted
# output leaves 30% of the cycle to the pin against 65% on the input side.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach {edge depth} [set ::${level}::port_strips] {
  set members {}
  set low  [um [$die yMax]]
  set high 0.0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} { continue }
    set box [$bterm getBBox]
    set on_edge [expr {$edge eq "E" ? [$box xMax] == [$die xMax] : [$box xMin] == [$die xMin]}]
    if {!$on_edge} { continue }
    set low  [expr {min($low, [um [$box yMin]])}]
    set high [expr {max($high, [um [$box yMax]])}]
    set net [$bterm getNet]
    for {set hop 0} {$hop < 6 && $net ne "NULL"} {incr hop} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq "NULL"} { break }
      set inst [$driver getInst]
      set cell [[$inst getMaster] getName]
      if {[string match SDFH* $cell]} { lappend members $inst; break }
      if {![regexp {^(BUF|INV)} $cell]} { break }
      lappend members $inst
      set net [[$inst findITerm A] getNet]
    }
  }
  if {[llength $members] == 0} { continue }
  set core [$block getCoreArea]
  set x0 [expr {$edge eq "E" ? [$core xMax] - [dbu $depth] : [$core xMin]}]
  set x1 [expr {$edge eq "E" ? [$core xMax] : [$core xMin] + [dbu $depth]}]
  set y0 [expr {max([$core yMin], [dbu [expr {$low - 2.0}]])}]
  set y1 [expr {min([$core yMax], [dbu [expr {$high + 2.0}]])}]
  set region [odb::dbRegion_create $block port_registers_$edge]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region port_registers_$edge]
  # Members join the group in the order of their names. The legalizer takes
  # a group's cells in the order of its list, and a list sorted by the Tcl
  # handles (memory addresses) differed between two runs of the same inputs
  # and placed the strip's cells differently (runs S11, S12 and S14).
  set by_name [dict create]
  foreach inst $members { dict set by_name [$inst getName] $inst }
  foreach name [lsort [dict keys $by_name]] { $group addInst [dict get $by_name $name] }
  puts "port registers: [dict size $by_name] cells in a $depth um strip on edge $edge"
}

# PORT DELAY CHAINS
# A level may name nets that get a fixed chain of delay cells next to their
# pin, in the pin's row, before global placement. Each chain is placed in
# signal order from the given x eastward, past taps and earlier chains, FIRM
# and dont_touch with the nets into its cells, so that neither placement nor
# repair moves or resizes it. Repair can still buffer the chain's output net.
if {[info procs ::${level}::delay_chains] ne ""} {
  set occupied [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set chain_insts {}
  set chain_nets {}
  foreach {net y x0 cells} [::${level}::delay_chains $block] {
    set row NULL
    foreach candidate [$block getRows] {
      set box [$candidate getBBox]
      if {[$box yMin] <= [dbu $y] && [$box yMax] > [dbu $y] && [$box xMin] <= [dbu $x0] && [$box xMax] > [dbu $x0]} {
        set row $candidate
      }
    }
    if {$row eq "NULL"} { error "delay chains: no row at $x0 $y for [$net getName]" }
    set row_box [$row getBBox]
    set row_y [$row_box yMin]
    foreach cell $cells {
      set master [[ord::get_db] findMaster $cell]
      set x [expr {max([$row_box xMin], [dbu $x0])}]
      set width [$master getWidth]
      set moved 1
      while {$moved} {
        set moved 0
        foreach span [expr {[dict exists $occupied $row_y] ? [dict get $occupied $row_y] : {}}] {
          lassign $span low high
          if {$low < $x + $width && $high > $x} { set x $high; set moved 1 }
        }
      }
      if {$x + $width > [$row_box xMax]} { error "delay chains: row at $y is full for [$net getName]" }
      set before [$net getName]
      insert_buffer -net $before -buffer_cell $cell -buffer_name delay_chain_ -net_name delay_chain_net_
      set inst NULL
      foreach iterm [$net getITerms] {
        if {[string match delay_chain_* [[$iterm getInst] getName]] && [[$iterm getInst] getPlacementStatus] ne "FIRM"} {
          set inst [$iterm getInst]
        }
      }
      if {$inst eq "NULL"} { error "delay chains: no cell inserted on $before" }
      $inst setOrient [$row getOrient]
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      lappend chain_insts [$inst getName]
      lappend chain_nets [[[$inst findITerm A] getNet] getName]
      dict lappend occupied $row_y [list $x [expr {$x + $width}]]
      set net [[$inst findITerm Y] getNet]
    }
  }
  set_dont_touch [get_cells $chain_insts]
  set_dont_touch [get_nets $chain_nets]
  puts "delay chains: [llength $chain_insts] cells"
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left 1 -pad_right 1
global_connect
estimate_parasitics -placement
stage_log "global placement"
write_db $out_dir/3_5_gpl.odb
if {$stop_after eq "gpl"} {
  puts [format "gpl setup_wns_ss_ps %.1f" [sta::worst_slack -max -scene ss]]
  stage_log "done"
  exit
}

# DESIGN REPAIR
# Tie cells are spread, a few loads each. The scan tie net feeds every SI
# until the chains are stitched, and its cells go with the stitching. Slew
# keeps 15% inside the limit, because extracted slew came out up to 13%
# over it behind this step's buffers (run F1).
repair_design -slew_margin 15 -cap_margin 10
repair_tie_fanout -separation 2 -max_fanout 16 $tielo_cell/L
repair_tie_fanout -separation 2 -max_fanout 16 TIEHIx1_ASAP7_75t_$primary_vt/H
detailed_placement
estimate_parasitics -placement
stage_log "design repair"

# TIMING REPAIR
# Setup at SS first, then hold at FF, with margin left for the clock tree.
# The hold repair may use the HB delay cells where the level allows them
# (free_hold_delay_cells in common.tcl).
repair_timing -setup -repair_tns 100 -max_passes 10 -verbose
stage_log "setup repair"
free_hold_delay_cells
repair_timing -hold -hold_margin 10 -verbose
stage_log "hold repair"
detailed_placement
# optimize_mirroring is left out. From one legalized database it flipped
# three cells differently in one of four runs (run D1), and the change
# reached every later stage.
check_placement -verbose
global_connect
estimate_parasitics -placement

# REPORTS
proc report_to {file args} {
  sta::redirect_file_begin $file
  uplevel 1 $args
  sta::redirect_file_end
}

set setup_wns [sta::worst_slack -max -scene ss]
set setup_tns [sta::total_negative_slack -max -scene ss]
set hold_wns  [sta::worst_slack -min -scene ff]
# Cell count and area leave out taps and macros. Utilization counts cells,
# taps and SRAMs over the core. The top's own cells live in the channels, so
# there it is taken over the rows and the partitions are left out.
set cells 0
set cell_area 0.0
set used_area 0.0
set flavours [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock] && [$master getName] ne $sram_master} { continue }
  set used_area [expr {$used_area + $area}]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} { continue }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} { dict incr flavours $flavour }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {[llength [partition_lefs]] > 0} {
  set core_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set core_area [expr {$core_area + [um [$box dx]] * [um [$box dy]]}]
  }
}

set summary [open $report_dir/place_summary.rpt w]
puts $summary "level $level"
puts $summary [format "setup_wns_ss_ps %.1f" $setup_wns]
puts $summary [format "setup_tns_ss_ps %.1f" $setup_tns]
puts $summary [format "hold_wns_ff_ps %.1f" $hold_wns]
puts $summary "cells $cells"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * $used_area / $core_area}]]
puts $summary "threshold_mix [dict get $flavours R] RVT, [dict get $flavours L] LVT, [dict get $flavours SL] SLVT"
close $summary

report_to $report_dir/setup_ss.rpt report_checks -path_delay max -group_path_count 20 -scenes ss \
  -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_to $report_dir/hold_ff.rpt report_checks -path_delay min -group_path_count 20 -scenes ff \
  -sort_by_slack -digits 1
report_to $report_dir/area.rpt report_design_area
report_to $report_dir/cell_usage.rpt report_cell_usage -verbose
report_to $report_dir/drv.rpt report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $out_dir/4_place.odb
puts [exec cat $report_dir/place_summary.rpt]
stage_log "reports"

# IMAGE
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -resolution [expr {[um [$die dx]] / 1600.0}] $report_dir/place.png
stage_log "done"
