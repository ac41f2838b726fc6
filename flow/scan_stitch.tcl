source [file dirname [info script]]/common.tcl
# Partitions pin six threads so that their reruns repeat. The top takes
# THREADS from make.
if {$level ne "adige_hsr"} { set_thread_count 6 }

read_kit {*}[partition_lefs]
read_corners {ss ff} [partition_libs]
read_db $out_dir/4_place.odb
read_sdc $::env(SDC)
set_parasitics
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set report_dir $out_dir/backend_logs
file mkdir $report_dir

# CLOCK DOMAINS
# Each scan flop is traced back from its clock pin through buffers,
# inverters and clock gates to a clock port. Chain i shifts on the clock
# listed at index i.
set chain_clocks {clk ring_clk}

proc clock_source {iterm} {
  for {set hop 0} {$hop < 32} {incr hop} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

foreach clock $chain_clocks { set members($clock) {} }
set foreign {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
  set source [clock_source [$inst findITerm CLK]]
  if {$source ni $chain_clocks} {
    lappend foreign "[$inst getName] ($source)"
    continue
  }
  lappend members($source) $inst
}
if {[llength $foreign] > 0} {
  error "scan stitch: flops outside the chain clocks: [lrange $foreign 0 9] ([llength $foreign])"
}

# ORDER
# Flops are taken in columns, alternately away from and back to the edge
# of the scan ports, starting at the column of scan_in. An even number of
# columns brings the chain back to that edge for scan_out. A column of
# sqrt(3 A / N), over the flops' bounding box, balances the jogs inside a
# column against the runs along it.
set die [$block getDieArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]

proc port_center {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc chain_order {insts in_port out_port} {
  global die_width die_height
  lassign [port_center $in_port] in_x in_y
  lassign [port_center $out_port] out_x out_y
  set xs {}
  set ys {}
  foreach inst $insts {
    lappend xs [lindex [$inst getLocation] 0]
    lappend ys [lindex [$inst getLocation] 1]
  }
  set spread [expr {[um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]] *
                    [um [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]}]
  set column_width [expr {min(20.0, max(2.0, sqrt(3.0 * $spread / [llength $insts])))}]
  set columns [expr {max(2, 2 * round($die_width / (2 * $column_width)))}]
  set pitch [expr {$die_width / $columns}]
  set west_first [expr {$in_x <= $out_x}]
  set up_first [expr {$in_y < $die_height / 2}]

  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set x [um $x]
    set y [um $y]
    set column [expr {min($columns - 1, int($x / $pitch))}]
    if {!$west_first} { set column [expr {$columns - 1 - $column}] }
    set upward [expr {($column % 2 == 0) == $up_first}]
    lappend keyed [list $column [expr {$upward ? $y : -$y}] $x $inst]
  }
  set keyed [lsort -real -index 2 $keyed]
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set order {}
  foreach entry $keyed { lappend order [lindex $entry 3] }
  return $order
}

# A chain must not end on the first stage of a synchronizer, whose output
# would then reach scan_out. The last such flop trades places with the
# nearest flop before it that is not one.
proc is_first_stage {inst} {
  return [string match {*first_stage_reg} [$inst getName]]
}

proc move_off_end {order} {
  set last [expr {[llength $order] - 1}]
  if {![is_first_stage [lindex $order $last]]} { return $order }
  for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
    if {![is_first_stage [lindex $order $index]]} {
      set end [lindex $order $index]
      set order [lreplace $order $index $index [lindex $order $last]]
      return [lreplace $order $last $last $end]
    }
  }
  error "scan stitch: every flop of the chain is a synchronizer first stage"
}

# OLD SCAN INPUTS
# Every SI sits on a tie-low net from the scan swap, and scan_out is tied
# low by the RTL. Those ties go before the chains are made.
set tie_nets {}
foreach clock $chain_clocks {
  foreach inst $members($clock) {
    set si [$inst findITerm SI]
    set net [$si getNet]
    if {$net ne "NULL"} {
      dict set tie_nets [$net getName] $net
      $si disconnect
    }
  }
}

proc remove_ties {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    } else {
      error "scan stitch: [$net getName] still feeds [$inst getName]"
    }
  }
}

set removed_ties 0
dict for {name net} $tie_nets {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr loads }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    incr removed_ties [llength [$net getITerms]]
    remove_ties $net
    odb::dbNet_destroy $net
  }
}

# PORT BUFFERS
# Every scan port gets a buffer of its own next to the pin, like the
# other ports of the level.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_$primary_vt]

proc place_near_port {inst port} {
  global block
  lassign [port_center $port] x y
  set core [$block getCoreArea]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {min(max([dbu $x], [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max([dbu $y], [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        [lindex [$region getGroups] 0] addInst $inst
      }
    }
  }
}

proc port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} { error "scan stitch: no port $port" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $port]
    $bterm connect $net
  }
  return $net
}

# STITCH
set summary [open $report_dir/scan_chains.rpt w]
foreach clock $chain_clocks {
  set index [lsearch $chain_clocks $clock]
  set in_port "scan_in\[$index\]"
  set out_port "scan_out\[$index\]"
  if {[llength $members($clock)] == 0} {
    error "scan stitch: no flops on $clock"
  }
  set order [move_off_end [chain_order $members($clock) $in_port $out_port]]

  # scan_in to the first SI
  set in_net [port_net $in_port]
  foreach iterm [$in_net getITerms] {
    error "scan stitch: $in_port already drives [[$iterm getInst] getName]"
  }
  set buffer [odb::dbInst_create $block $port_buffer scan_in_buffer_$index]
  [$buffer findITerm A] connect $in_net
  set net [odb::dbNet_create $block scan_in_buffered_$index]
  [$buffer findITerm Y] connect $net
  place_near_port $buffer $in_port

  # flop to flop, QN to the next SI
  set length 0
  set wire 0.0
  set previous {}
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_link_${index}_$length]
      $qn connect $net
    }
    set here [$inst getLocation]
    if {$previous ne ""} {
      set wire [expr {$wire + [um [expr {abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]]}]
    }
    set previous $here
    incr length
  }

  # last QN to scan_out, in place of the RTL's tie-off
  set out_net [port_net $out_port]
  foreach iterm [$out_net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr removed_ties
    } else {
      error "scan stitch: $out_port is driven by [$inst getName]"
    }
  }
  set buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  place_near_port $buffer $out_port

  set first [[lindex $order 0] getName]
  set last [[lindex $order end] getName]
  puts $summary [format "chain %d clock %s flops %d link_wire_um %.0f first %s last %s" \
    $index $clock $length $wire $first $last]
  puts [format "scan chain %d: %s, %d flops, %.0f um between flops" $index $clock $length $wire]

  # chain order, one flop a line, for the shift simulation and debug
  set listing [open $report_dir/scan_chain_$index.txt w]
  foreach inst $order { puts $listing [$inst getName] }
  close $listing
}
puts $summary "removed_ties $removed_ties"
close $summary

# LEGALIZE
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
puts [format "scan setup_wns_ss_ps %.1f" [sta::worst_slack -max -scene ss]]
write_db $out_dir/5_1_scan.odb
stage_log "done"
