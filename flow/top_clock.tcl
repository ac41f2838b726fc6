source [file dirname [info script]]/common.tcl

read_kit {*}[partition_lefs]
read_corners {ss ff} [partition_libs]
read_db $out_dir/5_1_scan.odb

# scan_en is left free here and in routing, as in the partitions' flow.
set ::scan_en_free 1
read_sdc $::env(SDC)
set_false_path -from [get_ports scan_en]
set_parasitics
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set report_dir $out_dir/backend_logs

# CHAIN SUPPLIES
# global_connect passes over dont_touch cells, so the port delay chains of
# the placement (flow/place.tcl) had no supply pins on VDD and VSS, and
# sign-off's grid check failed on all 3,536 of them (run S17). Their
# dont_touch is lifted for the connection and set again.
set chain_insts {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [string match delay_chain_* [$inst getName]]} {
    $inst setDoNotTouch 0
    lappend chain_insts $inst
  }
}
global_connect
foreach inst $chain_insts { $inst setDoNotTouch 1 }
puts "chain supplies: [llength $chain_insts] cells connected"
file mkdir $report_dir
set clocks {clk ring_clk}
set clock_buffer BUFx12_ASAP7_75t_$primary_vt
set chain_master [[ord::get_db] findMaster $clock_buffer]

proc report_to {file args} {
  sta::redirect_file_begin $file
  uplevel 1 $args
  sta::redirect_file_end
}

# PARTITION CLOCK PINS
# The partition clock pins come off their clock before the tree is built, so
# that the builder clocks the top's registers alone. Each pin gets a buffer
# chain of its own from the port afterwards.
set partition_pins {}
foreach clock $clocks {
  set net [[$block findBTerm $clock] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} { continue }
    lappend partition_pins [list $clock $inst [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
set partition_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { incr partition_count }
}
if {[llength $partition_pins] != [llength $clocks] * $partition_count} {
  error "top clock: [llength $partition_pins] partition clock pins on [join $clocks {, }] for $partition_count partitions"
}

# CLOCK GATE DRIVERS
# The tree builder puts a gated branch's root buffer at the centre of the
# gated registers. The stamp port's gate stands fixed at the north end of the
# west strip (fixed_cells in the top's level settings), so in run S20 its
# ICGx1 drove 84 um of wire to that root. Estimated on M5, the wire read 143
# ps at SS where the routed and extracted one gave 90 ps, and its slew cost
# the root buffer another 24 ps: the 563 registers behind the gate came out
# 75 to 80 ps before their estimate, and the top's own window at 87.2 ps
# against the specification's 80. Moving the gate to its registers' centre
# instead brought back the detour of its clock input over hsr_coarse (West
# strip clock in the back-end notes): hold repair at global routing ran out
# of buffers. A gate whose loads' centre lies more than 20 um away therefore
# gets a tree buffer beside it before the tree is built, so that a strong
# cell drives the long wire and the builder balances the branch with it.
set gate_buffers 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} { continue }
  set gate_net [[$inst findITerm GCLK] getNet]
  set loads {}
  set sx 0
  set sy 0
  foreach iterm [$gate_net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set box [[$iterm getInst] getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2}]
    lappend loads $iterm
  }
  if {[llength $loads] == 0} { continue }
  set gate_box [$inst getBBox]
  set distance [expr {abs($sx / [llength $loads] - [$gate_box xMin]) + abs($sy / [llength $loads] - [$gate_box yMin])}]
  if {[um $distance] <= 20.0} { continue }
  set index [incr gate_buffers]
  set buffer [odb::dbInst_create $block $chain_master clock_gate_buffer_$index]
  set net [odb::dbNet_create $block clock_gate_net_$index]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [$gate_box xMin] [$gate_box yMin]
  $buffer setPlacementStatus PLACED
  puts [format "clock gate driver: %s drives %d loads through %s, their centre %.1f um away" \
    [$inst getName] [llength $loads] [$buffer getName] [um $distance]]
}
if {$gate_buffers > 0} {
  detailed_placement
  check_placement -verbose
}

# TREE
# The top's registers stand in strips 6 to 12 um wide. Clusters of 60 um, as
# in the partitions, left leaf wires along the stamp strip 28 ps long at FF,
# and clusters of 20 um keep the leaves short.
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 20 \
  -repair_clock_nets
