set clk_period 10000
set ring_period 10000
set scan_shift 1
set abutted_input_share 0.40
set abutted_output_share 0.40
set channel_input_share 0.40
set output_hold_margin 0
source flow/sdc/hsr_clocks.sdc
source flow/sdc/hsr_slice_ports.sdc
