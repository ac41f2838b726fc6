source flow/sdc/adige_hsr_func.sdc

# STAMP PORT
# The ECO revision's cluster floorplan leaves 45% of the cycle from the stamp
# pins to the port registers. stamp_ready keeps the base's 40%.
set_input_delay {*}$clk_outside -max [expr {0.55 * $clk_period}] [get_ports {stamp_valid stamp_data*}]

# DISPATCH LANES
set_output_delay {*}$clk_outside -max [expr {0.50 * $clk_period}] [get_ports {disp_valid* disp_quad*}]