stage_log "clock tree"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# MEASURES
proc pin_arrival {inst pin {property arrival_max_rise}} {
  return [get_property [get_pins [$inst getName]/$pin] $property]
}

proc register_latency {clock {property arrival_max_rise}} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
    set pin [get_pins [$inst getName]/CLK]
    if {[get_property [get_property $pin clocks] name] ne $clock} { continue }
    lappend arrivals [get_property $pin $property]
  }
  if {[llength $arrivals] == 0} { error "top clock: no registers on $clock" }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [list [lindex $arrivals 0] $mean [lindex $arrivals end]]
}

# PLACEMENT OF CHAIN BUFFERS
# The top's rows lie in its channels only. A buffer goes to the row point
# nearest to where it is wanted, and detailed placement legalizes it.
proc row_point {x y} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set px [expr {min(max($x, [$box xMin]), [$box xMax] - [dbu 1.0])}]
    set distance [expr {abs($px - $x) + abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $px [$box yMin]]
    }
  }
  return [lrange $best 1 2]
}

proc port_center {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set chain_count 0
proc add_buffer {input_net x y} {
  global block chain_master chain_count
  set index [incr chain_count]
  set buffer [odb::dbInst_create $block $chain_master top_clock_$index]
  [$buffer findITerm A] connect $input_net
  set net [odb::dbNet_create $block top_clock_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[row_point $x $y]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc remove_chain {buffers} {
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# PARTITION CHAINS
# A chain starts with a buffer beside the clock port and runs on the line to
# the partition pin, one buffer every 50 um at least. Delay buffers stack up
# beside the pin. Its wires cross the partitions on M7 while its buffers
# stand in the channels.
set buffer_pitch 50.0
proc partition_chain {key length} {
  global block chains buffer_pitch
  lassign $key clock inst pin
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  if {[dict exists $chains $key]} { remove_chain [dict get $chains $key] }
  lassign [port_center $clock] x0 y0
  set box [$iterm getBBox]
  set x1 [expr {([$box xMin] + [$box xMax]) / 2}]
  set y1 [expr {([$box yMin] + [$box yMax]) / 2}]
  set span [expr {[um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]}]
  set wire_stages [expr {max(1, int(ceil($span / $buffer_pitch)))}]
  set length [expr {max($length, $wire_stages + 1)}]
  set net [[$block findBTerm $clock] getNet]
  set buffers {}
  for {set stage 1} {$stage <= $length} {incr stage} {
    set share [expr {min(1.0, double($stage - 1) / $wire_stages)}]
    set buffer [add_buffer $net [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]]
    set net [[$buffer findITerm Y] getNet]
    lappend buffers $buffer
  }
  $iterm connect $net
  dict set chains $key $buffers
}

# ROOT CHAIN
# The top's registers are clocked late by a chain between the clock port and
# the root of their tree, placed next to the port.
proc root_chain {clock length} {
  global block roots
  if {[dict exists $roots $clock]} {
    set buffers [dict get $roots $clock]
    set tail [[[lindex $buffers end] findITerm Y] getNet]
    set port_net [[$block findBTerm $clock] getNet]
    set loads {}
    foreach iterm [$tail getITerms] {
      if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $port_net
    }
    remove_chain $buffers
    dict unset roots $clock
  }
  if {$length == 0} { return }
  set port_net [[$block findBTerm $clock] getNet]
  set loads {}
  foreach iterm [$port_net getITerms] {
    set name [[$iterm getInst] getName]
    if {[string match top_clock_* $name] && [dict exists $::chain_heads $name]} { continue }
    lappend loads $iterm
  }
  lassign [port_center $clock] x y
  set net $port_net
  set buffers {}
  for {set stage 0} {$stage < $length} {incr stage} {
    set buffer [add_buffer $net $x $y]
    set net [[$buffer findITerm Y] getNet]
    lappend buffers $buffer
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  dict set roots $clock $buffers
}

proc chain_heads {} {
  set heads {}
  dict for {key buffers} $::chains { dict set heads [[lindex $buffers 0] getName] 1 }
  return $heads
}

# CLOCK SLEW
# As in the partitions' tree step (split_slow_clock_nets in common.tcl):
# leaf nets whose farthest registers read over 62 ps at SS are split. The
# split comes before the branch rounds below, since it moves arrivals: on
# run S5 it came after them, and the 20 registers that it moved behind a
# copy 77 um south of its input's driver (clock_split_1, the dispatch and
# credit port registers) ended 53 ps after the port registers' mean on the
# routed wires, where sign-off's port skew allows 45.45. Only register pins
# count, as in the partitions: in run S20 a split of a trunk net put the
# credit unit's leaf buffers behind a copy 75 ps late, and the credit port
# registers ended 48.6 ps after the port registers' mean.
puts "clock slew: [split_slow_clock_nets 62.0 3 * {estimate_parasitics -placement} 0 1] nets split"

# BRANCHES
# Free registers near the root come out well before the top's mean (60 ps
# for the north channel's in a first run), and a branch behind a split can
# come out late. Six rounds follow. The registers of a clock net that are
# more than 20 ps early move behind one more BUFx12 pad, one pad for each
# group of them within 20 um. A padded net that ends more than 20 ps late
# loses its last pad; any other net that late gets its driver a threshold
# faster, or the first buffer up its branch that can still be made faster.
# Several pads at once overshot by up to 110 ps where the pad's wire was
# long. On run S5 one pad took two registers 128 um apart
# (u_core_reset.rst_l_reg and u_stamp_port.stamp_ready_reg), and its wires
# read 62.1 ps of clock slew at TT where sign-off allows 60.
set pad_limit 20.0
set pad_group_um 20.0
set pads 0

proc register_sinks {clock} {
  set sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
    set pin [get_pins [$inst getName]/CLK]
    if {[get_property [get_property $pin clocks] name] ne $clock} { continue }
    dict lappend sinks [[[$inst findITerm CLK] getNet] getName] [list [$inst findITerm CLK] [get_property $pin arrival_max_rise]]
  }
  return $sinks
}

# Groups of clock pins whose instances lie within pad_group_um of the
# group's first one, the distance taken as the sum of x and y.
proc location_groups {iterms} {
  set groups {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] seed members
      lassign $seed sx sy
      if {[um [expr {abs($x - $sx) + abs($y - $sy)}]] <= $::pad_group_um} {
        lset groups $index [list $seed [concat $members [list $iterm]]]
        set placed 1
        break
      }
    }
    if {!$placed} { lappend groups [list [list $x $y] [list $iterm]] }
  }
  set result {}
  foreach group $groups { lappend result [lindex $group 1] }
  return $result
}

proc add_pad {net iterms} {
  global block chain_master pads
  foreach group [location_groups $iterms] {
    set x 0
    set y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    set pad [odb::dbInst_create $block $chain_master top_clock_pad_$pads]
    [$pad findITerm A] connect $net
    set output [odb::dbNet_create $block top_clock_pad_net_$pads]
    $output setSigType CLOCK
    [$pad findITerm Y] connect $output
    $pad setLocation {*}[row_point [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
    $pad setPlacementStatus PLACED
    incr pads
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $output
    }
  }
}

proc remove_pad {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set pad [$iterm getInst] }
  }
  set input [[$pad findITerm A] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  odb::dbInst_destroy $pad
  foreach iterm $loads { $iterm connect $input }
  odb::dbNet_destroy $net
}

# The next threshold up from R to L to SL, as the routed round steps its
# port registers' drivers (faster_master in eco.tcl).
proc faster_threshold {name} {
  if {[regexp {^(.*_ASAP7_75t_)R$} $name -> stem]} { return ${stem}L }
  if {[regexp {^(.*_ASAP7_75t_)L$} $name -> stem]} { return ${stem}SL }
  return ""
}

# A late net's driver, or the first buffer up its branch, up to three
# levels, while each net on the way drives at most three sinks, so that the
# step reaches few other registers. The top's own chain buffers, which the
# balance below sets, are left alone. Returns 1 when a buffer was stepped.
proc speed_up_branch {net} {
  for {set level 0} {$level < 3} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [string match top_clock_* [$driver getName]]} { return 0 }
    set name [[$driver getMaster] getName]
    if {![string match BUF* $name]} { return 0 }
    set faster [faster_threshold $name]
    if {$faster ne ""} {
      $driver swapMaster [[ord::get_db] findMaster $faster]
      puts "late branch: [$net getName] driven by [$driver getName] to $faster"
      return 1
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] > 4} { return 0 }
  }
  return 0
}

