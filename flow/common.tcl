# RUN SETTINGS
set level   $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set flow_dir [file dirname [file normalize [info script]]]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
suppress_message STA 1212

# KIT FILES
set kit_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set lib_dir $kit_dir/lib/NLDM

# Every threshold flavour is read, so that a netlist mixing them links and the
# resizer may trade Vt for speed. The first flavour gives taps and ties.
set vt_flavours [expr {[info exists ::env(VT_FLAVOURS)] ? $::env(VT_FLAVOURS) : {R L SL}}]
set primary_vt  [lindex $vt_flavours 0]

set tech_lef  $kit_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set sram_master fakeregfile_128x64
set sram_lef    $kit_dir/lef/$sram_master.lef
set sram_lib    $lib_dir/$sram_master.lib

proc kit_libs {corner} {
  global lib_dir vt_flavours
  set tag [dict get {ss SS ff FF} $corner]
  set files {}
  foreach vt $vt_flavours {
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  return $files
}

set tap_master  TAPCELL_ASAP7_75t_$primary_vt
set tielo_cell  TIELOx1_ASAP7_75t_$primary_vt
set site_name   asap7sc7p5t
set row_height  0.27

# Cells the resizer must not pick: the platform's thin cells, flops without
# a scan twin and the falling-edge scan flops. Scan flops may be sized up.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFL* DFFHQN*x2* DFFHQN*x3* SDFL* ICG* DHL* DLL*}

# HOLD DELAY CELLS
# The bar on *xp* cells also bars the kit's HB delay cells. A level listed
# here lets every hold repair use them, from placement on, where they give
# more delay for their area than BUFx2. In hsr_slice the tree step met the
# same 697 hold endpoints with 692 HB4xp67 (70.7 um2) in place of 1,259
# BUFx2 (91.8 um2), and its finished utilization went from 55.1% (run S6)
# to 54.9% (run U1), inside the project's band, with sign-off passing.
# Placement's repair still used BUFx2 until run S20, whose slice finished
# at 55.1% with 358 of them (26.1 um2). With the HB cells there too, the
# slice placed again from S20's floorplan (four threads, run U2) read 54.93%
# after global routing, where S20 read 55.06%. The other levels keep BUFx2: they are inside their
# bands, and their databases were signed off without the change.
set hold_delay_levels {hsr_slice}
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
proc free_hold_delay_cells {} {
  if {$::level in $::hold_delay_levels} { unset_dont_use [get_lib_cells $::hold_delay_cells] }
}

# LIBRARIES
# SS is the setup corner and FF the hold corner. The SRAM has a typical view
# only, which both corners read; its OCV is taken in the SDC.
proc read_kit {args} {
  global tech_lef cell_lefs sram_lef
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  read_lef $sram_lef
  foreach lef $args { read_lef $lef }
}

proc read_corners {{corners {ss ff}} {extra {}}} {
  global sram_lib
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [kit_libs $corner] [list $sram_lib]] {
      read_liberty -corner $corner $lib
    }
    if {[dict exists $extra $corner]} {
      foreach lib [dict get $extra $corner] {
        read_liberty -corner $corner $lib
      }
    }
  }
}

# The extra dict carries the partition views of the top, one list a corner.
proc partition_libs {} {
  set extra [dict create ss {} ff {}]
  if {[info exists ::env(PARTITION_VIEWS)]} {
    foreach dir $::env(PARTITION_VIEWS) {
      set name [file tail [file dirname $dir]]
      foreach corner {ss ff} {
        dict lappend extra $corner $dir/${name}_$corner.lib
      }
    }
  }
  return $extra
}

proc partition_lefs {} {
  set lefs {}
  if {[info exists ::env(PARTITION_VIEWS)]} {
    foreach dir $::env(PARTITION_VIEWS) {
      lappend lefs $dir/[file tail [file dirname $dir]].lef
    }
  }
  return $lefs
}

