source flow/common/kit.tcl
source eco/classes.tcl

set design $::env(ECO_DESIGN)
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
set reports $::env(ECO_REPORTS)
file mkdir $reports
set prefix $reports/${mode}_$corner

# INPUTS
set spef [string map [list %c $corner] $::env(ECO_SPEF)]
foreach path [list $::env(ECO_NETLIST) $spef {*}$::env(ECO_SDC)] {
  if {![file readable $path]} {
    error "timing report: missing $path"
  }
}

sta::set_thread_count 4
read_kit_libs $corner
if {$design eq "afd_top"} {
  read_liberty [string map [list %c $corner] $::env(SLICE_LIBS)]
}
read_verilog $::env(ECO_NETLIST)
link_design $design
read_spef $spef
set ::clock_tree_built 1
read_sdc_strict $::env(ECO_SDC)
set_propagated_clock [all_clocks]
# The timer drops the parasitics of a port's net when set_load changes the
# port's load, so the parasitics are read again behind the constraints.
read_spef $spef

# Every loaded net must carry parasitics, or the figures are not the layout's.
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "timing report: the parasitic annotation report could not be read"
}

# ENDPOINTS BY CLASS
# One path to every endpoint, the worst, so that TNS and the count of
# failing endpoints are exact.
set rows {}
foreach {kind delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set classes {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set class [path_class $design $mode $path]
    if {![dict exists $classes $class]} {
      dict set classes $class [dict create count 0 failing 0 tns 0.0 wns 1e9 path {}]
    }
    dict with classes $class {
      incr count
      if {$slack < 0} {
        incr failing
        set tns [expr {$tns + $slack}]
      }
      if {$slack < $wns} {
        set wns $slack
        set path [list $start $end]
      }
    }
  }
  dict for {class figures} $classes {
    dict with figures {
      lappend rows [list $kind $class $count $wns $tns $failing {*}$path]
      lassign $path start end
      report_checks -path_delay $delay -from [pin_or_port $start] -to [pin_or_port $end] -digits 1 \
        -fields {slew capacitance fanout} > ${prefix}_${kind}_$class.rpt
    }
  }
}

# SUMMARY
# One line a kind and class: endpoints, WNS, TNS and failing endpoints, in ps,
# and the worst path's ends.
set file [open $prefix.tsv w]
puts $file [join {kind class endpoints wns_ps tns_ps failing startpoint endpoint} \t]
foreach row [lsort -index 1 [lsort -index 0 $rows]] {
  lassign $row kind class count wns tns failing start end
  puts $file [join [list $kind $class $count [format %.1f $wns] [format %.1f $tns] $failing $start $end] \t]
}
close $file

# PATHS THROUGH A FIX
# The worst path through each net that a metal fix added, when ECO_THROUGH
# gives their pattern.
if {[info exists ::env(ECO_THROUGH)] && $::env(ECO_THROUGH) ne ""} {
  set file [open ${prefix}_through.tsv w]
  puts $file [join {net kind slack_ps startpoint endpoint} \t]
  set through [get_nets -quiet $::env(ECO_THROUGH)]
  if {![llength $through]} {
    error "timing report: no net matches $::env(ECO_THROUGH)"
  }
  foreach net $through {
    set name [get_full_name $net]
    foreach {kind delay} {setup max hold min} {
      set path [find_timing_paths -through $net -path_delay $delay]
      if {$path eq ""} {
        puts $file [join [list $name $kind none] \t]
        continue
      }
      puts $file [join [list $name $kind [format %.1f [get_property $path slack]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
    }
  }
  close $file
}

# CHANGEABLE INSTANCES
# The budget of the ECO counts every instance but fillers, tap cells and
# spares, so the register files and, at the top, the slices are in it. Spares
# are left out because no timing round may change them.
set counted 0
foreach inst [get_cells *] {
  if {![regexp {^(FILLER|TAPCELL)} [get_property $inst ref_name]] && ![string match spare_* [get_full_name $inst]]} {
    incr counted
  }
}
set file [open $reports/instances.txt w]
puts $file "$design $counted instances without fillers, tap cells and spares"
close $file
puts "timing report $design $mode $corner: [llength $rows] classes, $unannotated drivers without parasitics, $counted instances"
