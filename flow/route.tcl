source [file dirname [info script]]/common.tcl
source $flow_dir/levels/$level.tcl
namespace upvar ::$level top_layer top_layer
# Every level takes THREADS from make, which pins it for each level
# (flow/make/pnr.mk), so that reruns repeat: hsr_slice eight, hsr_coarse
# six beside it.

set step $::env(ROUTE_STEP)
set report_dir $out_dir/backend_logs
file mkdir $report_dir

read_kit {*}[partition_lefs]
read_corners {ss ff} [partition_libs]
read_db $out_dir/[dict get {global 5_2_cts detail 5_3_grt} $step].odb

# scan_en stays free, as in the clock tree step.
set ::scan_en_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_false_path -from [get_ports scan_en]
set_parasitics
set_dont_use $dont_use_cells

proc report_to {file args} {
  sta::redirect_file_begin $file
  uplevel 1 $args
  sta::redirect_file_end
}

if {$step eq "global"} {

  # PIN CLEARANCE
  # The M5 straps nearest the west edge drop a via stack onto every rail,
  # and its M3 and M4 pads sit 0.06 um past the inner end of the M4 edge
  # pins. The router cannot lead those pins out past them and leaves M4
  # shorts to VSS and VDD that no iteration clears. Stacks within 1 um of an
  # M4 pin along the pin's row are taken out. The straps keep their vias on
  # the rails outside the pin bands, and the grid is checked after.
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set reach [dbu 1.0]
  set rows [dbu 0.15]
  set windows {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M4"} { continue }
        lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $rows}] \
          [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $rows}]]
      }
    }
  }
  # At the top the rails of the west strip have no strap but the one beside
  # the pins, so there only the M4 parts go. Each stack keeps its VIA23 and
  # M3 pad, and an M3 strap along the M5 strap joins the pads to the stacks
  # outside the pin band.
  set m4_only [expr {$level eq "adige_hsr"}]
  set m3_pads {}
  set cleared 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox xMin] > [$die xMin] + 2 * $reach && [$sbox xMax] < [$die xMax] - 2 * $reach} { continue }
        if {[$sbox isVia]} {
          set via [$sbox getBlockVia]
          if {$via eq "NULL"} { set via [$sbox getTechVia] }
          if {$via eq "NULL" || ![regexp {^VIA(23|34|45)} [$via getName]]} { continue }
          if {$m4_only && [string match VIA23* [$via getName]]} { continue }
        } elseif {[[$sbox getTechLayer] getName] ni {M3 M4}} {
          continue
        } elseif {$m4_only && [[$sbox getTechLayer] getName] eq "M3"} {
          dict lappend m3_pads [list $swire [$sbox xMin] [$sbox xMax]] [$sbox yMin] [$sbox yMax]
          continue
        }
        foreach window $windows {
          lassign $window x0 y0 x1 y1
          if {[$sbox xMax] > $x0 && [$sbox xMin] < $x1 && [$sbox yMax] > $y0 && [$sbox yMin] < $y1} {
            odb::dbSBox_destroy $sbox
            incr cleared
            break
          }
        }
      }
    }
  }
  set m3 [[ord::get_db_tech] findLayer M3]
  dict for {strap ys} $m3_pads {
    lassign $strap swire x0 x1
    odb::dbSBox_create $swire $m3 $x0 [tcl::mathfunc::min {*}$ys] $x1 [tcl::mathfunc::max {*}$ys] STRIPE
  }
  puts "pin clearance: $cleared supply vias and pads removed, [dict size $m3_pads] M3 straps added"
  foreach name {VDD VSS} {
    check_power_grid -net $name
  }

  # Obstructions that the level names for its routes.
  if {[info procs ::${level}::routing_blockages] ne ""} {
    foreach {layer x0 y0 x1 y1} [::${level}::routing_blockages] {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
      puts "routing blockage: $layer $x0 $y0 $x1 $y1"
    }
  }

  # Cells that placement left where their nets cannot reach them directly
  # (move_cut_off_cells in common.tcl).
  if {[move_cut_off_cells] > 0} { detailed_placement }

  # GLOBAL ROUTE
  # M2 carries the pin escapes and the rails' via landings, so it gets the
  # largest reduction. Without -allow_congestion the router stops on any
  # overflow that its iterations leave.
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  set adjustments {M2 0.45 M3 0.25}
  set iterations 50

  # The clock trees' double spacing is dropped on every level. The tree
  # builder makes one rule for each gated tree's root, and hsr_slice has
  # 262 of them on 535 nets: with them its detailed router took 40 to 65
  # minutes an iteration, 3 h 10 min in all (run S2), and the first
  # iteration of a repair round on the same route took 47 minutes with the
  # rules and about 8 without (runs T1 and T3). At the top the global
  # router otherwise gives the spacing up one net at a time after its 50
  # iterations, five more iterations for each. Sign-off times the clock on
  # the extracted wires as they are laid.
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
  }

  # At the top, M7 alone crosses the partitions and only vertically, so the
  # channels carry every turn. With the dispatch pins level with the slice
  # pins, the east strip's columns needed about 300 M3 tracks where these
  # reductions left 291 (run R1: overflow 185). With the pins spread along
  # the east edge the same reductions route with none.
  if {$level eq "adige_hsr"} {
    set adjustments {M2 0.30 M3 0.10}
  }
  set_global_routing_layer_adjustment M2 [dict get $adjustments M2]
  set_global_routing_layer_adjustment M3-$top_layer [dict get $adjustments M3]

  global_route -congestion_iterations $iterations -verbose \
    -congestion_report_file $report_dir/grt_congestion.rpt
  stage_log "global route"

  estimate_parasitics -global_routing
  puts [format "grt before repair: setup_wns_ss_ps %.1f hold_wns_ff_ps %.1f" \
    [sta::worst_slack -max -scene ss] [sta::worst_slack -min -scene ff]]

  # REPAIR ON ROUTED PARASITICS
  # Slews read from the extracted wires came out up to 12% above the global
  # route's estimate (a 78-load net in hsr_coarse, 357 ps against the 320 ps
  # limit), so the repair keeps 20% of margin.
  #
  # At the top, the resizer reroutes each net that it changes while it
  # works, and put a long wire's buffer where the wire crossed u_slice1 (run
  # R1: GRT-0183, heap underflow in 3D maze routing, on the net of
  # wire6803, whose load stood at x 317.2 um inside the slice). The top's
  # repairs therefore read placement parasitics, and the changed nets are
  # routed once the cells are legal.
  #
  # On placement parasitics the resizer left the tile-update bus, 290 um
  # from the east strip to hsr_coarse's north edge, on one BUFx6f a bit: 81.7
  # fF, 1,540 ps of slew and 510 ps of wire once routed and extracted (run
  # R4, setup -13.9 ps at SS). At the top the repair therefore also cuts
  # wires longer than 100 um, and the hold repair keeps a margin of 15 ps
  # instead of 8 (R4: -5.0 ps at FF after the routed repair, on a scan path
  # from the dispatch registers into the tile-update registers).
  # Hold at FF read 10 to 11 ps worse once extracted than on this step's
  # global routes, at every level (runs F1 and R9: hsr_slice +8.0 to -3.0,
  # hsr_coarse +8.0 to -2.1, the top -3.0 to -13.1), so the partitions keep
  # 12 ps here and the routed round takes the rest on extracted wires.
  set top [expr {$level eq "adige_hsr"}]
  set wire_limit {}
  set hold_margin 12
  if {$top} {
    global_route -start_incremental
    estimate_parasitics -placement
    set wire_limit {-max_wire_length 100}
    set hold_margin 15
  }
  repair_design -slew_margin 20 -cap_margin 10 {*}$wire_limit
  if {!$top} { global_route -start_incremental }
  move_cut_off_cells
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_design.rpt
  estimate_parasitics -global_routing
  puts [format "grt after design repair: setup_wns_ss_ps %.1f hold_wns_ff_ps %.1f" \
    [sta::worst_slack -max -scene ss] [sta::worst_slack -min -scene ff]]
  if {$top} {
    global_route -start_incremental
    estimate_parasitics -placement
  }

  repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 10
  # At the top the partitions fill most of the core, so the limit there is
  # 72% of the channels' rows.
  set hold_utilization 72
  if {$level eq "adige_hsr"} {
    set block_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock]} { set block_area [expr {$block_area + [um [$master getWidth]] * [um [$master getHeight]]}] }
    }
    set row_area 0.0
    foreach row [$block getRows] {
      set box [$row getBBox]
      set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
    }
    set core [$block getCoreArea]
    set hold_utilization [expr {100.0 * ($block_area + 0.72 * $row_area) / ([um [$core dx]] * [um [$core dy]])}]
  }
  free_hold_delay_cells
  repair_timing -hold -hold_margin $hold_margin -max_utilization $hold_utilization -max_buffer_percent 40
  if {!$top} { global_route -start_incremental }
  move_cut_off_cells
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_timing.rpt
  stage_log "repair"

  # ANTENNAS
  # The kit's LEF has no antenna rules, so this finds nothing today. It stays
  # so that a rule added to the LEF is repaired here.
  if {[check_antennas] > 0} {
    repair_antennas -iterations 5 -ratio_margin 30
    check_placement -verbose
  }

  global_connect
  estimate_parasitics -global_routing
  report_to $report_dir/grt_setup_ss.rpt report_checks -path_delay max -group_path_count 20 -scenes ss \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1
  report_to $report_dir/grt_hold_ff.rpt report_checks -path_delay min -group_path_count 20 -scenes ff -digits 1

  set summary [open $report_dir/grt_summary.rpt w]
  puts $summary "level $level"
  puts $summary [format "setup_wns_ss_ps %.1f" [sta::worst_slack -max -scene ss]]
  puts $summary [format "setup_tns_ss_ps %.1f" [sta::total_negative_slack -max -scene ss]]
  puts $summary [format "hold_wns_ff_ps %.1f" [sta::worst_slack -min -scene ff]]
  close $summary
  puts [exec cat $report_dir/grt_summary.rpt]
  write_db $out_dir/5_3_grt.odb
  stage_log "done"

} else {

  # DETAILED ROUTE
  detailed_route -output_drc $report_dir/drt_violations.rpt -verbose 1 \
    -drc_report_iter_step 5
  stage_log "detailed route"

  if {[check_antennas -report_file $report_dir/drt_antennas.rpt] > 0} {
    repair_antennas -iterations 5 -ratio_margin 30
    detailed_route -output_drc $report_dir/drt_violations.rpt -verbose 1
  }

  set markers 0
  if {[file exists $report_dir/drt_violations.rpt]} {
    set markers [regexp -all -line {^\s*violation type:} [exec cat $report_dir/drt_violations.rpt]]
  }
  set summary [open $report_dir/drt_summary.rpt w]
  puts $summary "level $level"
  puts $summary "drc_markers $markers"
  close $summary
  puts [exec cat $report_dir/drt_summary.rpt]
  write_db $out_dir/5_4_route.odb
  stage_log "done"
}
