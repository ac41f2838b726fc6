source [file dirname [info script]]/common.tcl

set report_dir $out_dir/backend_logs
file mkdir $report_dir

read_kit {*}[partition_lefs]
read_corners {ss ff} [partition_libs]
read_db $out_dir/5_4_route.odb
set block [ord::get_db_block]
set swap_file $report_dir/eco_swaps.txt

# APPLY
# Extraction drops the router's patches, so the swaps are chosen in a
# session of their own on the extracted wires and applied here to the
# routed database as it was written.
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "apply"} {
  set handle [open $swap_file]
  set count 0
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] != 2} { continue }
    lassign $line name master
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
    incr count
  }
  close $handle
  puts "eco: $count swaps applied"
  write_db $out_dir/5_5_eco.odb
  stage_log "done"
  exit
}

# scan_en stays free, as in the clock tree and routing steps.
set ::scan_en_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_false_path -from [get_ports scan_en]
set_parasitics
set_dont_use $dont_use_cells

# NET NAMES
# A net that shares its name with an instance makes the SPEF ambiguous
# (node sram_clock_47:14 reads as pin 14 of instance sram_clock_47), so
# such nets get a suffix.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "net names: $renamed nets renamed"

# EXTRACTED PARASITICS
# The few misses left after detailed routing are judged on extracted wires,
# since the global routes' estimate was off by a few ps either way.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $report_dir/eco.spef
file delete -force $level.totCap
estimate_parasitics -placement
read_spef -corner ss $report_dir/eco.spef
read_spef -corner ff $report_dir/eco.spef

set before_setup [sta::worst_slack -max -scene ss]
set before_hold_ff [sta::worst_slack -min -scene ff]
set before_hold_ss [sta::worst_slack -min -scene ss]
puts [format "eco before: setup_wns_ss_ps %.1f hold_wns_ff_ps %.1f hold_wns_ss_ps %.1f" \
  $before_setup $before_hold_ff $before_hold_ss]

# REPAIR
# The last misses are taken by threshold swaps alone, which keep every
# footprint and wire, so nothing is routed again. A setup miss moves the
# slowest stage of its path that has a faster flavour one step (RVT to LVT,
# LVT to SLVT). A hold miss moves the nearest driver back from its endpoint
# that has a slower flavour and 20 ps of setup slack one step back. Each
# round swaps one stage a path. Rerouting the nets of new hold buffers was tried and dropped:
# the detailed router laid every net again over its old wires (237,872
# violations at 30% of its first pass), with a whole or an incremental
# global route alike. repair_timing -setup crashed with the extracted wires
# loaded (signal 11).
proc faster_master {name} {
  if {[regexp {^(.*_ASAP7_75t_)R$} $name -> stem]} { return ${stem}L }
  if {[regexp {^(.*_ASAP7_75t_)L$} $name -> stem]} { return ${stem}SL }
  return ""
}

proc slower_master {name} {
  if {[regexp {^(.*_ASAP7_75t_)SL$} $name -> stem]} { return ${stem}L }
  if {[regexp {^(.*_ASAP7_75t_)L$} $name -> stem]} { return ${stem}R }
  return ""
}

# The stage of a path with the largest delay whose cell passes the filter.
proc pick_stage {path filter} {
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
      if {$inst ne "NULL" && [{*}$filter $inst $pin]} {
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

proc can_speed_up {inst pin} {
  return [expr {[faster_master [[$inst getMaster] getName]] ne ""}]
}

proc can_slow_down {inst pin} {
  if {[slower_master [[$inst getMaster] getName]] eq ""} { return 0 }
  set slack [get_property $pin slack_max]
  return [expr {$slack ne "" && $slack >= 20.0}]
}

# Register and SRAM inputs that miss hold by the margin at either corner.
# Hold paths are found from their endpoints, because expanding a hold path
# from find_timing_paths aborted the session here.
proc hold_endpoints {margin} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match SDFH* [$master getName]] && ![$master isBlock]} { continue }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
      set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_min]
      if {$slack ne "" && $slack < $margin} { lappend found $iterm }
    }
  }
  return $found
}

# Walks back from a hold endpoint, along the input with the least hold
# slack, to the first driver that can be slowed.
proc hold_stage {iterm} {
  for {set hop 0} {$hop < 6} {incr hop} {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set output [get_pins [$inst getName]/[[$driver getMTerm] getName]]
    if {[can_slow_down $inst $output]} { return $inst }
    set next ""
    set least ""
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} { continue }
      set slack [get_property [get_pins [$inst getName]/[[$input getMTerm] getName]] slack_min]
      if {$slack eq ""} { continue }
      if {$least eq "" || $slack < $least} {
        set least $slack
        set next $input
      }
    }
    if {$next eq ""} { return "" }
    set iterm $next
  }
  return ""
}

