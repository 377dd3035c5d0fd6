lassign $argv design round reports target

# CLASS FIGURES
# Setup is judged at SS and hold at FF. The other corner of each is kept too,
# so that the verdict covers both.
proc read_runs {reports} {
  set figures {}
  foreach run {func_SS func_FF shift_SS shift_FF} {
    set file $reports/$run.tsv
    if {![file readable $file]} {
      error "no report $file"
    }
    set channel [open $file]
    gets $channel
    while {[gets $channel line] >= 0} {
      lassign [split $line \t] kind class endpoints wns tns failing start end
      dict set figures $run $kind $class [dict create endpoints $endpoints wns $wns tns $tns failing $failing start $start end $end]
    }
    close $channel
  }
  return $figures
}

set figures [read_runs $reports]
set worst_setup 1e9
set worst_hold 1e9
set failing 0
set total 0.0
foreach run {func_SS func_FF shift_SS shift_FF} {
  foreach kind {setup hold} {
    if {![dict exists $figures $run $kind]} {
      error "$run has no $kind paths"
    }
    dict for {class row} [dict get $figures $run $kind] {
      set wns [dict get $row wns]
      if {$kind eq "setup"} {
        set worst_setup [expr {min($worst_setup, $wns)}]
        if {[string match *_SS $run]} {
          set total [expr {$total + [dict get $row tns]}]
          incr failing [dict get $row failing]
        }
      } else {
        set worst_hold [expr {min($worst_hold, $wns)}]
      }
    }
  }
}

set channel [open $reports/instances.txt]
set counted [lindex [gets $channel] 1]
close $channel

puts "$design $round, times in ps"
puts [format "%-18s %9s %10s %10s %8s %11s" class endpoints "setup SS" "TNS SS" failing "hold FF"]
foreach {run label} {func "" shift " (shift)"} {
  set classes [lsort -unique [concat [dict keys [dict get $figures ${run}_SS setup]] [dict keys [dict get $figures ${run}_FF hold]]]]
  foreach class $classes {
    set setup [expr {[dict exists $figures ${run}_SS setup $class] ? [dict get $figures ${run}_SS setup $class] : {}}]
    set hold [expr {[dict exists $figures ${run}_FF hold $class] ? [dict get $figures ${run}_FF hold $class] : {}}]
    set endpoints [expr {[llength $setup] ? [dict get $setup endpoints] : [dict get $hold endpoints]}]
    puts [format "%-18s %9s %10s %10s %8s %11s" $class$label $endpoints \
      [expr {[llength $setup] ? [dict get $setup wns] : "-"}] [expr {[llength $setup] ? [dict get $setup tns] : "-"}] \
      [expr {[llength $setup] ? [dict get $setup failing] : "-"}] [expr {[llength $hold] ? [dict get $hold wns] : "-"}]]
  }
}
puts [format "worst over both modes and corners: setup %.1f (TNS at SS %.1f, %d failing endpoints), hold %.1f" $worst_setup $total $failing $worst_hold]
puts [format "instances without fillers, tap cells and spares: %d, of which 4%% is %d" $counted [expr {int(0.04 * $counted)}]]
if {$worst_setup >= 0 && $worst_hold >= 0} {
  puts "$design $round meets $target"
} else {
  puts "$design $round misses $target"
}
