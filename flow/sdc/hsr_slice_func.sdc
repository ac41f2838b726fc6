set clk_period 909
set ring_period 10000
set scan_shift 0
set abutted_input_share 0.35
set abutted_output_share 0.70
set channel_input_share 0.60
set output_hold_margin [expr {0.03 * $clk_period}]
source flow/sdc/hsr_clocks.sdc
source flow/sdc/hsr_slice_ports.sdc
