source [file dirname [info script]]/common.tcl
source $flow_dir/eco_round.tcl
# Every level takes THREADS from make, which pins it for each level
# (flow/make/pnr.mk), so that reruns repeat. The round's router sweeps the
# whole die in its first iteration however few nets changed, 40 to 57
# minutes on hsr_slice at six threads (runs S4 and T1), so the slice gets
# its eight here; hsr_coarse's round runs beside it on six.

set report_dir $out_dir/backend_logs
file mkdir $report_dir
set spef $report_dir/eco.spef

read_kit {*}[partition_lefs]

# EXTRACTION
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "extract"} {
  read_db $out_dir/5_4_route.odb
  rename_ambiguous_nets
  eco_extract $spef
  stage_log "extracted"
  exit
}

read_corners {ss ff} [partition_libs]
read_db $out_dir/5_4_route.odb
rename_ambiguous_nets
set block [ord::get_db_block]

# scan_en stays free, as in the clock tree and routing steps.
set ::scan_en_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_false_path -from [get_ports scan_en]
set_parasitics
set_dont_use $dont_use_cells

eco_round_begin $spef

# New and cut nets get placement estimates, the others keep their extracted
# wires. A clock pad read 43 ps at SS without its wires, 54 ps with them,
# and 140 ps once every net of the tree was estimated (run R10).
proc reestimate {} {
  global spef
  estimate_parasitics -placement
  read_spef -corner ss $spef
  read_spef -corner ff $spef
}

# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks when it is read. Read before the parasitics, it picked
# that register on unloaded wires, and the clock steps below move the mean
# (592.3 to 615.9 ps at SS over the port-clock steps of run R15), so the
# round's hold repair saw the input budgets up to 24 ps later than sign-off
# did: R15 missed hold at its input ports by 3.1 ps at SS and 7.3 ps at FF
# (tile_upd_data into the top's latest port registers). The SDC is read
# again once the wires are in and again after the clock steps, each time
# followed by the parasitics, since a load set by a later SDC is timed
# wrongly until they are read again.
#
# At the top, the D1 registers keep the tree step's 10 ps of extra hold
# uncertainty (top_clock.tcl), which a new read of the SDC takes off: on run
# S5 the round repaired them without it, and flat timing read -1.22 ps of
# hold at FF from u_slice3's exit payload registers into
# u_dispatcher.dead_payload, where the top's sign-off passed through the
# views.
proc reread_constraints {} {
  read_sdc $::env(SDC)
  set_false_path -from [get_ports scan_en]
  if {$::level eq "adige_hsr"} {
    set_clock_uncertainty -hold 18 [get_pins u_dispatcher.dead_*_reg/CLK]
  }
  reestimate
}
reread_constraints
set before [eco_timing "eco before"]

