source [file dirname [info script]]/common.tcl
source $flow_dir/eco_round.tcl
# FIX ROUND
# The routed repair round (eco.tcl) judges its own edits on placement
# estimates of the nets that it changes, and lays them again only after.
# On run S6's hsr_coarse it read setup +3.1 ps at SS and hold +8.0 ps at FF
# after 100 hold buffers, and sign-off read -14.6 ps and -5.8 ps on the same
# database (48 hold misses at the stamp input registers), with one M5
# spacing marker that the round's capped router left. This stage reads the
# round's database with its wires extracted anew, as sign-off extracts
# them, and repairs only what then misses: threshold swaps for setup, hold
# buffers, and nets at router markers laid again with the router run to its
# own end. A level with no miss and no marker keeps the round's database
# unchanged.

set report_dir $out_dir/backend_logs
file mkdir $report_dir
set spef $report_dir/fix.spef
set in_odb $out_dir/5_5_eco.odb
set out_odb $out_dir/5_6_fix.odb
set round_report $report_dir/eco_drt_violations.rpt

read_kit {*}[partition_lefs]

# EXTRACTION, in a session of its own (eco_round.tcl).
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "extract"} {
  read_db $in_odb
  rename_ambiguous_nets
  eco_extract $spef
  stage_log "extracted"
  exit
}

read_corners {ss ff} [partition_libs]
read_db $in_odb
rename_ambiguous_nets
set block [ord::get_db_block]

set ::scan_en_free 1
set ::clock_tree_built 1
set_dont_use $dont_use_cells

# Constraints and parasitics in the round's order (eco.tcl): the SDC, the
# wire settings once, the round's begin, then the SDC again after the
# wires, since the port budgets count from the register nearest the mean
# clock arrival; the top's D1 registers keep the tree step's extra hold
# uncertainty.
read_sdc $::env(SDC)
set_false_path -from [get_ports scan_en]
set_parasitics
eco_round_begin $spef
read_sdc $::env(SDC)
set_false_path -from [get_ports scan_en]
if {$::level eq "adige_hsr"} {
  set_clock_uncertainty -hold 18 [get_pins u_dispatcher.dead_*_reg/CLK]
}
estimate_parasitics -placement
read_spef -corner ss $spef
read_spef -corner ff $spef
set before [eco_timing "fix before"]
set setup_ss [sta::worst_slack -max -scene ss]
set hold_ff [sta::worst_slack -min -scene ff]
set hold_ss [sta::worst_slack -min -scene ss]
set timing_miss [expr {$setup_ss < 0.0 || $hold_ff < 0.0 || $hold_ss < 0.0}]

# The round's markers and the signal nets that they name.
set offenders {}
if {[file exists $round_report]} {
  foreach {match names} [regexp -all -inline {srcs: ([^\n]*)} [read_file $round_report]] {
    foreach word $names {
      if {![regexp {^net:(.+)$} $word -> name]} { continue }
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
      if {[lsearch -exact $offenders $name] < 0} { lappend offenders $name }
    }
  }
}
puts "fix: [llength $offenders] nets at the round's router markers"

set summary [open $report_dir/fix_summary.rpt w]
puts $summary "level $level"
puts $summary $before
puts $summary "marker_nets [llength $offenders]"

if {!$timing_miss && [llength $offenders] == 0} {
  puts "fix: no miss and no marker, the round's database stands"
  puts $summary "fix: none"
  close $summary
  file copy -force $in_odb $out_odb
  file delete $spef
  stage_log "done"
  exit
}

# REPAIR
# The round's margins (eco.tcl): 8 ps in a partition, 10 at the top. Setup
# by threshold swaps on paths within 3 ps of a miss, before and after the
# hold buffers, which may take setup slack; a cell that drives a clock net
# or a hold buffer is never picked.
set hold_margin [expr {$level eq "adige_hsr" ? 10.0 : 8.0}]

proc fix_faster_master {name} {
  if {[regexp {^(.*_ASAP7_75t_)R$} $name -> stem]} { return ${stem}L }
  if {[regexp {^(.*_ASAP7_75t_)L$} $name -> stem]} { return ${stem}SL }
  return ""
}

