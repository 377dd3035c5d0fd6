# CLOCKS
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name hclk -period $period [get_ports hclk]
set_clock_uncertainty -setup 300 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: clock gates open and test muxes in test position.
set_case_analysis 1 [get_ports test_mode]

# CROSSINGS AND ASYNCHRONOUS INPUTS
# The shift clocks are asynchronous too, and no chain mixes them. The crossings
# keep their functional bounds, one period of the capturing clock, and have no
# hold check.
set_max_delay 2500 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Bound of the hclk to clk crossings, as above.
set_max_delay 1149 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# No hold check across the asynchronous crossing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# No hold check across the asynchronous crossing.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# rst_n clears the core's reset synchronizer and is the data of the hclk one,
# bounded as in functional mode.
set_max_delay 1149 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks clk]
# Bound of rst_n into u_core_reset_fabric's first stage, as in functional mode.
set_max_delay 2500 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks hclk]
# No hold or removal check on the asynchronous reset input.
set_false_path -hold -from [get_ports rst_n]

# PORT BUDGETS
# The tester drives and samples every pin at the shift clocks, 30% of the period each way.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

set fabric_chain 35
set core_in {desc* depth_valid depth_queue* depth_value* scan_en test_mode}
set core_out {dec* depth_ready}
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
    lappend core_in "scan_in\[$chain\]"
    lappend core_out "scan_out\[$chain\]"
}
set core_in [get_ports $core_in]
set core_out [get_ports $core_out]
set_input_delay {*}$core -max [expr {0.30 * $period}] $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max [expr {0.30 * $period}] $core_out
set_output_delay {*}$core -min 0 $core_out

set fabric_in [concat [get_ports -filter "direction == input" {ahb_* hresetn}] [get_ports "scan_in\[$fabric_chain\]"]]
set fabric_out [concat [get_ports -filter "direction == output" ahb_*] [get_ports "scan_out\[$fabric_chain\]"]]
set_input_delay {*}$fabric -max [expr {0.30 * $period}] $fabric_in
set_input_delay {*}$fabric -min 0 $fabric_in
set_output_delay {*}$fabric -max [expr {0.30 * $period}] $fabric_out
set_output_delay {*}$fabric -min 0 $fabric_out
