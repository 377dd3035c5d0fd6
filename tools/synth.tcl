foreach {key value} $argv { set $key $value }

set_thread_count $threads

# LIBRARIES
# The standard cells come first, because the first library sets the time unit (ps).
foreach file $liberty { read_liberty $file }
foreach file [concat $macros $blocks] { read_liberty $file }
set_dont_use $dont_use
foreach file $lef { read_lef $file }
flow_source $rc

# SETTINGS
# Registers keep their names and polarity and are never merged, so that the
# equivalence and RTL checks pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs $resets

# The build aims below the clock, at the period of the later timing ECO.
set_layout_estimate -figures [list aim $aim]

# DESIGN
foreach box $blackboxes { read_rtl -blackbox $box }
read_rtl -top $top $rtl
foreach file $sdc { read_sdc -read_dir /opt/signoff $file }

# SYNTHESIS
synthesize -effort high -stages $out/stages

# RESULTS
write_netlist -flat -paths $out/$top.v
write_register_record -flat $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types > $out/electrical.txt
report_self_check > $out/self_check.txt
