source [file dirname [file normalize [info script]]]/../flow/common.tcl
source $flow_dir/eco_round.tcl
set base_dir $::env(BASE_DIR)
set report_dir $out_dir/backend_logs
file mkdir $report_dir $out_dir/views

# RING NODE OF EACH LEVEL
# node path, register of the core reset
set nodes {
  hsr_slice  {u_ring_node rst_l_reg}
  hsr_coarse {u_ring_node rst_l_reg}
  adige_hsr  {u_ring_master.u_node u_core_reset.rst_l_reg}
}
lassign [dict get $nodes $level] node reset_reg

proc physical_only {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} { incr signals }
      }
      if {$signals == 0} { lappend names [$master getName] }
    }
  }
  return $names
}

# TIMING ON A FRESH EXTRACTION
# A session of its own, which never writes the database back, since the
# extractor adds its own shapes to it.
if {[info exists ::env(CLEAR_STEP)] && $::env(CLEAR_STEP) eq "timing"} {
  read_kit {*}[partition_lefs]
  read_corners {ss ff} [partition_libs]
  read_db $out_dir/6_final.odb
  write_verilog -remove_cells [physical_only] $out_dir/views/$level.v
  eco_extract $out_dir/views/$level.spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  read_spef -corner ss $out_dir/views/$level.spef
  read_spef -corner ff $out_dir/views/$level.spef
  set summary [open $report_dir/clear_timing.rpt w]
  puts $summary "level $level"
  foreach corner {ss ff} {
    puts $summary [format "setup_wns_%s_ps %.1f" $corner [sta::worst_slack -max -scene $corner]]
    puts $summary [format "hold_wns_%s_ps %.1f" $corner [sta::worst_slack -min -scene $corner]]
  }
  puts $summary [format "setup_tns_ss_ps %.1f" [sta::total_negative_slack -max -scene ss]]
  close $summary
  puts [read_file $report_dir/clear_timing.rpt]
  set node_pins [get_pins -quiet $node.*/D]
  sta::redirect_file_begin $report_dir/clear_setup_ss.rpt
  report_checks -path_delay max -group_path_count 10 -scenes ss -digits 1
  report_checks -path_delay max -to $node_pins -group_path_count 10 -scenes ss -digits 1
  sta::redirect_file_end
  sta::redirect_file_begin $report_dir/clear_hold_ff.rpt
  report_checks -path_delay min -group_path_count 10 -scenes ff -digits 1
  report_checks -path_delay min -to $node_pins -group_path_count 10 -scenes ff -digits 1
  sta::redirect_file_end
  stage_log "timing"
  exit
}

# BASE DATABASE
read_kit {*}[partition_lefs]
read_corners {ss ff} [partition_libs]
read_db $base_dir/6_final.odb
set block [ord::get_db_block]

# scan_en stays free, as in the base's routed repair.
set ::scan_en_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_false_path -from [get_ports scan_en]
set_parasitics
set_dont_use $dont_use_cells

# ROUTED ROUND
eco_round_begin $base_dir/views/$level.spef
read_sdc $::env(SDC)
set_false_path -from [get_ports scan_en]
read_spef -corner ss $base_dir/views/$level.spef
read_spef -corner ff $base_dir/views/$level.spef
set before_setup [sta::worst_slack -max -scene ss]
set before_hold [sta::worst_slack -min -scene ff]
stage_log "round begun"

# 1.1 NETLIST
# Escaped names lose their backslash here and get the database's escaped
# brackets in db_name.
proc read_netlist {path} {
  set cells [dict create]
  set ports {}
  set name ""
  foreach line [split [read_file $path] "\n"] {
    if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction msb lsb port]} {
      if {$msb eq ""} {
        lappend ports $port
      } else {
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} { lappend ports "$port\[$bit\]" }
      }
    } elseif {[regexp {^\s+(\w+)\s+(\\\S+|\w+)\s+\($} $line -> master instance]} {
      set name [string trimleft $instance \\]
      set pins [dict create]
    } elseif {$name ne "" && [regexp {^\s+\.(\w+)\((.*)\),?$} $line -> pin net]} {
      dict set pins $pin [string trimleft [string trim $net] \\]
    } elseif {$name ne "" && [regexp {^\s+\);} $line]} {
      dict set cells $name [list $master $pins]
      set name ""
    }
  }
  return [list $cells $ports]
}

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc output_pins {master} {
  if {![info exists ::output_pins($master)]} {
    set found [[ord::get_db] findMaster $master]
    if {$found eq "NULL"} { error "clear: no master $master in the kit" }
    set ::output_pins($master) {}
    foreach mterm [$found getMTerms] {
      if {[$mterm getIoType] eq "OUTPUT"} { lappend ::output_pins($master) [$mterm getName] }
    }
  }
  return $::output_pins($master)
}