# PORT REGISTERS' CLOCK
# Registers that a port reaches through logic, or that reach one, must see
# clk within 5% of the period of their mean arrival at SS. The set is
# sign-off's: data ports only, so scan and reset ports and the scan pins of
# the registers are left out (1,276 registers on run R9 against sign-off's
# 1,258 on clk and 19 on ring_clk). This runs on the extracted wires, since
# the tree step balanced on placement estimates and left the stamp port
# registers 75.9 ps before the mean once routed (run R9).
#
# A register more than 35 ps late speeds up the buffer that drives its
# clock pin by one threshold step. Where that buffer is a pad of the top's
# clock step or of this round and has no faster threshold left, the pad is
# taken out: on run S5 u_stamp_port.stamp_ready_reg sat behind three pads
# that the tree step had stacked on placement estimates, and read 53.6 ps
# after the port registers' mean at SS in sign-off, with its last pad
# already SLVT. The port registers of a leaf net that
# are on average more than 35 ps early move behind pads of their own, one
# per 50 ps, since a BUFx4 pad with its wires reads 54 ps at SS (run R10).
proc is_register {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc faster_master {name} {
  if {[regexp {^(.*_ASAP7_75t_)R$} $name -> stem]} { return ${stem}L }
  if {[regexp {^(.*_ASAP7_75t_)L$} $name -> stem]} { return ${stem}SL }
  return ""
}
proc port_register_pins {} {
  set block [ord::get_db_block]
  set regs {}
  # Forward from each input port through logic to register inputs.
  set seen {}
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[string match scan_* [$bterm getName]] || [string match *rst* [$bterm getName]]} { continue }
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
        if {[is_register $inst]} {
          if {[[$iterm getMTerm] getName] eq "D"} { lappend regs [$inst getName] }
          continue
        }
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
    if {[string match scan_* [$bterm getName]]} { continue }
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
set clock_pads 0
set clock_pads_removed 0
if {$level eq "adige_hsr"} {
  set pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$primary_vt]
  set port_clocks [port_register_pins]
  for {set round 0} {$round < 3} {incr round} {
    set arrivals {}
    foreach entry $port_clocks { lappend arrivals [get_property [lindex $entry 1] arrival_max_rise] }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set drivers {}
    set late_pads {}
    set early [dict create]
    foreach entry $port_clocks arrival $arrivals {
      set net [[lindex $entry 0] getNet]
      dict lappend early [$net getName] [list [lindex $entry 0] $arrival]
      if {$arrival <= $mean + 35.0} { continue }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set inst [$iterm getInst]
          if {[faster_master [[$inst getMaster] getName]] ne ""} {
            if {[lsearch -exact $drivers $inst] < 0} { lappend drivers $inst }
          } elseif {[string match top_clock_pad_* [$inst getName]] || [string match port_clock_pad_* [$inst getName]]} {
            if {[lsearch -exact $late_pads $inst] < 0} { lappend late_pads $inst }
          }
        }
      }
    }
    foreach pad $late_pads {
      set input [[$pad findITerm A] getNet]
      set output [[$pad findITerm Y] getNet]
      set loads {}
      foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads $iterm }
      }
      puts "port clock round $round: [$pad getName] taken out, [llength $loads] loads back on [$input getName]"
      odb::dbInst_destroy $pad
      foreach iterm $loads { $iterm connect $input }
      odb::dbNet_destroy $output
      incr clock_pads_removed
    }
    set padded 0
    dict for {net_name sinks} $early {
      set total 0.0
      foreach sink $sinks { set total [expr {$total + [lindex $sink 1]}] }
      set lead [expr {$mean - $total / [llength $sinks]}]
      if {$lead <= 35.0} { continue }
      # The pads stand at the middle of their registers.
      set x 0
      set y 0
      foreach sink $sinks {
        lassign [[[lindex $sink 0] getInst] getLocation] sx sy
        incr x [expr {$sx / [llength $sinks]}]
        incr y [expr {$sy / [llength $sinks]}]
      }
      set chain [$block findNet $net_name]
      for {set count 0} {$count < max(1, round($lead / 50.0))} {incr count} {
        set pad [odb::dbInst_create $block $pad_master port_clock_pad_$clock_pads]
        [$pad findITerm A] connect $chain
        set chain [odb::dbNet_create $block port_clock_pad_$clock_pads]
        $chain setSigType CLOCK
        [$pad findITerm Y] connect $chain
        $pad setLocation $x $y
        $pad setPlacementStatus PLACED
        incr clock_pads
      }
      foreach sink $sinks {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $chain
      }
      incr padded
    }
    puts [format "port clock round %d: %d port registers, mean %.1f ps, %d buffers to speed up, %d nets padded" \
      $round [llength $port_clocks] $mean [llength $drivers] $padded]
    if {[llength $drivers] + [llength $late_pads] + $padded == 0} { break }
    foreach inst $drivers {
      $inst swapMaster [[ord::get_db] findMaster [faster_master [[$inst getMaster] getName]]]
      incr clock_swaps
    }
    reestimate
  }
}
# A BUFx4 pad drives the port registers of a whole leaf net, and on run R15
# six of them read 61.6 ps of clock slew at TT against 60: one pad at the
# north end of 20 stamp port registers that spread over 61 um of the west
# strip, which the estimate read under 62 ps at SS. Pad nets whose
# registers read over 62 ps at SS, or spread over more than 30 um, get a
# second pad for the far ones (split_slow_clock_nets in common.tcl).
if {$level eq "adige_hsr"} {
  puts "port clock slew: [split_slow_clock_nets 62.0 2 port_clock_pad_* reestimate 30.0] pad nets split"
}
# On the extracted wires every leaf net is held to 66 ps at SS, about
# 55 ps at TT: R16's one miss, u_core_reset.rst_l_reg/CLK, read 71.4 ps at
# SS in the flow's extraction and 60.08 ps at TT in sign-off's, and the
# next slowest clock pin 63.9 and under 55 ps.
puts "clock slew: [split_slow_clock_nets 66.0 1 * reestimate 0 1] nets split on the extracted wires"
stage_log "port clocks"

