source [file dirname [info script]]/../flow/common.tcl

# TARGETS
# Held here apart from the level settings, so that a wrong setting shows.
# Pin sides are matched in order by regular expression, first match wins.
set targets {
  hsr_slice {
    top_layer M6
    utilization 52
    channels {}
    sides {
      {^through_in\[16[0-2]\]$} S
      {^quad_in\[}              W
      {^through_in\[}           W
      {^quad_out\[}             E
      {^through_out\[}          E
      {.}                       S
    }
  }
  hsr_coarse {
    top_layer M6
    utilization 52
    channels {}
    sides {
      {^stamp_in}    W
      {^quad_out\[}  E
      {^tile_upd_in} N
      {.}            N
    }
  }
  adige_hsr {
    top_layer M7
    utilization {}
    channels 12.0
    sides {
      {^stamp_}    W
      {^disp_}     E
      {^credit_}   E
      {^tile_upd_} E
      {.}          N
    }
  }
}

set early_tolerance  3.0
set placed_ceiling   62.0
set channel_depth    4.0
set settings_file [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "$flow_dir/levels/$level.tcl"}]
set odb_file $::env(ODB)
set legalized [string match *4_place* [file tail $odb_file]]

set passed 0
set failed 0
proc verdict {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

if {![dict exists $targets $level]} {
  puts "FAIL setup: no targets for $level"
  puts "check_floorplan: 0 passed, 1 failed"
  exit 1
}
set target [dict get $targets $level]

read_kit {*}[partition_lefs]
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set width  [um [$die xMax]]
set height [um [$die yMax]]

# SETTINGS
source $settings_file
set settings_layer [set ::${level}::top_layer]
verdict settings_layer [expr {$settings_layer eq [dict get $target top_layer]}] \
  "$settings_file sets $settings_layer, the level routes to [dict get $target top_layer]"

# ROUTING LAYERS
set top_level [[$tech findLayer [dict get $target top_layer]] getRoutingLevel]
set max_level [$block getMaxRoutingLayer]
verdict routing_layer [expr {$max_level == $top_level}] \
  "database routes to level $max_level, target $top_level"

set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high_pins [$bterm getName] }
    }
  }
}
verdict pin_layers [expr {[llength $high_pins] == 0}] \
  "[llength $high_pins] ports above [dict get $target top_layer] [lrange $high_pins 0 4]"

set high_supply {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {[$box isVia]} { continue }
      if {[$layer getRoutingLevel] > $top_level} { lappend high_supply [$net getName]/[$layer getName] }
    }
  }
}
verdict supply_layers [expr {[llength $high_supply] == 0}] \
  "[llength [lsort -unique $high_supply]] supply layers above the top layer [lsort -unique $high_supply]"

# PIN SIDES
proc side_of {bterm} {
  global width height
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x0 [um [$box xMin]]; set x1 [um [$box xMax]]
  set y0 [um [$box yMin]]; set y1 [um [$box yMax]]
  if {$x0 <= 0.0}      { return W }
  if {$x1 >= $width}   { return E }
  if {$y0 <= 0.0}      { return S }
  if {$y1 >= $height}  { return N }
  return inside
}

set wrong_side {}
set unplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  if {[llength [$bterm getBPins]] == 0} { lappend unplaced $name; continue }
  set expected ""
  foreach {pattern side} [dict get $target sides] {
    if {[regexp $pattern $name]} { set expected $side; break }
  }
  set actual [side_of $bterm]
  if {$actual ne $expected} { lappend wrong_side "$name $actual (want $expected)" }
}
verdict pins_placed [expr {[llength $unplaced] == 0}] "[llength $unplaced] ports without a pin [lrange $unplaced 0 4]"
verdict pin_sides [expr {[llength $wrong_side] == 0}] \
  "[llength $wrong_side] ports off their side [lrange $wrong_side 0 4]"

# The tile-update port sits at the north end of the top's east edge.
if {$level eq "adige_hsr"} {
  set south_of_north_end {}
  foreach bterm [$block getBTerms] {
    if {![string match tile_upd_* [$bterm getName]]} { continue }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[um [$box yMin]] < 0.75 * $height} { lappend south_of_north_end [$bterm getName] }
  }
  verdict tile_update_pins [expr {[llength $south_of_north_end] == 0}] \
    "[llength $south_of_north_end] tile-update pins south of the east edge's north quarter"
}

