source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/corners.tcl
source flow/common/spares.tcl
open_stage afd_top cts {SS FF} [list $::env(SLICE_LEF)] [list $::env(SLICE_LIBS)]
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M7
set reports $::env(RESULTS)/route
file mkdir $reports

# GLOBAL ROUTE
# A route with overflow stops the stage here.
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
repair_design -slew_margin 10

# Both modes hold scan_en constant, which hides the slew of its tree from
# repair, so that tree is repaired again with the case analysis lifted.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_en]

repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15
buffer_bare_inputs BUFx2_ASAP7_75t_R {clk hclk scan_en test_mode}
detailed_placement
check_placement
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing

# HOLD AFTER REROUTE
# The full reroute left the depth-stream port registers about 13 ps short of
# the hold margin, and they missed hold after extraction. A second hold pass
# on the rerouted nets, with only the nets it touches routed again, leaves
# them with margin. The extraction still reads these ports about 20 ps worse
# than the global route does (-4.5 ps at sign-off against +15 here), so this
# pass asks 20 ps more of them, and the constraints are read again after it.
global_route -start_incremental
set_input_delay {*}$::core -min -20 [get_ports -filter "direction == input" depth_*]
repair_timing -hold -hold_margin 15
read_sdc_strict $::env(SDC)
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
judge_global_route $reports 0.02
write_db $reports/afd_top_global.odb

# DETAILED ROUTE
detailed_route -output_drc $reports/drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/antenna.rpt
check_spares $::env(RESULTS)/global/spares.tsv
save_stage route