# PARTITION WINDOW
# The clocking section of the specification gives each level's own window
# of clk arrivals, register and SRAM clock pins together, at most 80 ps at
# SS (W). The tree step balances on placement estimates, and on run S10's
# final hsr_slice the window read 86.8 ps (376.0 to 462.8 ps over 4,998
# pins): early at the u_window.pipe_clk leaves and u_through_gate's branch,
# late at the clock-gate branches of the scoreboard's tag registers and the
# window's index registers, each behind a delay buffer of the tree builder.
# So, on the extracted wires, a partition's pins later than its earliest
# pin plus W less a guard of 6 ps step the cell that drives them one
# threshold faster; where it has none left, the buffer or clock gate that
# feeds it does, if that drives no more than four clock pins, so that no
# branch of early pins moves with it. A threshold step changes no wire, so
# the guard covers only the later steps' small changes. In STA on S10's
# slice the same bound took 130 steps in three rounds and gave 376.0 to
# 450.0 ps, with setup at SS and hold at FF unchanged.
set partition_window_budget 80.0
set partition_window_guard 6.0

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc clock_fanout {inst} {
  set fanout 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isOutputSignal]} { incr fanout }
    }
  }
  return $fanout
}

# The clock input of a tree cell: A of a buffer, CLK of a clock gate.
proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return "NULL"
}

proc window_sinks {} {
  set sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set pins {CLK}
    } elseif {$master eq $::sram_master} {
      set pins {wclk rclk}
    } else {
      continue
    }
    foreach name $pins {
      set iterm [$inst findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
      set pin [get_pins [$inst getName]/$name]
      set clocks [get_property $pin clocks]
      if {$clocks eq "" || [get_property $clocks name] ne "clk"} { continue }
      lappend sinks [list $iterm $pin]
    }
  }
  return $sinks
}

proc partition_window {} {
  set sinks [window_sinks]
  if {[llength $sinks] == 0} { error "partition window: no clk pins found" }
  set steps 0
  for {set round 0} {$round < 4} {incr round} {
    set arrivals [lmap sink $sinks {get_property [lindex $sink 1] arrival_max_rise}]
    set sorted [lsort -real $arrivals]
    set low [lindex $sorted 0]
    set late [expr {$low + $::partition_window_budget - $::partition_window_guard}]
    puts [format "partition window round %d: %d pins, %.1f to %.1f ps, late bound %.1f" \
      $round [llength $sinks] $low [lindex $sorted end] $late]
    set drivers {}
    foreach sink $sinks arrival $arrivals {
      if {$arrival <= $late} { continue }
      set driver [clock_driver [[lindex $sink 0] getNet]]
      if {$driver ne "" && [lsearch -exact $drivers $driver] < 0} { lappend drivers $driver }
    }
    if {[llength $drivers] == 0} { break }
    set chosen {}
    foreach driver $drivers {
      if {[faster_master [[$driver getMaster] getName]] ne ""} {
        if {[lsearch -exact $chosen $driver] < 0} { lappend chosen $driver }
        continue
      }
      set input [clock_input $driver]
      set feeder [expr {$input eq "NULL" ? "" : [clock_driver $input]}]
      if {$feeder ne "" && [faster_master [[$feeder getMaster] getName]] ne "" &&
          [clock_fanout $feeder] <= 4} {
        if {[lsearch -exact $chosen $feeder] < 0} { lappend chosen $feeder }
        continue
      }
      puts "partition window round $round: [$driver getName] has no step left"
    }
    if {[llength $chosen] == 0} { break }
    foreach inst $chosen {
      $inst swapMaster [[ord::get_db] findMaster [faster_master [[$inst getMaster] getName]]]
      incr steps
    }
    reestimate
  }
  set arrivals [lsort -real [lmap sink $sinks {get_property [lindex $sink 1] arrival_max_rise}]]
  set early [lsort -real [lmap sink $sinks {get_property [lindex $sink 1] arrival_min_rise}]]
  puts [format "partition window: %d threshold steps, clk pins %.1f to %.1f ps at SS (%.1f), %.1f to %.1f ps at FF (%.1f)" \
    $steps [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] \
    [lindex $early 0] [lindex $early end] [expr {[lindex $early end] - [lindex $early 0]}]]
  return $steps
}

