source [file dirname [info script]]/common.tcl
source $flow_dir/levels/$level.tcl
namespace upvar ::$level width width height height top_layer top_layer halo halo

# DESIGN
read_kit {*}[partition_routing_lefs]
read_corners ss [partition_libs]
read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(SDC)

# OUTLINE, ROWS, TRACKS
# The core gives up one row at the north and south edges, so that the outer
# rails get their vias inside the die. Macros may still sit on the die edge.
initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $width $height] \
  -core_area [list 0 $row_height $width [expr {$height - $row_height}]]
source $kit_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]

# MACROS
# Every block instance is found by its master and sorted into the level's
# classes by name. A class that does not fill its slots exactly stops the run.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [$inst getName] }
}
set macros [lsort -dictionary $macros]

set classes [set ::${level}::macro_classes]
dict for {class pattern} $classes {
  set members($class) {}
  foreach name $macros {
    if {[regexp $pattern $name]} { lappend members($class) $name }
  }
}

set slots [::${level}::macro_slots]
set placed {}
foreach {class index x y orient} $slots {
  set name [lindex $members($class) $index]
  if {$name eq ""} {
    error "no $class macro for slot $index; found: $members($class)"
  }
  if {$name in $placed} {
    error "macro $name matches more than one class"
  }
  place_inst -name $name -location [list $x $y] -orientation $orient -status FIRM
  lappend placed $name
  puts "macro $name ($class $index) at $x $y $orient"
}
foreach name $macros {
  if {$name ni $placed} { error "macro $name has no slot" }
}

# Keep-out: the rows are cut around every macro below, and the halo is also
# kept on the instance for the placer and the checks.
foreach name $placed {
  set inst [$block findInst $name]
  set margin [dbu $halo]
  odb::dbBox_create $inst $margin $margin $margin $margin
}

# The partitions' top layer, as obstructions of the top (see
# partition_routing_lefs in common.tcl). They stand before the power grid,
# which otherwise runs the top's M6 straps across the partitions.
if {[info exists ::env(PARTITION_VIEWS)]} { obstruct_partitions }

# Reserved room for a later revision. The blockages are soft: the placer
# keeps logic out, while taps and repair buffers may stand there.
if {[info procs ::${level}::reserved_areas] ne ""} {
  foreach {x0 y0 x1 y1} [::${level}::reserved_areas] {
    set blockage [odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
    $blockage setSoft
  }
}

# PINS
# Every port has a place in the level's plan. Locations are snapped to the
# pin layer's tracks, and a port left out stops the run.
proc track_of {layer_name coordinate axis} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if {$axis eq "x"} {
    set origin [lindex [$grid getGridPatternX 0] 0]
    set step   [lindex [$grid getGridPatternX 0] 2]
  } else {
    set origin [lindex [$grid getGridPatternY 0] 0]
    set step   [lindex [$grid getGridPatternY 0] 2]
  }
  set units [dbu $coordinate]
  return [um [expr {$origin + round(double($units - $origin) / $step) * $step}]]
}

set pin_depth 0.192
set inner [expr {$pin_depth / 2}]
foreach {name edge layer offset} [::${level}::pin_plan] {
  set layer_width [um [[[ord::get_db_tech] findLayer $layer] getWidth]]
  switch $edge {
    W { set location [list $inner [track_of $layer $offset y]] }
    E { set location [list [expr {$width - $inner}] [track_of $layer $offset y]] }
    S { set location [list [track_of $layer $offset x] $inner] }
    N { set location [list [track_of $layer $offset x] [expr {$height - $inner}]] }
  }
  set size [expr {$edge in {W E} ? [list $pin_depth $layer_width] : [list $layer_width $pin_depth]}]
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced] > 0} {
  error "ports without a place: [lrange $unplaced 0 20] ([llength $unplaced])"
}

# TAPS
# ASAP7 needs a tap within 30 um along each well. Taps every 25 um leave room
# for the cut rows at macro edges.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo -halo_width_y $halo

# Cells that stand at a given place of the level, fixed before placement.
# A pattern that matches no instance, or a place that overlaps a tap or
# another fixed cell, stops the run.
if {[info procs ::${level}::fixed_cells] ne ""} {
  foreach {pattern x y} [::${level}::fixed_cells] {
    set orient ""
    foreach row [$block getRows] {
      if {[[$row getBBox] yMin] == [dbu $y] && [[$row getBBox] xMin] <= [dbu $x] && [[$row getBBox] xMax] > [dbu $x]} {
        set orient [$row getOrient]
      }
    }
    if {$orient eq ""} { error "fixed_cells: no row starts at y $y under x $x" }
    set matched 0
    foreach inst [$block getInsts] {
      if {![regexp $pattern [$inst getName]]} { continue }
      place_inst -name [$inst getName] -location [list $x $y] -orientation $orient -status FIRM
      set box [$inst getBBox]
      foreach other [$block getInsts] {
        if {$other eq $inst || ![$other isPlaced]} { continue }
        set obox [$other getBBox]
        if {[$obox xMin] < [$box xMax] && [$obox xMax] > [$box xMin] && \
            [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]} {
          error "fixed_cells: [$inst getName] at $x $y overlaps [$other getName]"
        }
      }
      puts "fixed_cells: [$inst getName] at $x $y $orient"
      incr matched
    }
    if {$matched == 0} { error "fixed_cells: no instance matches $pattern" }
  }
}

# ROUTING LAYERS
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
$block setMinRoutingLayer [[[ord::get_db_tech] findLayer M2] getRoutingLevel]
$block setMaxRoutingLayer [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]

# SCAN
source $flow_dir/scan_swap.tcl

write_db $out_dir/2_floorplan.odb
report_design_area
stage_log "done"
