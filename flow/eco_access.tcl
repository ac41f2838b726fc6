source [file dirname [info script]]/common.tcl
source $flow_dir/eco_round.tcl
# PIN ACCESS
# A block pin whose end lies just past the end of a supply strap on its own
# layer can be reached from the layer below only at its other end. On run
# S6's hsr_coarse the fix round put a hold buffer on tile_upd_in[17], whose
# M5 pin starts 55 nm above the end of a VSS strap, and the router reached
# the pin by an M4 track under that end every time: eight spacing markers
# against VSS through five capped and five free iterations. Here each such
# marker's net is laid again with the layer below kept off the pin's end
# next to the marker, so that the via lands further along the pin. A level
# whose fix round left no marker keeps its database.

set report_dir $out_dir/backend_logs
set in_odb $out_dir/5_6_fix.odb
set out_odb $out_dir/5_7_access.odb
# The fix round's markers, which make keeps beside its database; this
# step's own router writes a report of its own, so that a second run reads
# the same markers.
set fix_report $report_dir/fix_drt_violations.rpt
set report $report_dir/access_drt_violations.rpt
file delete -force $report

read_kit {*}[partition_lefs]
read_db $in_odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set markers [eco_markers $fix_report]
puts "access: $markers router markers after the fix round"
if {$markers == 0} {
  file copy -force $in_odb $out_odb
  stage_log "done"
  exit
}

# Markers between a signal net that has a block pin and a supply net, on
# the pin's layer, within 0.2 um of the pin.
set um [expr {double([$tech getDbUnitsPerMicron])}]
set obstructions {}
set keep_off [dict create]
set nets [dict create]
set other 0
foreach {match srcs x1 y1 x2 y2 layer_name} [regexp -all -inline \
    {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
    [read_file $fix_report]] {
  set signal ""
  set supply 0
  foreach word $srcs {
    if {![regexp {^net:(.+)$} $word -> name]} { continue }
    set net [$block findNet $name]
    if {$net eq "NULL"} { continue }
    if {[$net getSigType] in {POWER GROUND}} { set supply 1 } else { set signal $net }
  }
  set placed 0
  if {$supply && $signal ne ""} {
    foreach bterm [$signal getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] ne $layer_name} { continue }
          set px1 [expr {[$box xMin] / $um}]
          set py1 [expr {[$box yMin] / $um}]
          set px2 [expr {[$box xMax] / $um}]
          set py2 [expr {[$box yMax] / $um}]
          if {$x2 < $px1 - 0.2 || $x1 > $px2 + 0.2 || $y2 < $py1 - 0.2 || $y1 > $py2 + 0.2} { continue }
          # The pin's end next to the marker: from the marker to 12 nm into
          # the pin along its long side, which covers the lower layer's via
          # enclosure on the track under that end and leaves the next track
          # free, and 20 nm past the pin across it. A box that reached the
          # next track (run S6: 60 nm into the pin, 0.1 um to each side)
          # sent the net up to M6 beside a VSS strap (two M6.S.1 errors) and
          # its neighbours into spacing markers against the box.
          if {$py2 - $py1 >= $px2 - $px1} {
            set ox1 [expr {$px1 - 0.02}]
            set ox2 [expr {$px2 + 0.02}]
            if {abs($y1 - $py1) <= abs($y2 - $py2)} {
              set oy1 [expr {min($y1, $py1) - 0.01}]
              set oy2 [expr {$py1 + 0.012}]
            } else {
              set oy1 [expr {$py2 - 0.012}]
              set oy2 [expr {max($y2, $py2) + 0.01}]
            }
          } else {
            set oy1 [expr {$py1 - 0.02}]
            set oy2 [expr {$py2 + 0.02}]
            if {abs($x1 - $px1) <= abs($x2 - $px2)} {
              set ox1 [expr {min($x1, $px1) - 0.01}]
              set ox2 [expr {$px1 + 0.012}]
            } else {
              set ox1 [expr {$px2 - 0.012}]
              set ox2 [expr {max($x2, $px2) + 0.01}]
            }
          }
          set below [$tech findRoutingLayer [expr {[[$box getTechLayer] getRoutingLevel] - 1}]]
          set placed 1
          set key [format "%s %.3f %.3f %.3f %.3f" [$below getName] $ox1 $oy1 $ox2 $oy2]
          if {[dict exists $keep_off $key]} { continue }
          dict set keep_off $key [list [$below getName] [expr {round($ox1 * $um)}] [expr {round($oy1 * $um)}] \
            [expr {round($ox2 * $um)}] [expr {round($oy2 * $um)}]]
          lappend obstructions [odb::dbObstruction_create $block $below \
            [expr {round($ox1 * $um)}] [expr {round($oy1 * $um)}] [expr {round($ox2 * $um)}] [expr {round($oy2 * $um)}]]
          puts [format "access: %s at its %s pin end, %s kept off %.3f %.3f %.3f %.3f" \
            [$signal getName] $layer_name [$below getName] $ox1 $oy1 $ox2 $oy2]
          dict set nets [$signal getName] 1
        }
      }
    }
  }
  if {!$placed} { incr other }
}
puts "access: [dict size $nets] nets at a pin end, $other markers elsewhere"

# Other nets' wires or vias on the kept-off layer within 0.2 um of a
# kept-off box are laid again too, so that the router can make room beside
# the box: run S6's first box shorted the wires that crossed it (8 shorts
# and 32 spacing markers on M4), and once those were laid again the pin's
# net shorted tile_upd_in[13], two tracks above, which had kept its wires.
set crossing 0
set reach [expr {round(0.2 * $um)}]
if {[dict size $keep_off] > 0} {
  set path_itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $nets [$net getName]]} { continue }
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
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$shape getTechLayer] getName]]
        }
        dict for {key area} $keep_off {
          lassign $area layer bx1 by1 bx2 by2
          if {$layer in $layers && [$shape xMin] < $bx2 + $reach && [$shape xMax] > $bx1 - $reach &&
              [$shape yMin] < $by2 + $reach && [$shape yMax] > $by1 - $reach} {
            set hit 1
            break
          }
        }
        if {$hit} { break }
      }
    }
    if {$hit} {
      dict set nets [$net getName] 1
      incr crossing
    }
  }
  odb::delete_dbWirePathItr $path_itr
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape
}
puts "access: [llength $obstructions] kept-off boxes, $crossing nets beside them laid again"

if {[dict size $nets] > 0} {
  dict for {name flag} $nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  if {![namespace exists ::$level]} { source $flow_dir/levels/$level.tcl }
  set top_layer [set ::${level}::top_layer]
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  global_route
  foreach net [$block getNets] {
    if {![dict exists $nets [$net getName]]} { $net clearGuides }
  }
  eco_detailed_route $report
  set markers [eco_markers $report]
  foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
}
puts "access: $markers router markers"
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
write_db $out_odb
stage_log "done"
