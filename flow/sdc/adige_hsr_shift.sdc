set clk_period 10000
set ring_period 10000
set scan_shift 1
set east_input_share 0.40
source flow/sdc/hsr_clocks.sdc
source flow/sdc/adige_hsr_ports.sdc
