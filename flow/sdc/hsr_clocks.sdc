# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# The flow may leave scan_en free (::scan_en_free), so that one repair pass
# sees the shift paths' hold together with the functional paths.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
    # scan_en is 0 in functional use and 1 while the chains shift
    set_case_analysis $scan_shift [get_ports scan_en]
}

# DRIVERS AND LOADS
# Timing views are written without a driver on the clock ports, because
# write_timing_model would add its delay to every arc of the view.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
}
set_load 4 [all_outputs]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# CLOCK DOMAIN CROSSINGS
# clk and ring_clk are asynchronous, and every path between them ends on a
# two-flop synchronizer or on data held still by a synchronized handshake.
# Each direction is bounded to one functional clk period, which keeps the
# synchronizer latencies of the ring as counted, and hold is not checked.
set crossing_bound 909

# Snapshot data and acknowledge toggles into ring_clk are bounded, not timed.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks ring_clk]
# Request toggles and enable bits into clk are bounded, not timed.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ring_clk] -to [get_clocks clk]
# The asynchronous clocks share no edge, so there is no hold check into ring_clk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The asynchronous clocks share no edge, so there is no hold check into clk.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# PORT BUDGETS
# Delays count from the mean clock arrival at the level's registers.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
