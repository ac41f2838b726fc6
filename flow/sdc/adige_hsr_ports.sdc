# STAMP PORT
set_input_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] [get_ports {stamp_valid stamp_data*}]
set_input_delay {*}$clk_outside -min 0 [get_ports {stamp_valid stamp_data*}]
set_output_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] [get_ports stamp_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports stamp_ready]

# DISPATCH LANES AND CREDITS
set_output_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] [get_ports {disp_valid* disp_quad*}]
set_output_delay {*}$clk_outside -min 0 [get_ports {disp_valid* disp_quad*}]
set_input_delay {*}$clk_outside -max [expr {$east_input_share * $clk_period}] [get_ports credit_return*]
set_input_delay {*}$clk_outside -min 0 [get_ports credit_return*]

# TILE UPDATES
set_input_delay {*}$clk_outside -max [expr {$east_input_share * $clk_period}] [get_ports {tile_upd_valid tile_upd_data*}]
set_input_delay {*}$clk_outside -min 0 [get_ports {tile_upd_valid tile_upd_data*}]

# RING
set_input_delay {*}$ring_outside -max [expr {0.40 * $ring_period}] [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring_outside -max [expr {0.40 * $ring_period}] [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data*}]

# SCAN
# Even chains hold clk registers and odd chains ring_clk registers. scan_en
# reaches both domains.
set clk_scan [get_ports {scan_in[0] scan_in[2] scan_in[4] scan_in[6] scan_in[8] scan_in[10]}]
set ring_scan [get_ports {scan_in[1] scan_in[3] scan_in[5] scan_in[7] scan_in[9] scan_in[11]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[2] scan_out[4] scan_out[6] scan_out[8] scan_out[10]}]
set ring_scan_out [get_ports {scan_out[1] scan_out[3] scan_out[5] scan_out[7] scan_out[9] scan_out[11]}]

set_input_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]
set_input_delay {*}$ring_outside -max [expr {0.40 * $ring_period}] -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] $clk_scan
set_input_delay {*}$clk_outside -min 0 $clk_scan
set_input_delay {*}$ring_outside -max [expr {0.40 * $ring_period}] $ring_scan
set_input_delay {*}$ring_outside -min 0 $ring_scan
set_output_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] $clk_scan_out
set_output_delay {*}$clk_outside -min 0 $clk_scan_out
set_output_delay {*}$ring_outside -max [expr {0.40 * $ring_period}] $ring_scan_out
set_output_delay {*}$ring_outside -min 0 $ring_scan_out

# RESETS
# rst_n is asynchronous and reaches only the first stage of its synchronizer,
# so the path is bounded to one functional clk period instead of timed.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports rst_n]
# rst_n has no clock, so there is no edge to hold against
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asynchronous and reaches only the first stage of its synchronizer
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports ring_rst_n]
# ring_rst_n has no clock, so there is no edge to hold against
set_false_path -hold -from [get_ports ring_rst_n]

# PARTITION VIEWS
# The partitions' timing views hold their clock and data delays at nominal,
# because write_timing_model leaves out the 5% derate. Flat timing showed it
# as 11.5 ps of hold into hsr_coarse (run R9). The top adds 5% of each
# partition's latest insertion delay and 3 ps of input path at the
# partition's clock pin: 12 ps of hold for hsr_coarse and 14 ps for
# hsr_slice at FF, 22 and 27 ps of setup at SS. Flat timing reads the
# partitions' own netlists and parasitics, so it leaves this out.
if {![info exists ::flat_timing] || !$::flat_timing} {
    foreach {pattern hold setup} {u_coarse 12 22 u_slice* 14 27} {
        set_clock_uncertainty -hold [expr {8 + $hold}] [get_pins $pattern/clk]
        set_clock_uncertainty -setup [expr {27 + $setup}] [get_pins $pattern/clk]
    }
}