# ROUTING OVER THE PARTITIONS
# The global router blocks the layer above a block's highest obstruction as
# well. A partition view covers M1 to M6, so the router saw no M7 track over
# the partitions: M7 resources were 171,601 with the views and 1,305,360
# with the M6 cover moved into the top as a routing obstruction, on the
# same database. The top's database therefore takes each partition from a
# run-time copy of its view without the cover on the partition's top layer
# (written beside the top's database, never in the view's folder), and
# obstruct_partitions puts that cover back as obstructions of the top
# before global routing, which the detailed router honours like the view's
# own. The GDS and the sign-off read the views unchanged.
proc partition_routing_lefs {} {
  global out_dir
  set lefs {}
  if {![info exists ::env(PARTITION_VIEWS)]} { return $lefs }
  file mkdir $out_dir/lef
  foreach lef [partition_lefs] {
    set name [file rootname [file tail $lef]]
    set layer [set ::${name}::top_layer]
    set file [open $lef]
    set text [read $file]
    close $file
    set pattern "\n    LAYER $layer ;\n     RECT \[^\n\]*\n(  END\n)"
    set count [regsub $pattern $text "\n\\1" text]
    if {$count != 1} {
      error "partition_routing_lefs: $lef has $count $layer covers in its obstructions, not one"
    }
    set copy $out_dir/lef/$name.lef
    set file [open $copy w]
    puts -nonewline $file $text
    close $file
    lappend lefs $copy
  }
  return $lefs
}

# Each partition instance gets one obstruction on its top layer over its
# whole outline. It is made after the power grid, whose vias land on the
# partitions' M6 supply straps (their pins on that layer). An earlier
# version left the straps' bands open for those vias and was made at the
# floorplan: the detailed router then ran M6 wires of stamp_in[157] and
# ring_data[12] into the straps' ends at hsr_coarse's west and east edges
# and left four shorts that 16 iterations did not clear (run R3).
proc obstruct_partitions {} {
  set block [ord::get_db_block]
  set made 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![namespace exists ::[$master getName]]} { continue }
    set layer [[ord::get_db_tech] findLayer [set ::[$master getName]::top_layer]]
    set bbox [$inst getBBox]
    set edges [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    # An edge that leaves less than 0.1 um of its gcell outside the
    # partition moves out to the gcell's edge. The global router counted
    # such a gcell's few tracks and turned nets from M7 to M6 in it, where
    # the detailed router found no room outside the partition (runs R6 and
    # R7: three M6 shorts of net7435 in the column x 51.3 to 51.87 um, all
    # but 0.03 um of it inside hsr_coarse). The top's gcells are 0.57 um
    # from the die's corner; -grid_origin did not move them.
    set gcell 570
    set sliver 100
    lassign $edges x0 y0 x1 y1
    if {$x0 % $gcell > 0 && $x0 % $gcell < $sliver} { set x0 [expr {$x0 - $x0 % $gcell}] }
    if {$y0 % $gcell > 0 && $y0 % $gcell < $sliver} { set y0 [expr {$y0 - $y0 % $gcell}] }
    if {$x1 % $gcell > $gcell - $sliver} { set x1 [expr {$x1 + $gcell - $x1 % $gcell}] }
    if {$y1 % $gcell > $gcell - $sliver} { set y1 [expr {$y1 + $gcell - $y1 % $gcell}] }
    odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
    if {[list $x0 $y0 $x1 $y1] ne $edges} {
      puts "obstruct_partitions: [$inst getName] $edges widened to $x0 $y0 $x1 $y1"
    }
    incr made
  }
  puts "obstruct_partitions: $made obstructions"
  return $made
}

# PARTITION LATENCY
# A partition's own insertion delay over its registers (min, mean, max) at
# a corner. Its summary measures them with the SDC's BUFx4 on the clock port,
# about 50 ps more than behind a BUFx12 chain, while the view's
# max_clock_tree_path is the latest register without a driver. The view's
# latest register is taken, and the summary's spread below it.
#
# write_timing_model leaves out the SDC's 5% derate, which the summary and
# flat timing both apply, so the view's figure is scaled by it: late (1.05)
# at SS, early (0.95) at FF. Taken from the clock pins' arrivals in the
# top's final extraction, the views put the four slices' mean register
# arrival 19.4 ps earlier than flat timing found it (run R16), and 1.6 ps
# with the derate; hsr_coarse's 8.9 ps earlier, and 7.3 ps later with it.
proc read_file {name} {
  if {![file readable $name]} { error "cannot read $name" }
  set handle [open $name]
  set text [read $handle]
  close $handle
  return $text
}

