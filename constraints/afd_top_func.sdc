# CLOCKS
set core_period 1149
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 34.5 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set fabric_period 2500
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode: scan flops take their data input.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: clock gates and test muxes in their mission state.
set_case_analysis 0 [get_ports test_mode]

# CROSSINGS AND ASYNCHRONOUS INPUTS
# clk and hclk are asynchronous. Every crossing ends in a two-flop synchronizer or
# carries data that a 4-phase handshake holds, so its delay is bounded to one
# period of the capturing clock and it has no hold check.
set_max_delay $fabric_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Bound of the hclk to clk crossings, as above.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# No hold check across the asynchronous crossing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# No hold check across the asynchronous crossing.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# rst_n is asynchronous. It clears the core's reset synchronizer (u_core_reset)
# at once, and its release is retimed there, so the clear is bounded to a core
# period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks clk]
# rst_n is also the data of u_core_reset_fabric, whose first stage takes it into
# hclk, so it is bounded like the other crossings, to one hclk period.
set_max_delay $fabric_period -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks hclk]
# No hold or removal check on the asynchronous reset input.
set_false_path -hold -from [get_ports rst_n]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# core reset, north edge
# rst_n is asynchronous. A zero input delay on clk only gives its paths a
# launching clock, so that the bounds above time them and none is left out.
set_input_delay {*}$core 0 [get_ports rst_n]

# descriptors and decisions, south edge
set_input_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports desc*]
set_input_delay {*}$core -min 0 [get_ports desc*]
set_output_delay {*}$core -max [expr {0.45 * $core_period}] [get_ports dec*]
set_output_delay {*}$core -min 0 [get_ports dec*]

# depth stream, west edge
set depth_in [get_ports -filter "direction == input" depth_*]
set depth_out [get_ports -filter "direction == output" depth_*]
set_input_delay {*}$core -max [expr {0.55 * $core_period}] $depth_in
set_input_delay {*}$core -min 0 $depth_in
set_output_delay {*}$core -max [expr {0.55 * $core_period}] $depth_out
set_output_delay {*}$core -min 0 $depth_out

# AHB-Lite and its reset, north edge
set fabric_in [get_ports -filter "direction == input" {ahb_* hresetn}]
set fabric_out [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric -max [expr {0.50 * $fabric_period}] $fabric_in
set_input_delay {*}$fabric -min 0 $fabric_in
set_output_delay {*}$fabric -max [expr {0.50 * $fabric_period}] $fabric_out
set_output_delay {*}$fabric -min 0 $fabric_out

# test ports, chain 35 on hclk and the others on clk
set fabric_chain 35
set core_scan_in {scan_en test_mode}
set core_scan_out {}
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set_input_delay {*}$core -max [expr {0.30 * $core_period}] $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max [expr {0.30 * $core_period}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max [expr {0.30 * $fabric_period}] [get_ports "scan_in\[$fabric_chain\]"]
set_input_delay {*}$fabric -min 0 [get_ports "scan_in\[$fabric_chain\]"]
set_output_delay {*}$fabric -max [expr {0.30 * $fabric_period}] [get_ports "scan_out\[$fabric_chain\]"]
set_output_delay {*}$fabric -min 0 [get_ports "scan_out\[$fabric_chain\]"]
