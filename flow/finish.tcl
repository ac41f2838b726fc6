source [file dirname [info script]]/common.tcl
# Partitions pin six threads so that their reruns repeat. The top takes
# THREADS from make.
if {$level ne "adige_hsr"} { set_thread_count 6 }

set report_dir $out_dir/backend_logs
set view_dir $out_dir/views
file mkdir $report_dir $view_dir

proc report_to {file args} {
  sta::redirect_file_begin $file
  uplevel 1 $args
  sta::redirect_file_end
}

# Insertion delay and skew over the registers alone, SRAM pins left out.
proc register_latency {clock property} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
    set pin [get_pins [$inst getName]/CLK]
    if {[get_property [get_property $pin clocks] name] ne $clock} { continue }
    lappend arrivals [get_property $pin $property]
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [format "%.1f %.1f %.1f" [lindex $arrivals 0] $mean [lindex $arrivals end]]
}

# The TT files carry the same names as SS with the corner tag changed.
proc corner_libs {corner} {
  global sram_lib
  if {$corner eq "tt"} {
    set files [string map {_SS_ _TT_} [kit_libs ss]]
  } else {
    set files [kit_libs $corner]
  }
  return [concat $files [list $sram_lib]]
}

# TIMING VIEWS
# One corner a session, so that each view keeps its own clock-to-output.
# The SDC leaves the clock ports without a driving cell when timing_view is
# set, because write_timing_model would add that delay to every arc.
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
  read_kit
  define_corners $corner
  foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
  read_db $out_dir/6_final.odb
  set ::timing_view 1
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  read_spef $view_dir/$level.spef

  # The clock ports get the transition that the top delivers at them, since
  # the view's insertion delay is a single figure taken at that transition.
  # Written at none, the views put the partitions' registers 13 to 18 ps
  # earlier than flat timing did (run R15), 11.4 ps of it in the first
  # clock buffer of hsr_slice (its SS view at 0 and at 30 ps). The figures
  # are the top's slews at the partitions' pins in R15, rounded down:
  # slices 29 to 30 ps at SS, 20 at TT and 16 at FF on clk, and hsr_coarse
  # 35, 24 and 19; ring_clk about half of that.
  set port_slews [dict create \
    hsr_slice  {clk {ss 29 tt 20 ff 16} ring_clk {ss 15 tt 10 ff 7}} \
    hsr_coarse {clk {ss 35 tt 24 ff 19} ring_clk {ss 17 tt 11 ff 8}}]
  # The top's own views keep none: the cluster that drives them is not
  # known here.
  if {[dict exists $port_slews $level]} {
    foreach clock {clk ring_clk} {
      set_input_transition [dict get $port_slews $level $clock $corner] [get_ports $clock]
    }
  }

  # The view holds the block's own latency, not the source's.
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -scene $corner -library_name ${level}_$corner -cell_name $level \
    $view_dir/${level}_$corner.lib
  if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
  }
  stage_log "view $corner"
  exit
}

read_kit {*}[partition_lefs]
read_corners {ss ff} [partition_libs]
# The base's levels finish from the last swaps (5_8_swap.odb); the ECO
# revision, which has none, from its own round.
if {[info exists ::env(FINISH_ODB)]} {
  read_db $::env(FINISH_ODB)
} else {
  read_db $out_dir/5_5_eco.odb
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set block [ord::get_db_block]

# FILL
# Fill and decap close every row. The filler has to match the threshold
# implant of its neighbours, so every flavour's cells are offered. The taps
# stay.
set fill_masters {}
foreach vt $vt_flavours {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_masters ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
check_placement -verbose
# A database read back from its DEF, as the base's final one is when the
# ECO revision starts from it, holds no global connection rules, and the
# revision's fill was left on no supply net (53,738 pins in run E4). The
# rules are declared again; an equal rule is not added twice.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
stage_log "fill"

rename_ambiguous_nets

# FINAL DATABASE
# Written before any extraction, which drops the router's patches.
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} { incr signals }
    }
    if {$signals == 0} { lappend physical_only [$master getName] }
  }
}
write_verilog -remove_cells $physical_only $view_dir/$level.v
stage_log "database"

