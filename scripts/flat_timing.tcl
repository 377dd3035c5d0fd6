set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set slices {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}
set report_dir $::env(FLAT_REPORTS)
set summary $report_dir/${mode}_$corner.txt
set started [clock seconds]
set faults {}

proc fault {text} {
  lappend ::faults $text
}

# The summary line is written on every exit, so that a session that stops
# early still leaves a failing line behind.
proc finish {{figures {}} {notes {}}} {
  global mode corner summary faults started
  set file [open $summary w]
  set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
  puts $file [format "%-6s %-3s %s %s (%d s)" $mode $corner $verdict $figures [expr {[clock seconds] - $started}]]
  foreach text [concat $faults $notes] {
    puts $file "           $text"
  }
  close $file
  foreach text $faults {
    puts "FAIL flat timing $mode $corner: $text"
  }
  puts "flat timing $mode $corner: $verdict"
  exit [expr {[llength $faults] ? 1 : 0}]
}

# A session that stops on an error leaves this line in place.
file mkdir $report_dir
set file [open $summary w]
puts $file [format "%-6s %-3s FAIL the session did not finish" $mode $corner]
close $file

# INPUTS
set slice_netlist $::env(FLAT_SLICE_NETLIST)
set top_netlist $::env(FLAT_TOP_NETLIST)
set slice_spef [string map [list %c $corner] $::env(FLAT_SLICE_SPEF)]
set top_spef [string map [list %c $corner] $::env(FLAT_TOP_SPEF)]
set sdc_files $::env(FLAT_SDC)
foreach path [list $slice_netlist $top_netlist $slice_spef $top_spef {*}$sdc_files] {
  if {![file readable $path]} {
    fault "missing $path"
  }
}
if {[llength $faults]} {
  finish
}

source flow/common/kit.tcl
sta::set_thread_count 4

# LIBRARIES
# The slice's abstract is not read, so that afd_top links to its netlist.
read_kit_libs $corner

# NETLISTS
read_verilog $slice_netlist
read_verilog $top_netlist
with_output_to_variable link_messages {set ::linked [link_design -no_black_boxes afd_top]}
if {!$::linked} {
  set missing [lsort -unique [regexp -all -inline {module \S+ not found} $link_messages]]
  fault "afd_top does not link: [llength $missing] kinds of cell are unknown, such as [lrange $missing 0 2]"
  finish
}
foreach name $slices {
  set cell [get_cells -quiet $name]
  if {![llength $cell]} {
    fault "no instance $name"
  } elseif {![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne "afd_slice"} {
    fault "$name is linked to [get_property $cell ref_name], not the afd_slice netlist"
  }
}
if {[llength $faults]} {
  finish
}

# PARASITICS
read_spef $top_spef
foreach name $slices {
  read_spef -path $name $slice_spef
}

# A driver without parasitics is allowed only where its net has no load, as
# at the unused outputs of adders and register files.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fault "the parasitic annotation report could not be read"
  finish
}
set bare 0
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    fault "the parasitic annotation report names $name, which is not in the design"
    continue
  }
  if {![llength $net]} {
    continue
  }
  set loads {}
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_full_name $other] ne $name} {
      lappend loads $other
    }
  }
  if {[llength $loads]} {
    incr bare
    if {$bare <= 5} {
      fault "net [get_full_name $net] has [llength $loads] loads and no parasitics"
    }
  }
}
if {$bare > 5} {
  fault "[expr {$bare - 5}] more nets with loads have no parasitics"
}
puts "parasitics: $unannotated drivers without parasitics, $bare of them with loads"

# CONSTRAINTS
# The port budgets are set against the mean clock arrival of the routed tree.
set ::clock_tree_built 1
read_sdc_strict $sdc_files
set_propagated_clock [all_clocks]
# The timer drops the parasitics of a port's net when set_load changes the
# port's load, so the parasitics are read again behind the constraints.
read_spef $top_spef
foreach name $slices {
  read_spef -path $name $slice_spef
}

# The top's constraints do not name the slices' register files, so the wider
# derate of their typical-only view is repeated from the slice's constraints.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile*]