proc is_flop {master} { return [regexp {^(DFF|SDF)} $master] }
proc is_buffer {master} { return [regexp {^(BUF|HB)} $master] }

lassign [read_netlist $::env(CLEAR_NETLIST)] netlist_cells netlist_ports
set drivers [dict create]
set loads [dict create]
dict for {name cell} $netlist_cells {
  lassign $cell master pins
  set outputs [output_pins $master]
  dict for {pin net} $pins {
    if {$pin in $outputs} { dict set drivers $net [list $name $pin] } else { dict lappend loads $net [list $name $pin] }
  }
}
puts "clear: [dict size $netlist_cells] cells in the 1.1 netlist"

# NEW FLOPS
# Each becomes the scan flop that the base's scan swap makes of a DFFHQNx1.
set new_flops {}
dict for {name cell} $netlist_cells {
  if {[is_flop [lindex $cell 0]] && [string match $node.* $name] && [$block findInst [db_name $name]] eq "NULL"} {
    lappend new_flops $name
  }
}
foreach inst [$block getInsts] {
  set name [string map {\\[ [ \\] ]} [$inst getName]]
  if {[string match $node.* $name] && [is_flop [[$inst getMaster] getName]] && ![dict exists $netlist_cells $name]} {
    error "clear: [$inst getName] is not in the 1.1 netlist"
  }
}
puts "clear: [llength $new_flops] new flops: $new_flops"

set netlist_map [dict create]
set added {}
proc new_net {name} {
  set block [ord::get_db_block]
  if {[regexp {^_(\d+)_$} $name -> number]} { set name clear_net_$number } else { set name [db_name $name] }
  if {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"} { error "clear: net $name exists already" }
  return [odb::dbNet_create $block $name]
}

foreach name $new_flops {
  lassign [dict get $netlist_cells $name] master pins
  if {![regexp {^DFFHQNx1_ASAP7_75t_(\w+)$} $master -> vt]} { error "clear: $name is a $master, not a DFFHQNx1" }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$vt] [db_name $name]]
  set net [new_net [dict get $pins QN]]
  [$inst findITerm QN] connect $net
  dict set netlist_map [dict get $pins QN] $net
  lappend added $inst
}

# CONE COPY
# A net of the 1.1 netlist is taken at its register or its port in the
# database, or else copied with its driver. Buffers are passed through and
# left to the repair below.
proc port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} { error "clear: no port $port" }
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set inst [[lindex $iterms 0] getInst]
    if {[is_buffer [[$inst getMaster] getName]]} { return [[$inst findITerm Y] getNet] }
  }
  return $net
}

proc copy_net {net} {
  global netlist_map netlist_cells drivers netlist_ports added
  if {[dict exists $netlist_map $net]} { return [dict get $netlist_map $net] }
  set block [ord::get_db_block]
  if {![dict exists $drivers $net]} {
    if {$net ni $netlist_ports} { error "clear: net $net has no driver in the 1.1 netlist" }
    set found [port_net $net]
  } else {
    lassign [dict get $drivers $net] name pin
    lassign [dict get $netlist_cells $name] master pins
    if {[is_flop $master]} {
      set inst [$block findInst [db_name $name]]
      if {$inst eq "NULL"} { error "clear: register $name is missing" }
      set found [[$inst findITerm $pin] getNet]
    } elseif {[is_buffer $master]} {
      set found [copy_net [dict get $pins A]]
    } elseif {[string match fake* $master]} {
      error "clear: the cone reaches the register file at $name"
    } else {
      set inputs {}
      dict for {input source} $pins {
        if {$input ni [output_pins $master]} { lappend inputs $input [copy_net $source] }
      }
      regsub {^_(\d+)_$} $name {\1} number
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] clear_$number]
      if {$inst eq "NULL"} { error "clear: cannot create clear_$number" }
      foreach {input source} $inputs { [$inst findITerm $input] connect $source }
      set found [new_net $net]
      [$inst findITerm $pin] connect $found
      lappend added $inst
    }
  }
  dict set netlist_map $net $found
  return $found
}