# FAR REGISTERS
# A clock net whose registers read over 62 ps of slew at SS gets a pad of
# its own for each group of them (within 20 um) that stands more than
# 20 um from the net's driver. The split in common.tcl leaves such a net
# alone when every register is far, since its near group is empty: on the
# first run of these rounds, clkbuf_4_5__f_ring_clk in the north channel
# drove five ring_clk registers 81 um south (79 ps at SS). The pads are
# named apart from the early branches' pads, so that the rounds below step
# a late one faster rather than take it out again, and the step runs once
# more after them, since taking out a pad joins its registers to the net
# that fed it.
set far_pads 0
proc pad_far_registers {limit_ps} {
  global block chain_master far_pads pad_group_um
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    set driver ""
    set registers {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} { set driver $inst; continue }
      if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
      set worst [expr {max($worst, [get_property [get_pins [$inst getName]/CLK] slew_max])}]
      lappend registers $iterm
    }
    if {$driver eq "" || $worst <= $limit_ps} { continue }
    lassign [$driver getLocation] dx dy
    foreach group [location_groups $registers] {
      set x 0
      set y 0
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] sx sy
        incr x $sx
        incr y $sy
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      if {[um [expr {abs($x - $dx) + abs($y - $dy)}]] <= $pad_group_um} { continue }
      set pad [odb::dbInst_create $block $chain_master clock_far_pad_$far_pads]
      [$pad findITerm A] connect $net
      set output [odb::dbNet_create $block clock_far_pad_$far_pads]
      $output setSigType CLOCK
      [$pad findITerm Y] connect $output
      $pad setLocation {*}[row_point $x $y]
      $pad setPlacementStatus PLACED
      incr far_pads
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $output
      }
      puts [format "far registers: %s at %.1f ps, %d registers %.1f um away behind %s" [$net getName] $worst \
        [llength $group] [um [expr {abs($x - $dx) + abs($y - $dy)}]] [$pad getName]]
      incr count
    }
  }
  detailed_placement
  estimate_parasitics -placement
  return $count
}
puts "far registers: [pad_far_registers 62.0] pads"

