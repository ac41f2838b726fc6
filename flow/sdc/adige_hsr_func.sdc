set clk_period 909
set ring_period 10000
set scan_shift 0
set east_input_share 0.45
source flow/sdc/hsr_clocks.sdc
source flow/sdc/adige_hsr_ports.sdc
