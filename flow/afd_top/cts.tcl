source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/corners.tcl
open_stage afd_top place {SS FF} [list $::env(SLICE_LEF)] [list $::env(SLICE_LIBS)]
read_sdc_strict $::env(SDC)
set_dont_use $::env(DONT_USE_CELLS)

# PORT BUFFERS
buffer_bare_inputs BUFx2_ASAP7_75t_R {clk hclk scan_en test_mode}
detailed_placement

# CLOCK TREES
# The slices' clock pins are sinks whose own insertion delay, from their
# timing views, the tree builder adds, so that the slices' registers are
# clocked with the top's. The slice's tree target is 190 ps at SS, and the
# routed and extracted slice has a mean of 174 ps.
set slice_insertion 174
set skew_target 30
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L -max_skew $skew_target -apply_ndr root_only
estimate_parasitics -placement

# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)

# REPAIR
estimate_parasitics -placement
repair_design -slew_margin 10
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

# CHECKS
estimate_parasitics -placement
run_checks [list {check_supplies} \
  [list apply {{insertion limit} {
    set mean [check_tree clk SS 1000 $limit]
    check_block_balance clk SS afd_slice $insertion $mean $limit
  }} $slice_insertion $skew_target] \
  [list check_tree hclk SS 1000 $skew_target]]
save_stage cts

# REPORTS
set reports $::env(RESULTS)/cts
file delete $reports/summary.rpt
foreach report {report_wns report_tns {report_worst_slack -max} {report_worst_slack -min} {report_tns -min}} {
  tee -file $reports/summary.rpt -append $report
}
foreach corner {SS FF} {
  tee -file $reports/summary.rpt -append "report_clock_latency -scene $corner"
}
tee -file $reports/summary.rpt -append report_design_area
tee -file $reports/summary.rpt -append report_cell_usage
report_checks -path_delay max -scene SS -group_path_count 10 -fields {slew capacitance fanout} > $reports/setup_paths.rpt
report_checks -path_delay min -scene FF -group_path_count 10 > $reports/hold_paths.rpt