for {set round 0} {$round < 6} {incr round} {
  set changes 0
  foreach clock $clocks {
    set mean [lindex [register_latency $clock] 1]
    dict for {name entries} [register_sinks $clock] {
      set iterms {}
      set times {}
      foreach entry $entries {
        lappend iterms [lindex $entry 0]
        lappend times [lindex $entry 1]
      }
      set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
      set net [$block findNet $name]
      if {$offset < -$pad_limit} {
        add_pad $net $iterms
        incr changes
      } elseif {$offset > $pad_limit && [string match top_clock_pad_net_* $name]} {
        remove_pad $net
        incr changes
      } elseif {$offset > $pad_limit} {
        incr changes [speed_up_branch $net]
      }
    }
  }
  detailed_placement
  estimate_parasitics -placement
  puts "branches round $round: $changes nets changed"
  if {$changes == 0} { break }
}
puts "far registers: [pad_far_registers 62.0] pads"

# BALANCE
# The centre of every level's register window, midway between its earliest
# and latest register, is brought to one target at SS: the top's registers
# as measured, a partition's as its pin arrival plus its own latency. The
# centres rather than the means are matched because the skew across the
# hierarchy is the width of the windows' union, and the top's window has a
# late tail. The target is the latest centre that any level would have with
# its shortest chain. Five rounds of correction set the lengths, with
# the delay of a stage taken from the round before. It starts at 18 ps at
# the root, where the buffers drive each other, and at 30 ps beside a
# partition pin, whose load is larger.
set chains {}
set roots {}
set shortest {}
foreach key $partition_pins {
  partition_chain $key 0
  dict set shortest $key [llength [dict get $chains $key]]
}
set chain_heads [chain_heads]
detailed_placement
estimate_parasitics -placement

proc partition_centre {key} {
  lassign $key clock inst pin
  lassign [partition_latency [[$inst getMaster] getName] $clock ss] low mean high
  return [expr {[pin_arrival $inst $pin] + ($low + $high) / 2}]
}

proc element_mean {element} {
  if {[lindex $element 0] eq "root"} {
    lassign [register_latency [lindex $element 1]] low mean high
    return [expr {($low + $high) / 2}]
  }
  return [partition_centre [lrange $element 1 end]]
}

