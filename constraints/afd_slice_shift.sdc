# CLOCK
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register files have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile*]

# MODE
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: clock gates open and test muxes in test position.
set_case_analysis 1 [get_ports test_mode]

# PORT BUDGETS
# The tester drives and samples every pin at the shift clock, 30% of the period each way.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max [expr {0.30 * $period}] $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max [expr {0.30 * $period}] [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