set window_steps 0
if {$level ne "adige_hsr"} {
  set window_steps [partition_window]
  stage_log "partition window"
}

# HIERARCHY BALANCE
# Each level's mean clk arrival at SS is matched to the top's own, as the
# clocking section of the specification budgets (5 ps). A partition's mean
# is its clock pin's arrival plus its own mean insertion delay. The middle
# of the top's window, which an earlier version matched, read 633.7 ps in
# the round and 623.1 ps once routed and extracted (run R15), because 40
# registers on one leaf net read 662 ps in the round and 644 ps at the end;
# the mean over 2,062 registers moved by 1.5 ps (619.7 and 621.2 ps). With
# the means matched, the skew across the levels is the widest level's own
# window, since the top's window (42 ps) lies inside the slices' (76 ps). One round
# makes one step on each partition that is off: an early one gets a pad in
# front of its pin, or its last pad a size smaller; a late one gets its last
# pad a size larger, or else one buffer of its own chain a threshold
# faster, and loses its last pad only when no buffer is left to speed up.
# Stepping every chain buffer at once and sizing pads without their wires
# swung the partitions between 59 ps early and 20 ps late (run R11), and a
# pad of about 50 ps taken out again at once swung them by that much (R12).
proc chain_buffers {iterm} {
  set buffers {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { break }
    if {[llength [$net getITerms]] > 2} { break }
    lappend buffers $driver
    set net [[$driver findITerm A] getNet]
  }
  return $buffers
}

proc level_means {partition_pins} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
    set pin [get_pins [$inst getName]/CLK]
    if {[get_property [get_property $pin clocks] name] ne "clk"} { continue }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "top registers: min %.1f mean %.1f max %.1f ps" [lindex $arrivals 0] $mean [lindex $arrivals end]]
  set means [list $mean]
  foreach entry $partition_pins {
    lassign $entry inst iterm offset
    set pin [get_pins [$inst getName]/clk]
    lappend means [expr {[get_property $pin arrival_max_rise] + $offset}]
  }
  return $means
}

set hierarchy_swaps 0
set hierarchy_pads 0
if {$level eq "adige_hsr"} {
  set pad_masters {}
  foreach size {x2 x4 x8 x12} {
    lappend pad_masters [[ord::get_db] findMaster BUF${size}_ASAP7_75t_$primary_vt]
  }
  set partition_pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $sram_master} { continue }
    lassign [partition_latency [[$inst getMaster] getName] clk ss] low mean high
    lappend partition_pins [list $inst [$inst findITerm clk] $mean]
  }
  set pads [dict create]
  set pad_index 0
  for {set round 0} {$round < 8} {incr round} {
    set means [level_means $partition_pins]
    set target [lindex $means 0]
    set changed 0
    set line [format "hierarchy round %d: top mean %.1f ps" $round $target]
    foreach entry $partition_pins centre [lrange $means 1 end] {
      lassign $entry inst iterm offset
      set name [$inst getName]
      set error [expr {$centre - $target}]
      append line [format ", %s %+.1f" $name $error]
      if {abs($error) <= 5.0} { continue }
      set pad [expr {[dict exists $pads $name] ? [lindex [dict get $pads $name] end] : ""}]
      set size [expr {$pad eq "" ? -1 : [lsearch -exact $pad_masters [$pad getMaster]]}]
      if {$error < 0 && $pad ne "" && $size > 0} {
        $pad swapMaster [lindex $pad_masters [expr {$size - 1}]]
      } elseif {$error < 0} {
        set net [$iterm getNet]
        $iterm disconnect
        set pad [odb::dbInst_create $block [lindex $pad_masters end] hierarchy_pad_$pad_index]
        [$pad findITerm A] connect $net
        set output [odb::dbNet_create $block hierarchy_pad_$pad_index]
        incr pad_index
        $output setSigType CLOCK
        [$pad findITerm Y] connect $output
        $iterm connect $output
        set box [$iterm getBBox]
        $pad setLocation [$box xMin] [$box yMin]
        $pad setPlacementStatus PLACED
        dict lappend pads $name $pad
        incr hierarchy_pads
      } elseif {$pad ne "" && $size < [llength $pad_masters] - 1} {
        $pad swapMaster [lindex $pad_masters [expr {$size + 1}]]
      } else {
        set swapped 0
        set own [expr {[dict exists $pads $name] ? [dict get $pads $name] : {}}]
        foreach buffer [chain_buffers $iterm] {
          if {[lsearch -exact $own $buffer] >= 0} { continue }
          set faster [faster_master [[$buffer getMaster] getName]]
          if {$faster eq ""} { continue }
          $buffer swapMaster [[ord::get_db] findMaster $faster]
          incr hierarchy_swaps
          set swapped 1
          break
        }
        if {!$swapped && $pad ne ""} {
          set input [[$pad findITerm A] getNet]
          odb::dbInst_destroy $pad
          odb::dbNet_destroy [$iterm getNet]
          $iterm connect $input
          dict set pads $name [lrange [dict get $pads $name] 0 end-1]
          incr hierarchy_pads -1
        }
      }
      set changed 1
    }
    puts $line
    if {!$changed} { break }
    reestimate
  }
}
stage_log "hierarchy balance"
reread_constraints