proc element_length {element} {
  global roots chains
  if {[lindex $element 0] eq "root"} {
    set clock [lindex $element 1]
    return [expr {[dict exists $roots $clock] ? [llength [dict get $roots $clock]] : 0}]
  }
  return [llength [dict get $chains [lrange $element 1 end]]]
}

set elements {}
foreach clock $clocks {
  set element [list root $clock]
  lappend elements $element
  dict set minimum $element 0
  dict set delays $element 18.0
}
foreach key $partition_pins {
  set element [list chain {*}$key]
  lappend elements $element
  dict set minimum $element [dict get $shortest $key]
  dict set delays $element 30.0
}

set history {}
for {set round 0} {$round < 5} {incr round} {
  set state {}
  foreach element $elements {
    set length [element_length $element]
    set mean [element_mean $element]
    if {[dict exists $history $element]} {
      lassign [dict get $history $element] old_length old_mean
      if {$length != $old_length} {
        set measured [expr {($mean - $old_mean) / ($length - $old_length)}]
        dict set delays $element [expr {min(60.0, max(8.0, $measured))}]
      }
    }
    dict set history $element [list $length $mean]
    dict set state $element [list $length $mean]
  }
  foreach clock $clocks {
    set bases {}
    foreach element $elements {
      if {[lindex $element 1] ne $clock} { continue }
      lassign [dict get $state $element] length mean
      lappend bases [expr {$mean - ($length - [dict get $minimum $element]) * [dict get $delays $element]}]
    }
    dict set targets $clock [tcl::mathfunc::max {*}$bases]
  }
  foreach element $elements {
    lassign [dict get $state $element] length mean
    set change [expr {round(([dict get $targets [lindex $element 1]] - $mean) / [dict get $delays $element])}]
    set wanted [expr {max([dict get $minimum $element], $length + $change)}]
    if {$wanted == $length} { continue }
    if {[lindex $element 0] eq "root"} {
      root_chain [lindex $element 1] $wanted
    } else {
      partition_chain [lrange $element 1 end] $wanted
    }
  }
  set chain_heads [chain_heads]
  detailed_placement
  estimate_parasitics -placement
  foreach clock $clocks {
    puts [format "balance round %d %s: target %.1f ps" $round $clock [dict get $targets $clock]]
  }
}

# TRIM
# A whole buffer moves a partition by about 30 ps, and in a first run two
# slices stayed 16 ps early. The last buffer but one of each chain then takes
# the size, from BUFx4f to BUFx12, that brings its partition nearest to the
# target. The last one stays a BUFx12: a BUFx4f there slowed the slew into
# the slices' own trees, which the views' clock_tree_path arcs do not see,
# and the slices' registers came out 40 ps later in flat timing.
set trim_masters {BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12}
foreach key $partition_pins {
  set buffer [lindex [dict get $chains $key] end-1]
  set target [dict get $targets [lindex $key 0]]
  set best ""
  foreach name $trim_masters {
    set master [[ord::get_db] findMaster ${name}_ASAP7_75t_$primary_vt]
    $buffer swapMaster $master
    set error [expr {abs([partition_centre $key] - $target)}]
    if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $master] }
  }
  $buffer swapMaster [lindex $best 1]
}
detailed_placement
estimate_parasitics -placement

# BALANCE REPORT
# Each level's register window at SS and FF: the top's registers as
# measured, a partition's as its pin arrival plus its own latency.
proc hierarchy_windows {corner} {
  global clocks partition_pins
  set property [dict get {ss arrival_max_rise ff arrival_min_rise} $corner]
  set windows {}
  foreach clock $clocks {
    dict set windows $clock top [register_latency $clock $property]
  }
  foreach key $partition_pins {
    lassign $key clock inst pin
    set arrival [pin_arrival $inst $pin $property]
    set window {}
    foreach value [partition_latency [[$inst getMaster] getName] $clock $corner] {
      lappend window [expr {$arrival + $value}]
    }
    dict set windows $clock [$inst getName] $window
  }
  return $windows
}