foreach name $new_flops {
  set pins [lindex [dict get $netlist_cells $name] 1]
  [[$block findInst [db_name $name]] findITerm D] connect [copy_net [dict get $pins D]]
}

# COUNTER RESETS
# The 1.1 synthesis merges the clear into the counters' logic differently
# from 1.0's gates, so the net that carries rst or clear of counter k is
# found by its truth table over the core reset register and the four clear
# registers.
proc liberty_expression {master pin} {
  set port [lindex [get_lib_pins */$master/$pin] 0]
  if {$port eq ""} { error "clear: no Liberty pin $master/$pin" }
  regsub -all {[A-Za-z_][A-Za-z0-9_]*} [$port function] {$value(&)} expression
  return [string map {* && + || & && | ||} $expression]
}

proc evaluate {expression inputs assignments} {
  set table 0
  for {set assignment 0} {$assignment < $assignments} {incr assignment} {
    foreach {pin bits} $inputs { set value($pin) [expr {($bits >> $assignment) & 1}] }
    if [expr $expression] { set table [expr {$table | (1 << $assignment)}] }
  }
  return $table
}

# truth tables
set variables [list $reset_reg $node.clear_seen_reg $node.u_clear_sync.sync_out_reg \
  "$node.clear_target\[0\]_reg" "$node.clear_target\[1\]_reg"]
set assignments [expr {1 << [llength $variables]}]
set full [expr {(1 << $assignments) - 1}]
set tables [dict create]
set queue {}
foreach name $variables index {0 1 2 3 4} {
  set qn [dict get [lindex [dict get $netlist_cells $name] 1] QN]
  set table 0
  for {set assignment 0} {$assignment < $assignments} {incr assignment} {
    if {!(($assignment >> $index) & 1)} { set table [expr {$table | (1 << $assignment)}] }
  }
  dict set tables $qn $table
  lappend queue $qn
}
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {![dict exists $loads $net]} { continue }
  foreach load [dict get $loads $net] {
    set name [lindex $load 0]
    lassign [dict get $netlist_cells $name] master pins
    if {[is_flop $master] || [string match fake* $master]} { continue }
    set inputs {}
    set known 1
    dict for {pin source} $pins {
      if {$pin in [output_pins $master]} { continue }
      if {![dict exists $tables $source]} { set known 0; break }
      lappend inputs $pin [dict get $tables $source]
    }
    if {!$known} { continue }
    foreach pin [output_pins $master] {
      set out [dict get $pins $pin]
      if {[dict exists $tables $out]} { continue }
      dict set tables $out [evaluate [liberty_expression $master $pin] $inputs $assignments]
      lappend queue $out
    }
  }
}

# nets of each counter's reset
set counters 0
while {[$block findInst "$node.carry_pending\\\[$counters\\\]_reg"] ne "NULL"} { incr counters }
set reset_nets [dict create]
for {set k 0} {$k < $counters} {incr k} {
  set wanted 0
  for {set assignment 0} {$assignment < $assignments} {incr assignment} {
    set rst [expr {$assignment & 1}]
    set pulse [expr {(($assignment >> 1) ^ ($assignment >> 2)) & 1}]
    set target [expr {($assignment >> 3) & 3}]
    if {$rst || ($pulse && $target == $k + 1)} { set wanted [expr {$wanted | (1 << $assignment)}] }
  }
  dict for {net table} $tables {
    if {$table == $wanted} { dict set reset_nets $k [list $net 1]; break }
    if {$table == ($full ^ $wanted)} { dict set reset_nets $k [list $net 0]; break }
  }
  if {![dict exists $reset_nets $k]} { error "clear: no net of the 1.1 netlist gives rst or clear of counter $k" }
  lassign [dict get $reset_nets $k] net high
  puts "clear: counter $k resets on $net ([expr {$high ? {rst or clear} : {neither rst nor clear}}])"
}

