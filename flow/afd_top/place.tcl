source flow/afd_top/setup.tcl
read_db $::env(RESULTS)/global/afd_top.odb
read_sdc_strict $::env(SDC)
set_dont_use $::env(DONT_USE_CELLS)

# REPAIR AND LEGALIZE
# scan_en reaches every flop, so this is where its buffer tree is built.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
run_checks [list check_supplies [list check_spares $::env(RESULTS)/global/spares.tsv]]
save_stage place

# REPORTS
set reports $::env(RESULTS)/place
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} > $reports/setup_paths.rpt
file delete $reports/summary.rpt
foreach report {report_wns report_tns report_design_area report_cell_usage} {
  tee -file $reports/summary.rpt -append $report
}
tee -file $reports/congestion.rpt {global_route -allow_congestion -verbose}