proc write_balance {handle corner} {
  dict for {clock levels} [hierarchy_windows $corner] {
    set lows {}
    set highs {}
    dict for {name window} $levels {
      lassign $window low mean high
      puts $handle [format "window_%s_%s_%s_ps %.1f %.1f %.1f" $clock $corner $name $low $mean $high]
      lappend lows $low
      lappend highs $high
    }
    puts $handle [format "hierarchy_skew_%s_%s_ps %.1f" $clock $corner \
      [expr {[tcl::mathfunc::max {*}$highs] - [tcl::mathfunc::min {*}$lows]}]]
  }
}

set handle [open $report_dir/top_clock_balance.rpt w]
foreach clock $clocks {
  puts $handle [format "target_%s_ss_ps %.1f" $clock [dict get $targets $clock]]
  puts $handle [format "root_chain_%s %d" $clock [element_length [list root $clock]]]
}
foreach key $partition_pins {
  lassign $key clock inst pin
  set buffers [dict get $chains $key]
  puts $handle [format "chain %s/%s %d buffers, trimmed to %s, pin at %.1f ps (ss) %.1f ps (ff)" [$inst getName] $pin \
    [llength $buffers] [[[lindex $buffers end-1] getMaster] getName] [pin_arrival $inst $pin] [pin_arrival $inst $pin arrival_min_rise]]
}
write_balance $handle ss
write_balance $handle ff
close $handle
puts [exec cat $report_dir/top_clock_balance.rpt]

write_db $out_dir/5_2_tree.odb

# PROPAGATED CLOCKS
# Port budgets now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement
# Hold from the slices' east outputs into the D1 registers read 7 ps short in
# flat timing where the top saw +3.5 ps through the views, so those
# registers are repaired with 10 ps more hold uncertainty.
set_clock_uncertainty -hold 18 [get_pins u_dispatcher.dead_*_reg/CLK]

puts [format "top clock before repair: setup_wns_ss_ps %.1f hold_wns_ff_ps %.1f" \
  [sta::worst_slack -max -scene ss] [sta::worst_slack -min -scene ff]]

# DESIGN REPAIR
repair_design
stage_log "design repair"

# TIMING REPAIR
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 10 -verbose
stage_log "setup repair"
# The partitions fill most of the top's core, so hold buffers are held to
# 70% of the channels' rows rather than 70% of the core.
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
set hold_utilization [expr {100.0 * ($block_area + 0.7 * $row_area) / ([um [$core dx]] * [um [$core dy]])}]
repair_timing -hold -hold_margin 5 -max_utilization $hold_utilization -max_buffer_percent 40 -verbose
stage_log "hold repair"
detailed_placement
# optimize_mirroring is left out. From one legalized database it flipped
# three cells differently in one of four runs (run D1), and the change
# reached every later stage.
check_placement -verbose
global_connect
estimate_parasitics -placement

# REPORTS
report_to $report_dir/cts_skew.rpt report_clock_skew -setup -scenes ss -digits 1
report_to $report_dir/cts_latency.rpt report_clock_latency -scenes ss -digits 1
report_to $report_dir/cts_setup_ss.rpt report_checks -path_delay max -group_path_count 20 -scenes ss \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_to $report_dir/cts_hold_ff.rpt report_checks -path_delay min -group_path_count 20 -scenes ff \
  -format full_clock_expanded -digits 1
report_to $report_dir/cts_scan_hold_ff.rpt report_checks -path_delay min -to [get_pins -hierarchical */SI] \
  -group_path_count 5 -scenes ff -digits 1
report_to $report_dir/cts_drv.rpt report_check_types -max_slew -max_capacitance -max_fanout -violators

set summary [open $report_dir/cts_summary.rpt w]
puts $summary "level $level"
puts $summary [format "setup_wns_ss_ps %.1f" [sta::worst_slack -max -scene ss]]
puts $summary [format "setup_tns_ss_ps %.1f" [sta::total_negative_slack -max -scene ss]]
puts $summary [format "hold_wns_ff_ps %.1f" [sta::worst_slack -min -scene ff]]
foreach clock $clocks {
  puts $summary [format "latency_%s_ss_ps %.1f %.1f %.1f" $clock {*}[register_latency $clock]]
  puts $summary [format "latency_%s_ff_ps %.1f %.1f %.1f" $clock {*}[register_latency $clock arrival_min_rise]]
}
write_balance $summary ss
write_balance $summary ff
close $summary
puts [exec cat $report_dir/cts_summary.rpt]

write_db $out_dir/5_2_cts.odb
stage_log "done"