# GDS
# The DEF is read with the platform's layer map, the kit's cell layouts are
# merged in and only the design's top cell is kept. The register file has
# no layout in the kit and stays an empty cell. At the top, each partition's
# own GDS replaces the abstract that its LEF gave.
set cell_gds {}
foreach vt $vt_flavours {
  lappend cell_gds $kit_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set block_gds {}
foreach dir [expr {[info exists ::env(PARTITION_VIEWS)] ? $::env(PARTITION_VIEWS) : {}}] {
  lappend block_gds [file dirname $dir]/6_final.gds
}
set stream_script {
import re
import sys
import klayout.db as db

tech_file, def_file, gds_file, top_name, allow_empty, lefs, gds_files, block_files = sys.argv[1:9]
tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top_index = layout.cell(top_name).cell_index()

# Where each block instance must stand: its LEF outline under the DEF's
# placement. A mirrored block came out one block height below its place
# once its GDS had replaced the LEF cell (run R4: u_slice2 and u_slice3 at
# y -72.36 to 0 um), so every block instance is checked again, and moved
# back, after the blocks' GDS are read.
sizes = {}
for lef in lefs.split():
    name, block = None, False
    for line in open(lef):
        words = line.replace(";", " ").split()
        if len(words) >= 2 and words[0] == "MACRO":
            name, block = words[1], False
        elif name and len(words) >= 2 and words[0] == "CLASS":
            block = words[1] == "BLOCK"
        elif name and block and len(words) >= 4 and words[0] == "SIZE":
            sizes[name] = (float(words[1]), float(words[3]))
expected = {}
for inst in layout.cell(top_name).each_inst():
    if inst.cell.name in sizes:
        width, height = sizes[inst.cell.name]
        expected.setdefault(inst.cell.name, []).append(
            db.DBox(0, 0, width, height).transformed(inst.dcplx_trans))
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

# A partition's GDS overwrites the cells that it shares with the top, so a
# shared cell or via must keep the extent that the top gave it.
errors = 0
overwrite = db.LoadLayoutOptions()
overwrite.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
block_names = set()
for gds in block_files.split():
    block = db.Layout()
    block.read(gds)
    block_names.add(block.top_cell().name)
    shared = {}
    for cell in block.each_cell():
        mine = layout.cell(cell.name)
        if mine is not None and not mine.is_empty() and cell.name != block.top_cell().name:
            shared[cell.name] = mine.bbox()
    layout.read(gds, overwrite)
    for name, box in shared.items():
        if layout.cell(name).bbox() != box:
            print(f"stream: {gds} changes cell {name}")
            errors += 1

def same(a, b):
    return max(abs(a.left - b.left), abs(a.bottom - b.bottom),
               abs(a.right - b.right), abs(a.top - b.top)) < 0.001

top_cell = layout.cell(top_name)
for name, boxes in expected.items():
    if name not in block_names:
        continue
    insts = [inst for inst in top_cell.each_inst() if inst.cell.name == name]
    placed = [inst.dbbox() for inst in insts]
    free = [box for box in boxes if not any(same(box, p) for p in placed)]
    for inst in insts:
        box = inst.dbbox()
        if any(same(box, e) for e in boxes):
            continue
        match = [e for e in free if abs(e.left - box.left) < 0.001 and abs(e.right - box.right) < 0.001
                 and abs(e.height() - box.height()) < 0.001]
        if not match:
            print(f"stream: {name} at {box} has no place in the DEF")
            errors += 1
            continue
        inst.transform(db.DTrans(match[0].left - box.left, match[0].bottom - box.bottom))
        free.remove(match[0])
        print(f"stream: {name} moved from {box} to {inst.dbbox()}")
    for inst in top_cell.each_inst():
        if inst.cell.name == name and not any(same(inst.dbbox(), e) for e in boxes):
            print(f"stream: {name} at {inst.dbbox()} is still off its place")
            errors += 1

stream = db.Layout()
stream.dbu = layout.dbu
stream.create_cell(top_name).copy_tree(layout.cell(top_name))
for cell in stream.each_cell():
    if cell.is_empty() and not re.fullmatch(allow_empty, cell.name):
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"stream: orphan cell {cell.name}")
        errors += 1
stream.write(gds_file)
print(f"stream: {stream.cells()} cells in {gds_file}")
sys.exit(1 if errors else 0)
}
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
# KLayout reads relative LEF paths from the DEF's folder and skips a file
# that it does not find there with a warning only; the partitions' views
# then had no size, and the mirrored slices came out one block height below
# their place (run R9). Every path is given whole.
set stream_lefs {}
foreach lef [concat [list $tech_lef] $cell_lefs [list $sram_lef] [partition_lefs]] {
  lappend stream_lefs [file normalize $lef]
}
puts [exec $python - $kit_dir/KLayout/asap7.lyt $out_dir/6_final.def $out_dir/6_final.gds $level \
  $sram_master $stream_lefs $cell_gds $block_gds \
  << $stream_script]
