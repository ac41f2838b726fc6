source [file dirname [info script]]/../flow/common.tcl

# ROUTED LAYOUT
# The final database with every routing layer shown and fill left out.
read_kit {*}[partition_lefs]
read_db $out_dir/6_final.odb
set die [[ord::get_db_block] getDieArea]

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -resolution [expr {max([um [$die dx]], [um [$die dy]]) / $::env(PICTURE_WIDTH)}] $::env(PICTURE)
stage_log "done"
