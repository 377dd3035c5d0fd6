source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/corners.tcl
source flow/common/spares.tcl
open_stage afd_top place {SS FF} [list $::env(SLICE_LEF)] [list $::env(SLICE_LIBS)]
read_sdc_strict $::env(SDC)
set_dont_use $::env(DONT_USE_CELLS)

# PORT BUFFERS
buffer_bare_inputs BUFx2_ASAP7_75t_R {clk hclk scan_en test_mode}
# The AHB read data and response leave from logic, so every output gets a
# buffer of its own at its pin.
buffer_ports -outputs -buffer_cell BUFx2_ASAP7_75t_R
detailed_placement

# CLOCK TREES
# The slices' clock pins are sinks whose own insertion delay, from their
# timing views, the tree builder adds, so that the slices' registers are
# clocked with the top's.
set skew_target 30
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L -max_skew $skew_target -apply_ndr root_only
protect_spare_flops
estimate_parasitics -placement

# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)

# REPAIR
estimate_parasitics -placement
repair_design -slew_margin 10
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 10

# Repair can remove a buffer that stood alone between an input and its logic,
# which the port buffers above then counted as that input's own.
buffer_bare_inputs BUFx2_ASAP7_75t_R {clk hclk scan_en test_mode}
detailed_placement
check_placement

# SLICE INSERTION DELAY
# The view gives the shortest and longest clock paths to the slice's registers
# against the slew at its clock pin. The balance check takes their midpoint at
# the worst slew that the tree leaves on a slice's clock pin.
estimate_parasitics -placement
set view [open $::env(SLICE_LIB)]
set text [read $view]
close $view
if {![regexp {timing_type : min_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} $text -> template shortest]
    || ![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([^"]+)"\)} $text -> longest]
    || ![regexp [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{\s*variable_1 : input_net_transition;\s*index_1\("([^"]+)"\)}] $text -> slews]} {
  error "no clock tree path table in $::env(SLICE_LIB)"
}
set slews [split $slews ,]
set shortest [split $shortest ,]
set longest [split $longest ,]
set slew 0.0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == afd_slice" *] -filter "name == clk"] {
  set slew [expr {max($slew, [get_property $pin slew_max])}]
}
set index 0
while {$index < [llength $slews] - 2 && $slew > [lindex $slews $index+1]} {
  incr index
}
set fraction [expr {($slew - [lindex $slews $index]) / ([lindex $slews $index+1] - [lindex $slews $index])}]
set slice_insertion 0.0
foreach table [list $shortest $longest] {
  set low [lindex $table $index]
  set slice_insertion [expr {$slice_insertion + ($low + $fraction * ([lindex $table $index+1] - $low)) / 2.0}]
}
puts [format "clock clk: slice insertion delay %.1f ps from %s at a clock pin slew of %.1f ps" \
  $slice_insertion [file tail $::env(SLICE_LIB)] $slew]

# CHECKS
run_checks [list {check_supplies} \
  [list apply {{insertion limit} {
    set mean [check_tree clk SS 1000 $limit]
    check_block_balance clk SS afd_slice $insertion $mean $limit
  }} $slice_insertion $skew_target] \
  [list check_tree hclk SS 1000 $skew_target] \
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