stage_log "gds"

# PARASITICS
# Extraction comes after the database and the DEF are written.
set_via_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $view_dir/$level.spef
file delete -force $level.totCap
read_spef -corner ss $view_dir/$level.spef
read_spef -corner ff $view_dir/$level.spef
stage_log "extraction"

# FINAL TIMING
# Functional mode, scan_en held at 0, on the extracted parasitics.
report_to $report_dir/final_setup_ss.rpt report_checks -path_delay max -group_path_count 20 -scenes ss \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_to $report_dir/final_hold_ff.rpt report_checks -path_delay min -group_path_count 20 -scenes ff -digits 1
report_to $report_dir/final_skew.rpt report_clock_skew -setup -scenes ss -digits 1
report_to $report_dir/final_latency.rpt report_clock_latency -scenes ss -digits 1
report_to $report_dir/final_drv.rpt report_check_types -max_slew -max_capacitance -max_fanout -violators

set cells 0
set cell_area 0.0
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] in $fill_masters} { continue }
  set used_area [expr {$used_area + $area}]
  if {[$master isBlock] || [$master getName] in $physical_only} { continue }
  incr cells
  set cell_area [expr {$cell_area + $area}]
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

set summary [open $report_dir/final_summary.rpt w]
puts $summary "level $level"
puts $summary [format "setup_wns_ss_ps %.1f" [sta::worst_slack -max -scene ss]]
puts $summary [format "setup_tns_ss_ps %.1f" [sta::total_negative_slack -max -scene ss]]
puts $summary [format "hold_wns_ff_ps %.1f" [sta::worst_slack -min -scene ff]]
puts $summary [format "hold_wns_ss_ps %.1f" [sta::worst_slack -min -scene ss]]
puts $summary "cells $cells"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * $used_area / $core_area}]]
foreach clock {clk ring_clk} {
  puts $summary "latency_${clock}_ss_ps [register_latency $clock arrival_max_rise]"
  puts $summary "latency_${clock}_ff_ps [register_latency $clock arrival_min_rise]"
}
close $summary
puts [exec cat $report_dir/final_summary.rpt]

# PARTITION VIEWS IN THE FINAL DATABASE
# The top was laid out on run-time copies of the partitions' views without
# their M6 cover (partition_routing_lefs in common.tcl), and sign-off holds
# the LEF in the final database to the view it names (run R4: "1
# differences from the LEF that the layout was made with: the obstructions
# on M6"). The final database is therefore read again from the final DEF
# with the views themselves, in a session of its own.
if {[llength [partition_lefs]] > 0} {
  set rebuild [open $report_dir/final_db.tcl w]
  puts $rebuild "read_lef $tech_lef"
  foreach lef [concat $cell_lefs [list $sram_lef] [partition_lefs]] { puts $rebuild "read_lef $lef" }
  puts $rebuild "read_def $out_dir/6_final.def"
  puts $rebuild "write_db $out_dir/6_final.odb"
  close $rebuild
  set openroad [info nameofexecutable]
  if {[catch {exec $openroad -no_init -no_splash -exit $report_dir/final_db.tcl >& $report_dir/final_db.log}] ||
      [regexp {\[ERROR} [exec cat $report_dir/final_db.log]]} {
    error "final database from the views failed, see $report_dir/final_db.log"
  }
  stage_log "final database from the views"
}
stage_log "done"