# RESET GATES
# 1.0's reset tree, with the polarity of each net (1 where it is rst)
set reset_polarity [dict create]
set queue [list [[[$block findInst [db_name $reset_reg]] findITerm QN] getNet] 0]
while {[llength $queue] > 0} {
  set queue [lassign $queue net polarity]
  if {[dict exists $reset_polarity [$net getName]]} { continue }
  dict set reset_polarity [$net getName] $polarity
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_buffer $master]} {
      lappend queue [[$inst findITerm Y] getNet] $polarity
    } elseif {[string match INV* $master]} {
      lappend queue [[$inst findITerm Y] getNet] [expr {1 - $polarity}]
    }
  }
}

proc counter_of {name} {
  global node
  if {[regexp "^[string map {. \\.} $node]\\.count_(low|high)\\\\\\\[(\\d+)\\\\\\\]_reg$" $name -> half bit]} { return [expr {$bit / 16}] }
  if {[regexp "^[string map {. \\.} $node]\\.carry_pending\\\\\\\[(\\d+)\\\\\\\]_reg$" $name -> k]} { return $k }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc flops_reached {inst} {
  set reached {}
  set seen [dict create]
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set queue [lassign $queue cell]
    foreach out [$cell getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} { continue }
      if {[llength [[$out getNet] getBTerms]] > 0} { lappend reached port }
      foreach iterm [[$out getNet] getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set load [$iterm getInst]
        if {[dict exists $seen $load]} { continue }
        dict set seen $load 1
        if {[is_flop [[$load getMaster] getName]] || [[$load getMaster] isBlock]} {
          lappend reached [$load getName]
        } else {
          lappend queue $load
        }
      }
    }
  }
  return [lsort -unique $reached]
}

# pins on the tree in each counter's cone
set reset_pins [dict create]
foreach inst [$block getInsts] {
  set k [counter_of [$inst getName]]
  if {$k eq ""} { continue }
  set queue [list [[$inst findITerm D] getNet]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net] || [dict exists $reset_polarity [$net getName]]} { continue }
    dict set seen $net 1
    set gate [driver_of $net]
    if {$gate eq "NULL" || [is_flop [[$gate getMaster] getName]] || [[$gate getMaster] isBlock]} { continue }
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
      if {[dict exists $reset_polarity [[$iterm getNet] getName]]} {
        dict set reset_pins $iterm $k
      } else {
        lappend queue [$iterm getNet]
      }
    }
  }
}

# A gate shared with other logic cannot be rewired.
set reset_gates [dict create]
dict for {iterm k} $reset_pins {
  set gate [$iterm getInst]
  foreach flop [flops_reached $gate] {
    if {[counter_of $flop] ne $k} { error "clear: reset gate [$gate getName] of counter $k also feeds $flop" }
  }
  dict set reset_gates [$gate getName] $k
}
puts "clear: [dict size $reset_gates] reset gates, [dict size $reset_pins] reset pins"

# rewiring, with an inverter where the polarity differs
set touched_nets {}
set inverters [dict create]
dict for {iterm k} $reset_pins {
  lassign [dict get $reset_nets $k] net high
  set polarity [dict get $reset_polarity [[$iterm getNet] getName]]
  set source [copy_net $net]
  if {$polarity != $high} {
    if {![dict exists $inverters $k]} {
      set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_$primary_vt] clear_reset_inverter_$k]
      [$inverter findITerm A] connect $source
      set output [odb::dbNet_create $block clear_net_reset_$k]
      [$inverter findITerm Y] connect $output
      lappend added $inverter
      dict set inverters $k $output
    }
    set source [dict get $inverters $k]
  }
  lappend touched_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect $source
}

# DEAD GATES
set removed {}
set queue [lsort -unique $touched_nets]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[llength [$net getBTerms]] > 0} { continue }
  set loaded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { set loaded 1 }
  }
  if {$loaded} { continue }
  set gate [driver_of $net]
  if {$gate ne "NULL"} {
    if {[is_flop [[$gate getMaster] getName]] || [[$gate getMaster] isBlock]} { continue }
    foreach iterm [$gate getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { set loaded 1 }
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
    }
    if {$loaded} { continue }
    lappend removed [$gate getName]
    odb::dbInst_destroy $gate
  }
  odb::dbNet_destroy $net
}
puts "clear: [llength $added] cells added, [llength $removed] dead gates removed: $removed"

