# CLOCK
set period 1149
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 34.5 [get_clocks clk]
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
# Functional mode: scan flops take their data input.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: clock gates and test muxes in their mission state.
set_case_analysis 0 [get_ports test_mode]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# descriptor, south edge
set_input_delay {*}$core -max [expr {0.50 * $period}] [get_ports desc_*]
set_input_delay {*}$core -min 0 [get_ports desc_*]

# decision, south edge
set_output_delay {*}$core -max [expr {0.55 * $period}] [get_ports dec_*]
set_output_delay {*}$core -min 0 [get_ports dec_*]

# controller, north edge
set control_in [get_ports -filter "direction == input" ctl_*]
set control_out [get_ports -filter "direction == output" ctl_*]
set_input_delay {*}$core -max [expr {0.60 * $period}] $control_in
set_input_delay {*}$core -min 0 $control_in
set_output_delay {*}$core -max [expr {0.60 * $period}] $control_out
set_output_delay {*}$core -min 0 $control_out

# reset and identity
set_input_delay {*}$core -max [expr {0.60 * $period}] [get_ports {rst_n slice_id*}]
set_input_delay {*}$core -min 0 [get_ports {rst_n slice_id*}]

# test ports
set_input_delay {*}$core -max [expr {0.30 * $period}] [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$core -max [expr {0.30 * $period}] [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
