# ROUTED REPAIR ROUND
# Sourced after common.tcl by a stage that reads a routed database. The
# stage loads the kit, views, database and SDC, calls eco_round_begin, makes
# its edits (pin moves go into ::eco_changed_nets) and calls eco_round_end.

set ::eco_changed_nets {}

# The router's iterations a pass. Where a changed net meets one that kept
# its wires the markers stop falling after a few iterations, and the
# clean-up below lays both again. On hsr_coarse (run S2) the markers stood
# at 40 from the fourth iteration on, and the stubborn-tile iterations
# after it took about 30 minutes each, against 15, 8, 2, 2 and 0.2 for the
# first five (iterations 0 to 4); -droute_end_iter 5 runs a sixth.
set ::eco_drt_iterations 4

proc eco_detailed_route {report} {
  detailed_route -output_drc $report -verbose 1 -droute_end_iter $::eco_drt_iterations
}

proc eco_markers {report} {
  if {![file exists $report]} { return 0 }
  return [regexp -all -line {^\s*violation type:} [read_file $report]]
}

# EXTRACTION
# The extractor adds its own shapes to the database, so a stage extracts in
# a session of its own and never writes that database back.
proc eco_extract {spef} {
  global kit_dir
  set_via_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $spef
}

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}

proc eco_timing {label} {
  set line [format "%s: setup_ss_ps %.1f hold_ff_ps %.1f hold_ss_ps %.1f" $label \
    [sta::worst_slack -max -scene ss] [sta::worst_slack -min -scene ff] [sta::worst_slack -min -scene ss]]
  puts $line
  return $line
}

# BEGIN
# Every cell that is placed now is locked, so that the legalizer moves only
# new and resized cells. Each net's pins are noted, to find the nets whose
# wires must go.
proc eco_round_begin {spef} {
  set block [ord::get_db_block]
  read_spef -corner ss $spef
  read_spef -corner ff $spef
  remove_fillers

  set ::eco_pins [dict create]
  set ::eco_wired [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    dict set ::eco_pins [$net getName] [eco_net_pins $net]
    if {[$net getWire] ne "NULL"} { dict set ::eco_wired [$net getName] 1 }
  }
  set ::eco_cells [dict create]
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    dict set ::eco_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $status]
    if {$status eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }

  # The layers of the route step, so that new clock nets stay on M4 and up
  # as the round's estimate takes them. In run R13 the round read +10.0 ps
  # of hold at FF after its clock pads, and the final extraction -20.6 ps
  # on the padded stamp port registers.
  global level flow_dir
  if {![namespace exists ::$level]} { source $flow_dir/levels/$level.tcl }
  set top_layer [set ::${level}::top_layer]
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  global_route -start_incremental
}