# PLACEMENT
# A new cell starts at the mean of the placed cells on its nets, taking
# only the driver of a net of more than ten pins. Every other cell is still
# locked from the round's start.
proc cell_centre {inst placed} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
    set others {}
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || ![dict exists $placed $cell]} { continue }
      lappend others [list $cell [$other isOutputSignal]]
    }
    if {[llength [$net getITerms]] > 10} {
      set others [lsearch -all -inline -index 1 $others 1]
    }
    foreach other $others {
      set box [[lindex $other 0] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] == 0} { return {} }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# start points, then legalization
set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {PLACED LOCKED FIRM}} { dict set placed $inst 1 }
}
set waiting $added
for {set pass 0} {$pass < 8 && [llength $waiting] > 0} {incr pass} {
  set still {}
  foreach inst $waiting {
    set centre [cell_centre $inst $placed]
    if {$centre eq ""} { lappend still $inst; continue }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
    dict set placed $inst 1
  }
  set waiting $still
}
if {[llength $waiting] > 0} { error "clear: no place for [lmap inst $waiting {$inst getName}]" }
detailed_placement
foreach inst $added {
  puts "clear: [$inst getName] [[$inst getMaster] getName] at [um [lindex [$inst getLocation] 0]] [um [lindex [$inst getLocation] 1]]"
}

# CLOCK LEAVES
# Each new flop takes the leaf net of the nearest register that its clock
# reaches through buffers alone, so that no clock gate comes between.
proc clock_root {net} {
  for {set hop 0} {$hop < 32} {incr hop} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|CKBUF)} [[$driver getMaster] getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set leaf_roots [dict create]
set registers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || $inst in $added} { continue }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} { continue }
  if {![dict exists $leaf_roots $net]} { dict set leaf_roots $net [clock_root $net] }
  lappend registers [list $inst [dict get $leaf_roots $net]]
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# nearest leaf
set leaf_lines {}
foreach name $new_flops {
  set inst [$block findInst [db_name $name]]
  set clock [dict get [lindex [dict get $netlist_cells $name] 1] CLK]
  set nearest ""
  foreach entry $registers {
    lassign $entry register root
    if {$root ne $clock} { continue }
    set gap [distance $inst $register]
    if {$nearest eq "" || $gap < $best} { set nearest $register; set best $gap }
  }
  if {$nearest eq ""} { error "clear: no leaf of $clock for $name" }
  set leaf [[$nearest findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf
  set line [format "clock leaf: %s on %s (%s, beside %s, %.1f um)" [$inst getName] [$leaf getName] \
    [[driver_of $leaf] getName] [$nearest getName] [um $best]]
  puts $line
  lappend leaf_lines $line
}

# SCAN CHAINS
# The new flops of a clock go into its chain as one run, between two chain
# flops near them. The chain keeps its last flop, which is never a
# synchronizer's first stage.
set chain_lines {}
foreach clock [lsort -unique [lmap name $new_flops {dict get [lindex [dict get $netlist_cells $name] 1] CLK}]] {
  set run {}
  foreach name $new_flops {
    if {[dict get [lindex [dict get $netlist_cells $name] 1] CLK] eq $clock} { lappend run [$block findInst [db_name $name]] }
  }
  set xs [lmap inst $run {lindex [$inst getLocation] 0}]
  set ys [lmap inst $run {lindex [$inst getLocation] 1}]
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set next ""
  foreach entry $registers {
    lassign $entry register root
    if {$root ne $clock} { continue }
    set link [[$register findITerm SI] getNet]
    if {$link eq "NULL"} { continue }
    set previous [driver_of $link]
    if {$previous eq "NULL" || ![string match SDFH* [[$previous getMaster] getName]]} { continue }
    lassign [$register getLocation] bx by
    lassign [$previous getLocation] ax ay
    set cost [expr {abs($ax - $cx) + abs($ay - $cy) + abs($bx - $cx) + abs($by - $cy)}]
    if {$next eq "" || $cost < $best} { set next $register; set best $cost }
  }
  if {$next eq ""} { error "clear: no chain on $clock" }
  set link [[$next findITerm SI] getNet]
  set previous [driver_of $link]
  set scan_enable [[$next findITerm SE] getNet]
  set run [lsort -command [list apply {{start a b} { expr {[distance $start $a] - [distance $start $b]} }} $previous] $run]
  [$next findITerm SI] disconnect
  foreach inst $run {
    [$inst findITerm SI] connect $link
    [$inst findITerm SE] connect $scan_enable
    set link [[$inst findITerm QN] getNet]
  }
  [$next findITerm SI] connect $link
  set line "scan: [join [lmap inst $run {$inst getName}] { -> }] between [$previous getName] and [$next getName] on $clock"
  puts $line
  lappend chain_lines $line
}

# REPAIR SCOPE
# The resizer takes no list of nets, so everything but the clear's logic,
# its reset gates and the drivers of the nets it taps is dont_touch until
# the repairs end. Flops stay fixed as sinks of the frozen clock tree.
set free_insts [dict create]
foreach inst $added { dict set free_insts $inst 1 }
dict for {name k} $reset_gates { dict set free_insts [$block findInst $name] 1 }
set free_nets [dict create]
dict for {inst -} $free_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] eq "SE"} { continue }
    dict set free_nets $net 1
  }
}
dict for {net -} $free_nets {
  set driver [driver_of $net]
  if {$driver ne "NULL" && ![is_flop [[$driver getMaster] getName]] && ![[$driver getMaster] isBlock]} {
    dict set free_insts $driver 1
  }
}
foreach inst [dict keys $free_insts] {
  if {[is_flop [[$inst getMaster] getName]]} { dict unset free_insts $inst }
}
set held {}
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[dict exists $free_insts $object] || [dict exists $free_nets $object] || [$object isDoNotTouch]} { continue }
  $object setDoNotTouch 1
  lappend held $object
}
puts [format "repair scope: %d cells and %d nets free, %d objects held" \
  [dict size $free_insts] [dict size $free_nets] [llength $held]]

