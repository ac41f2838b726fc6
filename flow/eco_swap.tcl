source [file dirname [info script]]/common.tcl
source $flow_dir/eco_round.tcl
# LAST SWAPS
# Threshold swaps on the extracted wires of the routed, repaired database.
# A swap keeps a cell's footprint and pins, so its wires stay and nothing is
# routed again. On run S6's hsr_coarse the fix round read setup +3.4 ps and
# sign-off read -0.46 ps on one path (c1_stamp[104]_reg to
# c2_min_depth[13]_reg) once the fix round's nets were laid. A path within
# 3 ps of a miss at SS moves its slowest stage that has a faster flavour one
# step, as in the round, but only where the hold slack through that stage
# keeps 8 ps at FF and SS. A level with no setup miss keeps its database.

set report_dir $out_dir/backend_logs
set in_odb $out_dir/5_7_access.odb
set out_odb $out_dir/5_8_swap.odb
set spef $report_dir/swap.spef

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
# The SDC after the wires and the wires again after the SDC, as in the
# round (eco.tcl).
read_sdc $::env(SDC)
set_false_path -from [get_ports scan_en]
set_parasitics
estimate_parasitics -placement
read_spef -corner ss $spef
read_spef -corner ff $spef
read_sdc $::env(SDC)
set_false_path -from [get_ports scan_en]
if {$::level eq "adige_hsr"} {
  set_clock_uncertainty -hold 18 [get_pins u_dispatcher.dead_*_reg/CLK]
}
estimate_parasitics -placement
read_spef -corner ss $spef
read_spef -corner ff $spef
set before [eco_timing "swap before"]
set summary [open $report_dir/swap_summary.rpt w]
puts $summary "level $level"
puts $summary $before

if {[sta::worst_slack -max -scene ss] >= 0.0} {
  puts "swap: no setup miss, the database stands"
  puts $summary "swaps 0"
  close $summary
  file copy -force $in_odb $out_odb
  file delete $spef
  stage_log "done"
  exit
}

proc swap_faster_master {name} {
  if {[regexp {^(.*_ASAP7_75t_)R$} $name -> stem]} { return ${stem}L }
  if {[regexp {^(.*_ASAP7_75t_)L$} $name -> stem]} { return ${stem}SL }
  return ""
}

proc swap_drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# The worst hold slack of any path through the cell's output, at FF and SS.
proc swap_hold_room {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    foreach scene {ff ss} {
      foreach path [find_timing_paths -through $pin -path_delay min -group_path_count 1 -scenes $scene] {
        set worst [expr {min($worst, [get_property $path slack])}]
      }
    }
  }
  return $worst
}

# A path's stages with a faster flavour, slowest first. Paths are read out
# before any other timing query, which would free them.
proc swap_candidates {path} {
  set block [ord::get_db_block]
  set stages {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      set name [get_full_name $pin]
      set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
      if {$inst ne "NULL" && [swap_faster_master [[$inst getMaster] getName]] ne "" &&
          ![swap_drives_clock $inst]} {
        lappend stages [list $inst [expr {$arrival - $previous}]]
      }
    }
    set previous $arrival
  }
  set order {}
  foreach stage [lsort -real -decreasing -index 1 $stages] { lappend order [lindex $stage 0] }
  return $order
}

set swaps 0
for {set round 0} {$round < 12} {incr round} {
  set paths {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                  -slack_max 3.0 -scenes ss] {
    lappend paths [swap_candidates $path]
  }
  set chosen {}
  foreach order $paths {
    foreach inst $order {
      if {[lsearch -exact $chosen $inst] >= 0} { break }
      if {[swap_hold_room $inst] >= 8.0} {
        lappend chosen $inst
        break
      }
    }
  }
  if {[llength $chosen] == 0} { break }
  foreach inst $chosen {
    puts "swap: [$inst getName] [[$inst getMaster] getName] to [swap_faster_master [[$inst getMaster] getName]]"
    $inst swapMaster [[ord::get_db] findMaster [swap_faster_master [[$inst getMaster] getName]]]
    incr swaps
  }
}
set after [eco_timing "swap after"]
puts $summary "swaps $swaps"
puts $summary $after
close $summary
write_db $out_odb
file delete $spef
stage_log "done"
