source [file dirname [info script]]/common.tcl

# One corner a session: with both loaded, the FF view would carry the SS
# clock-to-output and hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set view_dir $out_dir/views
file mkdir $view_dir

read_kit
read_corners [list $corner]
read_db $out_dir/4_place.odb

# The SDC leaves the clock ports without a driving cell when timing_view is
# set, because write_timing_model would add that cell's delay to every arc.
set ::timing_view 1
read_sdc $::env(SDC)
set_parasitics
estimate_parasitics -placement

# The view holds the block's own latency, not the source's.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name ${level}_$corner -cell_name $level \
  $view_dir/${level}_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
stage_log "done"