proc fix_drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc fix_pick_stage {path} {
  set block [ord::get_db_block]
  set best ""
  set best_delay -1.0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      set name [get_full_name $pin]
      set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
      if {$inst ne "NULL" && [fix_faster_master [[$inst getMaster] getName]] ne "" &&
          ![fix_drives_clock $inst] && ![string match hold* [$inst getName]]} {
        set delay [expr {$arrival - $previous}]
        if {$delay > $best_delay} {
          set best $inst
          set best_delay $delay
        }
      }
    }
    set previous $arrival
  }
  return $best
}

proc fix_setup_swaps {} {
  set swaps 0
  for {set round 0} {$round < 12} {incr round} {
    set chosen {}
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                    -slack_max 3.0 -scenes ss] {
      set inst [fix_pick_stage $path]
      if {$inst ne "" && [lsearch -exact $chosen $inst] < 0} { lappend chosen $inst }
    }
    if {[llength $chosen] == 0} { break }
    foreach inst $chosen {
      $inst swapMaster [[ord::get_db] findMaster [fix_faster_master [[$inst getMaster] getName]]]
      incr swaps
    }
  }
  return $swaps
}

# Slew and capacitance first, as in the round: on the extracted wires the
# swaps and hold repair stopped with EST-0104 (inconsistent parasitics
# state) when repair_design had not run in the session.
set swaps 0
if {$timing_miss} {
  repair_design -slew_margin 10 -cap_margin 10
  incr swaps [fix_setup_swaps]
  if {$hold_ff < 0.0 || $hold_ss < 0.0} {
    free_hold_delay_cells
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5 -allow_setup_violations
    incr swaps [fix_setup_swaps]
  }
}
puts "fix: $swaps threshold swaps"
set after [eco_timing "fix after"]
puts $summary "setup_swaps $swaps"
puts $summary $after

# The marker nets are laid again with the changed ones.
lappend ::eco_changed_nets {*}$offenders
foreach name $offenders {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
eco_round_end $out_odb

# Markers that the capped router leaves: their nets are laid again with the
# router run to its own end, which left none on S5's hsr_coarse (run T4).
set report $report_dir/eco_drt_violations.rpt
set markers [eco_markers $report]
if {$markers > 0} {
  set names [dict create]
  foreach {match words} [regexp -all -inline {srcs: ([^\n]*)} [read_file $report]] {
    foreach word $words {
      if {![regexp {^net:(.+)$} $word -> name]} { continue }
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
      dict set names $name 1
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
  }
  puts "fix: $markers router markers, [dict size $names] nets laid again to the router's end"
  global_route
  foreach net [$block getNets] {
    if {![dict exists $names [$net getName]]} { $net clearGuides }
  }
  detailed_route -output_drc $report -verbose 1
  set markers [eco_markers $report]

  # A marker between a signal net and a supply strap can stand while the
  # nets around it keep their wires: on the top's west strip the router
  # left an M3 spacing marker beside the strap stack at x 3.3 um after every
  # attempt on the marker's net alone (run W4). The signal nets of every
  # cell within 1.5 um of a marker are then laid again with it, up to twice.
  for {set widen 0} {$markers > 0 && $widen < 2} {incr widen} {
    set names [dict create]
    foreach {match words box} [regexp -all -inline {srcs: ([^\n]*)\n\s*bbox = \(([^)]*)\)} [read_file $report]] {
      lassign [split [string map {" " ""} $box] ,] x0 y0
      set reach [dbu 1.5]
      set bx [dbu $x0]
      set by [dbu $y0]
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { continue }
        set ibox [$inst getBBox]
        if {[$ibox xMax] < $bx - $reach || [$ibox xMin] > $bx + $reach || \
            [$ibox yMax] < $by - $reach || [$ibox yMin] > $by + $reach} { continue }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
          dict set names [$net getName] 1
        }
      }
      foreach word $words {
        if {[regexp {^net:(.+)$} $word -> name] && [$block findNet $name] ne "NULL" && \
            [[$block findNet $name] getSigType] ni {POWER GROUND}} { dict set names $name 1 }
      }
    }
    dict for {name flag} $names {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "fix: $markers router markers, [dict size $names] nets around them laid again"
    global_route
    foreach net [$block getNets] {
      if {![dict exists $names [$net getName]]} { $net clearGuides }
    }
    detailed_route -output_drc $report -verbose 1
    set markers [eco_markers $report]
  }
  global_connect
  write_db $out_odb
}
puts "fix: $markers router markers"
puts $summary "router_markers $markers"
close $summary
file delete $spef
stage_log "done"
