# SRAM OCV
# The register files have a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# CONTROL FROM THE TOP
set_input_delay {*}$clk_outside -max [expr {$channel_input_share * $clk_period}] [get_ports {core_rst adv_next}]
set_input_delay {*}$clk_outside -min 0 [get_ports {core_rst adv_next}]

# WEST EDGE
set_input_delay {*}$clk_outside -max [expr {$abutted_input_share * $clk_period}] [get_ports {quad_in* through_in*}]
set_input_delay {*}$clk_outside -min 0 [get_ports {quad_in* through_in*}]

# EAST EDGE
set_output_delay {*}$clk_outside -max [expr {$abutted_output_share * $clk_period}] [get_ports {quad_out* through_out*}]
set_output_delay {*}$clk_outside -min [expr {-$output_hold_margin}] [get_ports {quad_out* through_out*}]

# RING
# slice_id is tied at the top and read only by the ring node.
set_input_delay {*}$ring_outside -max [expr {0.40 * $ring_period}] [get_ports {ring_rst ring_in_valid ring_in_data* slice_id*}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_rst ring_in_valid ring_in_data* slice_id*}]
set_output_delay {*}$ring_outside -max [expr {0.40 * $ring_period}] [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data*}]

# SCAN
# Chain 0 holds clk registers and chain 1 ring_clk registers. scan_en reaches
# both domains.
set_input_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]
set_input_delay {*}$ring_outside -max [expr {0.40 * $ring_period}] -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] [get_ports {scan_in[0]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {scan_in[0]}]
set_input_delay {*}$ring_outside -max [expr {0.40 * $ring_period}] [get_ports {scan_in[1]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] [get_ports {scan_out[0]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {scan_out[0]}]
set_output_delay {*}$ring_outside -max [expr {0.40 * $ring_period}] [get_ports {scan_out[1]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[1]}]