proc partition_latency {master clock corner} {
  foreach dir $::env(PARTITION_VIEWS) {
    if {[file tail [file dirname $dir]] ne $master} { continue }
    set summary [read_file [file dirname $dir]/final/final_summary.rpt]
    if {![regexp -line "^latency_${clock}_${corner}_ps (\\S+) (\\S+) (\\S+)$" $summary -> low mean high]} {
      error "partition latency: the summary of $master gives no $clock latency at $corner"
    }
    set view [read_file $dir/${master}_$corner.lib]
    set start [string first "pin(\"$clock\")" $view]
    set end [string first "pin(" $view [expr {$start + 1}]]
    if {$start < 0 || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} \
           [string range $view $start $end] -> latest]} {
      error "partition latency: the $corner view of $master has no max_clock_tree_path on $clock"
    }
    set latest [expr {$latest * [dict get {ss 1.05 ff 0.95} $corner]}]
    return [list [expr {$latest - ($high - $low)}] [expr {$latest - ($high - $mean)}] $latest]
  }
  error "partition latency: no views of $master"
}

# PARASITICS
# The kit's layer values, with the clock estimated on M5 as the tree will be
# built there, not at the platform's 51 ohm/um average.
proc set_parasitics {} {
  global kit_dir
  source $kit_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# The cut layers get the extraction deck's via resistance, which the
# technology LEF leaves at zero, so that extraction here matches the
# sign-off's.
proc set_via_resistance {} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
  }
}

# A net that shares its name with an instance makes the SPEF ambiguous
# (node sram_clock_47:14 reads as pin 14 of instance sram_clock_47), so
# such nets get a suffix.
proc rename_ambiguous_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename [$net getName]_net
      incr renamed
    }
  }
  puts "net names: $renamed nets renamed"
}

# HELPERS
proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

set stage_start [clock seconds]
proc stage_log {message} {
  puts [format "STAGE %s %s: %d s" $::level $message [expr {[clock seconds] - $::stage_start}]]
}

# CUT-OFF CELLS
# Placement and the resizer measure straight lines across the partitions,
# which the top's routes cannot take. For a level that names its channels
# (channel_of and cut_off_target in its settings), each movable cell whose
# channel its nets cannot reach directly moves to the channel that the
# level names, at its own x, before the next legalization. Returns the
# number of cells moved.
proc move_cut_off_cells {} {
  global level
  if {[info procs ::${level}::cut_off_target] eq ""} { return 0 }
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} { continue }
    set box [$inst getBBox]
    set here [::${level}::channel_of [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    if {$here ne "M"} { continue }
    set links {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} { continue }
        if {[[[$other getInst] getMaster] isBlock]} {
          set obox [$other getBBox]
        } else {
          set obox [[$other getInst] getBBox]
        }
        lappend links [::${level}::channel_of [um [expr {([$obox xMin] + [$obox xMax]) / 2}]] \
          [um [expr {([$obox yMin] + [$obox yMax]) / 2}]]]
      }
      foreach bterm [$net getBTerms] {
        set bbox [$bterm getBBox]
        lappend links [::${level}::channel_of [um [expr {([$bbox xMin] + [$bbox xMax]) / 2}]] \
          [um [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]]
      }
    }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} { continue }
      if {[$mterm getIoType] eq "INPUT"} { incr inputs } elseif {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
    }
    set buffer [expr {$inputs == 1 && $outputs == 1}]
    set target [::${level}::cut_off_target [lsort -unique $links] $buffer]
    if {$target ne "N"} { continue }
    set y [dbu [expr {[set ::${level}::height] - [set ::${level}::north_channel]}]]
    $inst setLocation [$box xMin] $y
    incr moved
    puts "cut-off cell [$inst getName] ([$master getName]) moved from [um [$box xMin]] [um [$box yMin]] to the north channel"
  }
  puts "move_cut_off_cells: $moved cells moved"
  return $moved
}