# MACROS
set macros {}
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    if {[[$inst getMaster] getName] eq $sram_master} { lappend srams $inst }
  }
}

set not_fixed {}
foreach inst $macros {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend not_fixed [$inst getName] }
}
verdict macros_fixed [expr {[llength $not_fixed] == 0}] "[llength $macros] macros, [llength $not_fixed] not fixed"

set bad_orient {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MX MY R180}} { lappend bad_orient "[$inst getName] [$inst getOrient]" }
}
verdict macro_orientation [expr {[llength $bad_orient] == 0}] "[llength $bad_orient] macros turned off their pin layer's direction $bad_orient"

# CHANNELS
# Each side of a partition faces the nearest partition that overlaps it
# along that side, or else the die edge. Abutted and flush sides are no
# channel. A channel between two partitions is listed once.
set channel_limit [dict get $target channels]
if {$channel_limit ne ""} {
  set partitions {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne $sram_master} { lappend partitions $inst }
  }
  set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set channels [dict create]
  foreach inst $partitions {
    set box [$inst getBBox]
    set own [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach side {W E S N} {
      set axis [expr {$side in {W E} ? 0 : 1}]
      set across [expr {1 - $axis}]
      set outward [expr {$side in {W S} ? -1 : 1}]
      set face [lindex $own [expr {$outward < 0 ? $axis : $axis + 2}]]
      set edge [lindex $die_box [expr {$outward < 0 ? $axis : $axis + 2}]]
      set nearest "die"
      set gap [expr {$outward * ($edge - $face)}]
      foreach other $partitions {
        if {$other eq $inst} { continue }
        set obox [$other getBBox]
        set theirs [list [$obox xMin] [$obox yMin] [$obox xMax] [$obox yMax]]
        if {[lindex $theirs $across] >= [lindex $own [expr {$across + 2}]] ||
            [lindex $theirs [expr {$across + 2}]] <= [lindex $own $across]} { continue }
        set other_face [lindex $theirs [expr {$outward < 0 ? $axis + 2 : $axis}]]
        set distance [expr {$outward * ($other_face - $face)}]
        if {$distance >= 0 && $distance < $gap} {
          set gap $distance
          set nearest [$other getName]
        }
      }
      if {$gap <= 0} { continue }
      if {$nearest eq "die"} {
        set key [list [$inst getName] die_$side]
      } else {
        set key [lsort [list [$inst getName] $nearest]]
      }
      dict set channels $key [um $gap]
    }
  }
  set widest 0.0
  set over {}
  dict for {key width} $channels {
    puts [format "channel %s %.3f" $key $width]
    set widest [expr {max($widest, $width)}]
    if {$width > $channel_limit + 1e-6} { lappend over [format "%s %.3f" $key $width] }
  }
  verdict channel_width [expr {[llength $partitions] > 0 && [dict size $channels] > 0 && [llength $over] == 0}] \
    [format "%d partitions, %d channels, widest %.3f um, limit %.1f um %s" \
       [llength $partitions] [dict size $channels] $widest $channel_limit $over]
}

# The pins of an SRAM face its logic: the strip beside its pin edge lies in
# the core, and no other macro stands in it.
proc pin_edge {inst} {
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set west 0; set east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} { continue }
    set pin_box [$iterm getBBox]
    if {[$pin_box xMax] < $middle} { incr west } else { incr east }
  }
  return [expr {$west > 0 && $east == 0 ? "W" : ($east > 0 && $west == 0 ? "E" : "mixed")}]
}

set facing_wall {}
foreach inst $srams {
  set box [$inst getBBox]
  set edge [pin_edge $inst]
  set depth [dbu $channel_depth]
  if {$edge eq "W"} {
    set strip [list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]]
  } elseif {$edge eq "E"} {
    set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]]
  } else {
    lappend facing_wall "[$inst getName] pins on both sides"
    continue
  }
  lassign $strip sx0 sy0 sx1 sy1
  if {$sx0 < [$core xMin] || $sx1 > [$core xMax]} {
    lappend facing_wall "[$inst getName] faces the die edge"
    continue
  }
  foreach other $macros {
    if {$other eq $inst} { continue }
    set obox [$other getBBox]
    if {[$obox xMin] < $sx1 && [$obox xMax] > $sx0 && [$obox yMin] < $sy1 && [$obox yMax] > $sy0} {
      lappend facing_wall "[$inst getName] faces [$other getName]"
    }
  }
}
verdict sram_pins_face_logic [expr {[llength $facing_wall] == 0}] \
  "[llength $srams] SRAMs, [llength $facing_wall] facing a wall [lrange $facing_wall 0 2]"

