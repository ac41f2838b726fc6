source [file dirname [info script]]/../flow/common.tcl

# ROUTED LAYOUT
# The final database without its supply nets, and without the layers that
# PICTURE_HIDDEN_LAYERS names. Outside the GUI, save_image ignores
# gui::set_display_controls and draws everything, straps included, so the
# controls go to save_image itself.
read_kit {*}[partition_lefs]
read_db $out_dir/6_final.odb
set die [[ord::get_db_block] getDieArea]

set options {}
foreach control {Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}
foreach layer [expr {[info exists ::env(PICTURE_HIDDEN_LAYERS)] ? $::env(PICTURE_HIDDEN_LAYERS) : {}}] {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution [expr {max([um [$die dx]], [um [$die dy]]) / $::env(PICTURE_WIDTH)}] {*}$options $::env(PICTURE)
stage_log "done"