# SLACK
proc slack_of {command} {
  with_output_to_variable text $command
  if {![regexp {(-?[0-9.]+|INF)\s*$} [string trim $text] -> value]} {
    fault "no figure in the output of $command: [string trim $text]"
    return NaN
  }
  return $value
}

set setup_wns [slack_of {report_worst_slack -max -digits 1}]
set setup_tns [slack_of {report_tns -max -digits 1}]
set hold_wns [slack_of {report_worst_slack -min -digits 1}]
set hold_tns [slack_of {report_tns -min -digits 1}]
foreach {kind wns delay} [list setup $setup_wns max hold $hold_wns min] {
  if {$wns eq "NaN"} {
    continue
  }
  if {$wns eq "INF"} {
    fault "no $kind path is timed"
  } elseif {$wns < 0} {
    set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    fault "$kind misses by $wns ps from [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
  }
}

# PATHS ACROSS THE SLICE BOUNDARY
set boundary {}
foreach name $slices {
  foreach pin [get_pins $name/*] {
    if {[get_full_name $pin] ne "$name/clk"} {
      lappend boundary $pin
    }
  }
}
set paths $report_dir/${mode}_${corner}_boundary.rpt
report_checks -through $boundary -path_delay max -group_path_count 5 -digits 1 > $paths
report_checks -through $boundary -path_delay min -group_path_count 5 -digits 1 >> $paths
report_checks -path_delay max -group_path_count 5 -digits 1 > $report_dir/${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/${mode}_${corner}_hold.rpt

set crossing {}
foreach {kind delay} {setup max hold min} {
  set path [lindex [find_timing_paths -through $boundary -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    fault "no $kind path crosses a slice boundary"
    dict set crossing $kind NaN
    continue
  }
  dict set crossing $kind [format %.1f [get_property $path slack]]
  dict set crossing ${kind}_ends "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
}

# CLOCK SKEW ACROSS THE BOUNDARY
# Each register's latency is taken midway between its early and late arrival.
# The register files are left out, as they are clocked apart from the tree.
set skew_lines {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set groups {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match fakeregfile* [get_property $cell ref_name]]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    # A register that the clock does not reach in this mode reads as infinite.
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
      continue
    }
    set group [expr {[regexp {^(u_slice\d+)/} [get_full_name $pin] -> slice] ? $slice : "top"}]
    dict lappend groups $group [expr {($late + $early) / 2.0}]
  }
  if {![dict exists $groups top]} {
    continue
  }
  set top [dict get $groups top]
  set top_mean [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]
  set top_low [tcl::mathfunc::min {*}$top]
  set top_high [tcl::mathfunc::max {*}$top]
  set worst_mean 0.0
  set low 1e9
  set high -1e9
  set slice_count 0
  dict for {group latencies} $groups {
    if {$group eq "top"} {
      continue
    }
    incr slice_count
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    if {abs($mean - $top_mean) > abs($worst_mean)} {
      set worst_mean [expr {$mean - $top_mean}]
    }
    set low [expr {min($low, [tcl::mathfunc::min {*}$latencies])}]
    set high [expr {max($high, [tcl::mathfunc::max {*}$latencies])}]
  }
  if {!$slice_count} {
    lappend skew_lines [format "%s: top registers %.1f to %.1f ps, no slice register" $clock_name $top_low $top_high]
    continue
  }
  set across [expr {max($high - $top_low, $top_high - $low)}]
  lappend skew_lines [format "%s: top registers %.1f to %.1f ps, slice registers %.1f to %.1f ps, worst slice mean %+.1f ps from the top's, skew across %.1f ps" \
    $clock_name $top_low $top_high $low $high $worst_mean $across]
}

# SUMMARY
set figures [format "setup %s ps (TNS %s)  hold %s ps (TNS %s)  across slices setup %s hold %s" \
  $setup_wns $setup_tns $hold_wns $hold_tns [dict get $crossing setup] [dict get $crossing hold]]
set details $report_dir/${mode}_${corner}_details.txt
set file [open $details w]
foreach kind {setup hold} {
  if {[dict exists $crossing ${kind}_ends]} {
    puts $file "worst $kind path across a slice boundary: [dict get $crossing ${kind}_ends]"
  }
}
close $file
foreach line $skew_lines {
  puts "clock $line"
}
finish $figures [lmap line $skew_lines {string cat "clock " $line}]