# Signal pins of every SRAM on the M4 tracks.
set m4 [$tech findLayer M4]
set grid [$block findTrackGrid $m4]
set track_origin [lindex [$grid getGridPatternY 0] 0]
set track_step   [lindex [$grid getGridPatternY 0] 2]
set off_track 0
foreach inst $srams {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} { continue }
    set pin_box [$iterm getBBox]
    set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {($centre - $track_origin) % $track_step != 0} { incr off_track }
  }
}
verdict sram_pins_on_tracks [expr {$off_track == 0}] "$off_track SRAM pins off the M4 tracks"

# Halos: every SRAM keeps one, and no standard cell enters it.
set halo_target [set ::${level}::halo]
set no_halo {}
foreach inst $srams {
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [um [$halo xMin]] < $halo_target - 1e-6 || [um [$halo yMin]] < $halo_target - 1e-6} {
    lappend no_halo [$inst getName]
  }
}
verdict sram_halos [expr {[llength $no_halo] == 0}] "[llength $no_halo] SRAMs without a $halo_target um halo [lrange $no_halo 0 2]"

set keep_outs {}
foreach inst $srams {
  set box [$inst getBBox]
  set margin [dbu $halo_target]
  lappend keep_outs [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] [$inst getName]]
}
set intruders {}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out kx0 ky0 kx1 ky1 owner
    if {[$box xMin] < $kx1 && [$box xMax] > $kx0 && [$box yMin] < $ky1 && [$box yMax] > $ky0} {
      lappend intruders "[$row getName] in the halo of $owner"
    }
  }
}

# Cells are judged only once they are legalized on the rows.
if {$legalized} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} { continue }
    set box [$inst getBBox]
    foreach keep_out $keep_outs {
      lassign $keep_out kx0 ky0 kx1 ky1 owner
      if {[$box xMin] < $kx1 && [$box xMax] > $kx0 && [$box yMin] < $ky1 && [$box yMax] > $ky0} {
        lappend intruders "[$inst getName] in the halo of $owner"
      }
    }
  }
}
verdict halo_keep_out [expr {[llength $intruders] == 0}] "[llength $intruders] rows or cells in SRAM halos [lrange $intruders 0 2]"

# UTILIZATION
# Standard cells, taps and macros over the core. Before timing repair the
# level holds its target, after it the growth stays under a ceiling.
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
set wanted [dict get $target utilization]
if {$wanted ne ""} {
  if {$legalized} {
    verdict utilization [expr {$utilization >= $wanted - $early_tolerance && $utilization <= $placed_ceiling}] \
      [format "%.1f%% after placement, allowed %.0f to %.0f%%" $utilization [expr {$wanted - $early_tolerance}] $placed_ceiling]
  } else {
    verdict utilization [expr {abs($utilization - $wanted) <= $early_tolerance}] \
      [format "%.1f%% before repair, target %.0f +/- %.0f%%" $utilization $wanted $early_tolerance]
  }
}

# SCAN
# Every flop is an SDFH. Clock gates (ICG) are not flops. Each SE reaches the
# scan_en port through buffers at most.
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $name]} {
    lappend plain "[$inst getName] ($name)"
  }
}
verdict scan_flops [expr {[llength $plain] == 0 && [llength $scan_flops] > 0}] \
  "[llength $scan_flops] scan flops, [llength $plain] others [lrange $plain 0 2]"

proc source_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set cell [[$driver getInst] getMaster]
    if {![string match BUF* [$cell getName]]} { return "" }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

set loose 0
set cache [dict create]
foreach flop $scan_flops {
  set net [[$flop findITerm SE] getNet]
  if {$net eq "NULL"} { incr loose; continue }
  set key [$net getName]
  if {![dict exists $cache $key]} { dict set cache $key [source_port $net] }
  if {[dict get $cache $key] ne "scan_en"} { incr loose }
}
verdict scan_enable [expr {$loose == 0}] "$loose scan flops whose SE does not come from scan_en"

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