# CLOCK SLEW
# A leaf net of the tree can hold a few registers far from the rest: in
# hsr_coarse (run S1) one BUFx12 drove 25 registers, five of them 50 um
# away, and those five read 61.3 ps of clock slew at TT against the 60 ps
# limit while the rest read 42 ps. Placement estimates at SS read 69.5 ps
# there, and the routed TT slew of such far sinks came out at 0.88 times
# the estimate, so a net whose worst sink reads over 62 ps at SS (about
# 55 ps at TT) is split: its sinks fall into two groups by location (two
# means, seeded at the driver and at the farthest sink), and the far group
# gets a copy of the driver at its centre, fed from the driver's own input,
# so that it keeps the same number of stages. Dummy loads stay with the
# driver. Only nets whose driver's name matches the pattern are looked at,
# and the estimate command times the new nets. A net whose sinks spread
# over more than max_span_um (half the perimeter of their box; 0 for no
# limit) is split as well, since the estimate can read a long routed net
# short. With leaves_only set, only the slew at the clock pins of cells
# that are no buffer or inverter counts, as sign-off's clock slew does; a
# driver that is locked stays where it is. Returns the number of nets
# split.
proc split_slow_clock_nets {limit_ps {passes 3} {pattern *} {estimate {estimate_parasitics -placement}} {max_span_um 0} {leaves_only 0}} {
  set block [ord::get_db_block]
  set split 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set slow {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} { continue }
      set driver NULL
      set sinks {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm; continue }
        lappend sinks $iterm
      }
      if {$driver eq "NULL" || [llength $sinks] < 4} { continue }
      set master [[$driver getInst] getMaster]
      if {![string match BUF* [$master getName]]} { continue }
      if {![string match $pattern [[$driver getInst] getName]]} { continue }
      set worst 0.0
      set xs {}
      set ys {}
      foreach iterm $sinks {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slew [get_property $pin slew_max]
        if {$leaves_only && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} { set slew 0.0 }
        if {$slew > $worst} { set worst $slew }
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      set span [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
      if {$worst > $limit_ps || ($max_span_um > 0 && $span > $max_span_um)} {
        lappend slow [list $net $driver $sinks $worst]
      }
    }
    if {[llength $slow] == 0} { break }
    foreach item $slow {
      lassign $item net driver sinks worst
      set source [$driver getInst]
      lassign [$source getLocation] dx dy
      set points {}
      set far_distance -1
      foreach iterm $sinks {
        if {[string match clkload* [[$iterm getInst] getName]]} { continue }
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend points [list $iterm $x $y]
        set distance [expr {abs($x - $dx) + abs($y - $dy)}]
        if {$distance > $far_distance} { set far_distance $distance; set far [list $x $y] }
      }
      set near [list $dx $dy]
      for {set step 0} {$step < 8} {incr step} {
        set groups [dict create near {} far {}]
        foreach point $points {
          lassign $point iterm x y
          set to_near [expr {abs($x - [lindex $near 0]) + abs($y - [lindex $near 1])}]
          set to_far [expr {abs($x - [lindex $far 0]) + abs($y - [lindex $far 1])}]
          dict lappend groups [expr {$to_far < $to_near ? "far" : "near"}] $point
        }
        foreach side {near far} {
          set members [dict get $groups $side]
          if {[llength $members] == 0} { continue }
          set sx 0
          set sy 0
          foreach point $members { incr sx [lindex $point 1]; incr sy [lindex $point 2] }
          set $side [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
        }
      }
      if {[llength [dict get $groups far]] == 0 || [llength [dict get $groups near]] == 0} { continue }
      # Names stay unique across stages: the tree step's splits are in the
      # database when the routed round splits again.
      while {[$block findInst clock_split_$::clock_splits] ne "NULL" ||
             [$block findNet clock_split_$::clock_splits] ne "NULL"} {
        incr ::clock_splits
      }
      set copy [odb::dbInst_create $block $master clock_split_$::clock_splits]
      set branch [odb::dbNet_create $block clock_split_$::clock_splits]
      $branch setSigType CLOCK
      incr ::clock_splits
      [$copy findITerm A] connect [[$source findITerm A] getNet]
      [$copy findITerm Y] connect $branch
      foreach point [dict get $groups far] {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $branch
      }
      $copy setLocation {*}$far
      $copy setPlacementStatus PLACED
      if {[$source getPlacementStatus] eq "PLACED"} { $source setLocation {*}$near }
      puts [format "clock slew: %s at %.1f ps split, %d of %d sinks to %s" [$net getName] $worst \
        [llength [dict get $groups far]] [llength $points] [$copy getName]]
      incr split
    }
    detailed_placement
    uplevel #0 $estimate
  }
  return $split
}
set ::clock_splits 0