# REPAIR
# Slew and capacitance first, on the extracted wires, then hold. The hold
# margin covers what the abutted levels add in flat timing (4 to 6 ps
# inside a block) and the difference between this round's estimate of the
# new nets and their extraction. At the top a partition's clock-to-output
# arc reads up to 7.4 ps later in its view than flat (dispatch registers
# fed from a slice's through lane, run R9), so the top keeps 10 ps.
set hold_margin [expr {$level eq "adige_hsr" ? 10.0 : 8.0}]
repair_design -slew_margin 10 -cap_margin 10

# Setup by threshold swaps alone: repair_timing -setup builds its trees
# from global routes, which a routed database read anew does not hold
# (RSZ-0074 on hsr_coarse's F1 route). A path within 3 ps of a miss moves
# its slowest stage that has a faster flavour one step, one stage a path a
# round.
# The points of a path run from the clock source, so the clock tree's own
# buffers stood among the stages. On C4's hsr_coarse every one of the 40
# markers that the router left was between a net at the root of the tree
# (clknet_0_clk_regs, clknet_0_c3_clk and their inputs) and a rail, after
# three swaps whose nets were laid again under the tree's double spacing;
# such a swap also moves every register behind it. A cell that drives a
# clock net is never picked.
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc pick_stage {path} {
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
      if {$inst ne "NULL" && [faster_master [[$inst getMaster] getName]] ne "" &&
          ![drives_clock $inst] &&
          !([info exists ::skip_hold_buffers] && [string match hold* [$inst getName]])} {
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

proc setup_swaps {} {
  set swaps 0
  for {set round 0} {$round < 12} {incr round} {
    set chosen {}
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                    -slack_max 3.0 -scenes ss] {
      set inst [pick_stage $path]
      if {$inst ne "" && [lsearch -exact $chosen $inst] < 0} { lappend chosen $inst }
    }
    if {[llength $chosen] == 0} { break }
    foreach inst $chosen {
      $inst swapMaster [[ord::get_db] findMaster [faster_master [[$inst getMaster] getName]]]
      incr swaps
    }
  }
  return $swaps
}

# Hold buffers may take setup slack (-allow_setup_violations): on run S2's
# hsr_coarse six of them took the round's setup estimate from -3.6 to
# -15.7 ps. Setup is swapped again after them, leaving the hold buffers as
# they are.
set setup_swaps [setup_swaps]
puts "setup: $setup_swaps threshold swaps before hold repair"
free_hold_delay_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5 -allow_setup_violations
set ::skip_hold_buffers 1
set late_swaps [setup_swaps]
puts "setup: $late_swaps threshold swaps after hold repair"
incr setup_swaps $late_swaps
stage_log "repair"

set after [eco_timing "eco after"]

set summary [open $report_dir/eco_summary.rpt w]
puts $summary "level $level"
puts $summary $before
puts $summary "setup_swaps $setup_swaps"
puts $summary "clock_swaps $clock_swaps"
puts $summary "clock_pads $clock_pads"
puts $summary "clock_pads_removed $clock_pads_removed"
puts $summary "hierarchy_swaps $hierarchy_swaps"
puts $summary "hierarchy_pads $hierarchy_pads"
puts $summary "window_steps $window_steps"
puts $summary $after
close $summary

eco_round_end $out_dir/5_5_eco.odb
file delete $spef
stage_log "done"