set margin 4.0
set swaps [dict create]
set setup_swaps 0
set hold_swaps 0
for {set round 0} {$round < 12} {incr round} {
  set chosen {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                  -slack_max $margin -scenes ss] {
    set inst [pick_stage $path can_speed_up]
    if {$inst ne "" && [lsearch -exact $chosen $inst] < 0} { lappend chosen $inst }
  }
  foreach inst $chosen {
    $inst swapMaster [[ord::get_db] findMaster [faster_master [[$inst getMaster] getName]]]
    dict set swaps [$inst getName] [[$inst getMaster] getName]
    incr setup_swaps
  }
  set slowed {}
  foreach iterm [hold_endpoints $margin] {
    set inst [hold_stage $iterm]
    if {$inst ne "" && [lsearch -exact $slowed $inst] < 0 && [lsearch -exact $chosen $inst] < 0} {
      lappend slowed $inst
    }
  }
  foreach inst $slowed {
    $inst swapMaster [[ord::get_db] findMaster [slower_master [[$inst getMaster] getName]]]
    dict set swaps [$inst getName] [[$inst getMaster] getName]
    incr hold_swaps
  }
  if {[llength $chosen] + [llength $slowed] == 0} { break }
}
# PORT REGISTERS' CLOCK
# Registers that a port reaches through logic, or that reach one, must see
# clk within 5% of the period of their mean arrival at SS. On run R4 two
# stamp port registers at the foot of the stamp port's tree came 48.8 ps
# after the mean (the limit is 45.45). A late one speeds up the buffer that
# drives its clock pin by one threshold step; the buffer keeps its
# footprint, so nothing is routed again. It stops at 40 ps from the mean, or
# when no faster flavour is left.
proc is_register {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}
proc port_register_pins {} {
  set block [ord::get_db_block]
  set regs {}
  # Forward from each input port through logic to register inputs.
  set seen {}
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} { lappend nets [$bterm getNet] }
  }
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen $net]} { continue }
      dict set seen $net 1
      if {[$net getSigType] in {POWER GROUND CLOCK}} { continue }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        if {[is_register $inst]} { lappend regs [$inst getName]; continue }
        if {[[$inst getMaster] isBlock]} { continue }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
        }
      }
    }
    set nets $next
  }
  # Backward from each output port through logic to register outputs.
  set seen {}
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} { lappend nets [$bterm getNet] }
  }
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen $net]} { continue }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        if {[is_register $inst]} { lappend regs [$inst getName]; continue }
        if {[[$inst getMaster] isBlock]} { continue }
        foreach in [$inst getITerms] {
          if {[$in isInputSignal] && [$in getNet] ne "NULL"} { lappend next [$in getNet] }
        }
      }
    }
    set nets $next
  }
  set clocks {}
  foreach name [lsort -unique $regs] {
    set inst [$block findInst $name]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
    set pin [get_pins [$inst getName]/CLK]
    if {[get_property [get_property $pin clocks] name] eq "clk"} {
      lappend clocks [list $iterm $pin]
    }
  }
  return $clocks
}
set clock_swaps 0
if {$level eq "adige_hsr"} {
  set port_clocks [port_register_pins]
  for {set round 0} {$round < 3} {incr round} {
    set arrivals {}
    foreach entry $port_clocks { lappend arrivals [get_property [lindex $entry 1] arrival_max_rise] }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set drivers {}
    foreach entry $port_clocks arrival $arrivals {
      if {$arrival <= $mean + 40.0} { continue }
      set net [[lindex $entry 0] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set inst [$iterm getInst]
          if {[faster_master [[$inst getMaster] getName]] ne "" && [lsearch -exact $drivers $inst] < 0} {
            lappend drivers $inst
          }
        }
      }
    }
    puts [format "port clock round %d: %d port registers, mean %.1f ps, %d buffers to speed up" \
      $round [llength $port_clocks] $mean [llength $drivers]]
    if {[llength $drivers] == 0} { break }
    foreach inst $drivers {
      $inst swapMaster [[ord::get_db] findMaster [faster_master [[$inst getMaster] getName]]]
      dict set swaps [$inst getName] [[$inst getMaster] getName]
      incr clock_swaps
    }
  }
}

set after_setup [sta::worst_slack -max -scene ss]
set after_hold_ff [sta::worst_slack -min -scene ff]
set after_hold_ss [sta::worst_slack -min -scene ss]
puts [format "eco after: %d faster and %d slower swaps, setup_wns_ss_ps %.1f hold_wns_ff_ps %.1f hold_wns_ss_ps %.1f" \
  $setup_swaps $hold_swaps $after_setup $after_hold_ff $after_hold_ss]
stage_log "swaps"

# The result is judged again by finish.tcl on its own extraction.
set summary [open $report_dir/eco_summary.rpt w]
puts $summary "level $level"
puts $summary [format "before_setup_wns_ss_ps %.1f" $before_setup]
puts $summary [format "before_hold_wns_ff_ps %.1f" $before_hold_ff]
puts $summary [format "before_hold_wns_ss_ps %.1f" $before_hold_ss]
puts $summary "faster_swaps $setup_swaps"
puts $summary "slower_swaps $hold_swaps"
puts $summary "clock_swaps $clock_swaps"
puts $summary [format "setup_wns_ss_ps %.1f" $after_setup]
puts $summary [format "hold_wns_ff_ps %.1f" $after_hold_ff]
puts $summary [format "hold_wns_ss_ps %.1f" $after_hold_ss]
close $summary
puts [exec cat $report_dir/eco_summary.rpt]
set handle [open $swap_file w]
dict for {name master} $swaps { puts $handle [list $name $master] }
close $handle
file delete $report_dir/eco.spef
stage_log "done"