# REPAIR
# Setup is taken by threshold swaps alone, because buffering needs global
# routes that a routed database read anew does not hold (RSZ-0074).
estimate_parasitics -placement
read_spef -corner ss $base_dir/views/$level.spef
read_spef -corner ff $base_dir/views/$level.spef
set edited_setup [sta::worst_slack -max -scene ss]
set edited_hold [sta::worst_slack -min -scene ff]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 20 -sequence vt_swap -skip_buffer_removal
repair_timing -hold -hold_margin 8 -max_buffer_percent 5 -skip_buffer_removal -skip_gate_cloning
foreach object $held { $object setDoNotTouch 0 }
set after_setup [sta::worst_slack -max -scene ss]
set after_hold [sta::worst_slack -min -scene ff]
stage_log "repair"

# SUMMARY
set summary [open $report_dir/clear_summary.rpt w]
puts $summary "level $level"
puts $summary "node $node"
puts $summary "new_flops [llength $new_flops]"
puts $summary "cells_added [llength $added]"
puts $summary "dead_gates_removed [llength $removed]"
puts $summary "reset_gates [dict size $reset_gates]"
puts $summary "reset_pins [dict size $reset_pins]"
dict for {k entry} $reset_nets { puts $summary "counter_reset $k [lindex $entry 0] active_[expr {[lindex $entry 1] ? {high} : {low}}]" }
foreach line [concat $leaf_lines $chain_lines] { puts $summary $line }
puts $summary [format "before_setup_wns_ss_ps %.1f" $before_setup]
puts $summary [format "before_hold_wns_ff_ps %.1f" $before_hold]
puts $summary [format "edited_setup_wns_ss_ps %.1f" $edited_setup]
puts $summary [format "edited_hold_wns_ff_ps %.1f" $edited_hold]
puts $summary [format "repaired_setup_wns_ss_ps %.1f" $after_setup]
puts $summary [format "repaired_hold_wns_ff_ps %.1f" $after_hold]
close $summary
puts [read_file $report_dir/clear_summary.rpt]

# ROUTING
eco_round_end $out_dir/5_5_clear.odb
stage_log "routed"

# FILL
set fill_masters {}
foreach vt $vt_flavours {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_masters ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
check_placement -verbose
global_connect
rename_ambiguous_nets
write_db $out_dir/6_final.odb
stage_log "done"
