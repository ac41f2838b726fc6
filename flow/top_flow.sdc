source flow/sdc/adige_hsr_func.sdc

# IDEAL CLOCKS
# With ideal clocks OpenSTA takes each partition's internal clock latency off
# its output arcs, and at FF it takes the slow view's value, so that every
# partition output reads about 25 ps short of hold. Hold from the partitions
# is therefore left out until the tree is built and the clocks propagate.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set_false_path -hold -through [get_pins -of_objects [get_cells {u_coarse u_slice*}] -filter "direction == output"]
}