# END
# The router takes every net that has guides, and a routed database keeps
# the guides of all its nets: a round that left them rerouted every net
# over its own wires (237,872 violations at 30% of the first pass, on
# hsr_coarse). Only the changed nets keep their guides here, and their old
# wires go.
proc eco_round_end {out_odb} {
  set block [ord::get_db_block]

  # A cell that changed its width must be free to move, or it overlaps its
  # neighbour (DPL-0033 after a size-up in a scratch run of the revision).
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::eco_cells $name] || [$inst getPlacementStatus] ne "LOCKED"} { continue }
    regsub {_(R|L|SL)$} [lindex [dict get $::eco_cells $name] 0] {} stem
    regsub {_(R|L|SL)$} [[$inst getMaster] getName] {} new_stem
    if {$new_stem ne $stem} { $inst setPlacementStatus PLACED }
  }
  detailed_placement
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::eco_cells $name]} { lappend moved $inst; continue }
    lassign [dict get $::eco_cells $name] master location status
    if {$status eq "PLACED"} { $inst setPlacementStatus PLACED }
    # A threshold swap keeps the footprint and the pins, so its wires stay.
    regsub {_(R|L|SL)$} $master {} stem
    regsub {_(R|L|SL)$} [[$inst getMaster] getName] {} new_stem
    if {[$inst getLocation] ne $location || $new_stem ne $stem} {
      lappend moved $inst
    }
  }

  set changed [dict create]
  foreach name $::eco_changed_nets { dict set changed $name 1 }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set name [$net getName]
    if {![dict exists $::eco_pins $name] || [dict get $::eco_pins $name] ne [eco_net_pins $net]} {
      dict set changed $name 1
    }
  }
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed [$net getName] 1 }
    }
  }
  # Nets whose wires on M1 or M2, or their vias between them, lie on a new
  # or moved cell are laid again too, since the cell's pins and its
  # obstructions would short them and a net without guides cannot be ripped
  # up: hsr_coarse's first round kept 42 violations between new cells and
  # such nets through every iteration while the router's memory grew to
  # 16 GB (run C1). The wires' own shapes count, not their guides: nets
  # whose M1 to M3 guides crossed a cell's box widened by 1 um, with the
  # nets of the cells beside them, were 2,559 nets for 74 new cells on
  # hsr_slice (run S4), and the router's first iteration took 57 minutes
  # on them. Where a changed net still meets one that kept its wires, the
  # clean-up below lays that one again.
  set bin [dbu 2.0]
  set areas [dict create]
  foreach inst $moved {
    set box [$inst getBBox]
    set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    for {set x [expr {[lindex $area 0] / $bin}]} {$x <= [lindex $area 2] / $bin} {incr x} {
      for {set y [expr {[lindex $area 1] / $bin}]} {$y <= [lindex $area 3] / $bin} {incr y} {
        dict lappend areas $x,$y $area
      }
    }
  }
  set neighbours 0
  set path_itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $changed [$net getName]]} { continue }
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    set hit 0
    odb::dbWirePathItr_begin $path_itr $wire
    while {!$hit && [odb::dbWirePathItr_getNextPath $path_itr $path]} {
      while {[odb::dbWirePathItr_getNextShape $path_itr $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni {M1 M2}} { continue }
        for {set x [expr {[$shape xMin] / $bin}]} {$x <= [$shape xMax] / $bin && !$hit} {incr x} {
          for {set y [expr {[$shape yMin] / $bin}]} {$y <= [$shape yMax] / $bin && !$hit} {incr y} {
            if {![dict exists $areas $x,$y]} { continue }
            foreach area [dict get $areas $x,$y] {
              if {[$shape xMin] < [lindex $area 2] && [$shape xMax] > [lindex $area 0] &&
                  [$shape yMin] < [lindex $area 3] && [$shape yMax] > [lindex $area 1]} {
                set hit 1
                break
              }
            }
          }
        }
        if {$hit} { break }
      }
    }
    if {$hit} {
      dict set changed [$net getName] 1
      incr neighbours
    }
  }
  odb::delete_dbWirePathItr $path_itr
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape
  puts "eco round: $neighbours neighbouring nets laid again"

  set cleared 0
  dict for {name flag} $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts [format "eco round: %d cells new, moved or resized, %d nets changed, %d wires removed" \
    [llength $moved] [dict size $changed] $cleared]

  global_route -end_incremental

  # The incremental global route also takes the wires off the nets of a
  # cell whose master was swapped, a threshold swap included, while such a
  # net's pins stay as they were. On runs R13 and R14 the eight clock nets
  # at the buffers that the clock steps sped up were left with neither
  # wires nor guides, and sign-off found them open. A net that had wires
  # and has none now is laid again like a changed one.
  set unwired 0
  dict for {name flag} $::eco_wired {
    if {[dict exists $changed $name]} { continue }
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] ne "NULL"} { continue }
    dict set changed $name 1
    incr unwired
  }
  puts "eco round: $unwired nets lost their wires in the incremental global route"

  # Every net then gets fresh guides from a whole global route, and only the
  # changed ones keep them. A database read back from its DEF holds no
  # guides (DRT-0626 on the base's final database), and run R13, whose
  # neighbouring nets kept their old guides and whose round set no routing
  # layers, had eight clock nets open at the sign-off, each short of one
  # pin beside the round's new cells.
  global_route
  set kept 0
  foreach net [$block getNets] {
    if {[dict exists $changed [$net getName]]} { incr kept; continue }
    $net clearGuides
  }
  puts "eco round: guides kept on $kept nets"

  # A pin that still finds no access point stops the router (DRT-1231). Its
  # net is laid again as well, and the router runs once more. The router's
  # first iteration sweeps the whole die however few nets have guides, so
  # it is not run when no net changed.
  set report $::out_dir/backend_logs/eco_drt_violations.rpt
  file delete -force $report
  if {$kept == 0} { puts "eco round: no net changed, the router is not run" }
  for {set attempt 0} {$kept > 0} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {eco_detailed_route $report} message]
    set output [utl::teeStringEnd]
    if {!$failed} { break }
    if {$attempt >= 3 || ![regexp {Pin (\S+) does not have access point} $output -> pin_name]} {
      error $message
    }
    set slash [string last / $pin_name]
    set inst [$block findInst [string map {\\ {}} [string range $pin_name 0 [expr {$slash - 1}]]]]
    if {$inst eq "NULL"} { set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]] }
    if {$inst eq "NULL"} { error "eco round: no instance for $pin_name" }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    puts "eco round: no access point at $pin_name, net [$net getName] laid again"
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    dict set changed [$net getName] 1
    global_route
    foreach other [$block getNets] {
      if {![dict exists $changed [$other getName]]} { $other clearGuides }
    }
  }
  if {$kept > 0 && [check_antennas] > 0} {
    repair_antennas -iterations 5 -ratio_margin 30
    eco_detailed_route $report
  }
  # Markers left where a changed net meets one that kept its wires cannot
  # clear, since the router moves only nets that have guides: S2's
  # hsr_coarse stood at 40 markers from its fifth iteration on, and C3 at
  # 28. Every signal net that a marker names is then laid again, with
  # guides on those nets alone, up to twice.
  set markers [eco_markers $report]
  for {set cleanup 0} {$markers > 0 && $cleanup < 2} {incr cleanup} {
    set offenders [dict create]
    foreach {match names} [regexp -all -inline {srcs: ([^\n]*)} [read_file $report]] {
      foreach word $names {
        if {![regexp {^net:(.+)$} $word -> name]} { continue }
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
        dict set offenders $name 1
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      }
    }
    puts "eco round: $markers router markers, [dict size $offenders] nets laid again"
    if {[dict size $offenders] == 0} { break }
    global_route
    foreach net [$block getNets] {
      if {![dict exists $offenders [$net getName]]} { $net clearGuides }
    }
    eco_detailed_route $report
    set markers [eco_markers $report]
  }
  puts "eco round: $markers router markers"
  # A database read back from its DEF holds no global connection rules.
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
  global_connect
  write_db $out_odb
}
