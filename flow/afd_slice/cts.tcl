source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/corners.tcl
source flow/common/spares.tcl
open_stage afd_slice place {SS FF}
read_sdc_strict $::env(SDC)
set_dont_use $::env(DONT_USE_CELLS)

# PORT BUFFERS
buffer_bare_inputs BUFx2_ASAP7_75t_R {clk scan_en test_mode}
detailed_placement

# CLOCK TREE
# The tree is built at SS from LVT buffers, in four levels. Its targets, which
# the top's tree balances against, are a mean insertion delay of at most
# 190 ps at the registers and every register within 30 ps of that mean, the
# sign-off bar for port registers.
set insertion_target 190
set skew_target 30
set macro_clocks [detach_macro_clocks {rclk wclk}]
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L -max_skew $skew_target -apply_ndr root_only
protect_spare_flops
attach_macro_clocks $macro_clocks BUFx12f_ASAP7_75t_L
estimate_parasitics -placement

# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)

# REPAIR
# Setup is repaired against SS and hold against FF, with margins for the
# difference between estimated and extracted wires. Every register file input
# needs about 50 ps of hold, which the strips beside the pin edges take.
estimate_parasitics -placement
repair_design -slew_margin 10
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 10

# Repair can remove a buffer that stood alone between an input and its logic,
# which the port buffers above then counted as that input's own.
buffer_bare_inputs BUFx2_ASAP7_75t_R {clk scan_en test_mode}
detailed_placement
check_placement

# CHECKS
estimate_parasitics -placement
run_checks [list {check_supplies} [list check_tree clk SS $insertion_target $skew_target] \
  [list check_spares $::env(RESULTS)/global/spares.tsv]]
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
