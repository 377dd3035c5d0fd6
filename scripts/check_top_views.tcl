set corner $::env(CHECK_CORNER)
set view $::env(CHECK_VIEW)
set wrapper $::env(CHECK_WRAPPER)
set summary $::env(CHECK_SUMMARY)
set tolerance $::env(CHECK_TOLERANCE)
set check [dict get {SS setup FF hold} $corner]
set started [clock seconds]
set faults {}

proc fault {text} {
  lappend ::faults $text
}

# The summary is written on every exit, so that a session that stops early
# still leaves a failing line behind.
proc finish {{lines {}}} {
  global corner check summary faults started
  set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
  set file [open $summary w]
  puts $file [format "%s %s %s (%d s)" $corner $check $verdict [expr {[clock seconds] - $started}]]
  foreach line $lines {
    puts $file "  $line"
  }
  foreach text $faults {
    puts $file "  FAIL $text"
    puts "FAIL top views $corner: $text"
  }
  close $file
  puts "top views $corner $check: $verdict"
  exit [expr {[llength $faults] ? 1 : 0}]
}

file mkdir [file dirname $summary]
set file [open $summary w]
puts $file "$corner $check FAIL the session did not finish"
close $file

# INPUTS
foreach path [list $view $::env(CHECK_FLAT) {*}$::env(CHECK_SDC)] {
  if {![file readable $path]} {
    fault "missing $path"
  }
}
if {[llength $faults]} {
  finish
}

source flow/common/kit.tcl
source scripts/port_slacks.tcl
read_kit_libs $corner
read_liberty $view

# WRAPPER
# One instance of the view, with the block's own ports.
set cell [lindex [get_lib_cells -quiet afd_top_$corner/afd_top] 0]
if {$cell eq ""} {
  fault "$view holds no cell afd_top in a library afd_top_$corner"
  finish
}
set names {}
set declarations {}
set connections {}
set bits {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  set direction [sta::liberty_port_direction $port]
  if {$direction ni {input output}} {
    continue
  }
  set name [get_name $port]
  set range ""
  if {[$port is_bus]} {
    set indices {}
    set members [$port member_iterator]
    while {[$members has_next]} {
      set member [get_name [$members next]]
      regexp {\[(\d+)\]$} $member -> index
      lappend indices $index
      dict set bits $member $direction
    }
    $members finish
    set range "\[[lindex $indices 0]:[lindex $indices end]\] "
  } else {
    dict set bits $name $direction
  }
  lappend names $name
  lappend declarations "  $direction $range$name;"
  lappend connections "    .$name\($name\)"
}
$ports finish

file mkdir [file dirname $wrapper]
set file [open $wrapper w]
puts $file "module afd_top_wrapper ([join $names {, }]);"
puts $file [join $declarations \n]
puts $file "  afd_top u_afd_top ("
puts $file [join $connections ",\n"]
puts $file "  );"
puts $file "endmodule"
close $file

read_verilog $wrapper
if {![link_design afd_top_wrapper]} {
  fault "the wrapper does not link"
  finish
}

# ABSTRACT
# The LEF must have a pin of the same direction for every port bit of the
# view, both supplies, obstructions on M1 to M7 over the whole outline but
# the north-east keep-out, and nothing in the keep-out, which is the largest
# square at that corner clear of every shape. It must hold at least 5.5% of
# the outline.
set lines {}
if {[info exists ::env(CHECK_LEF)]} {
  set lef $::env(CHECK_LEF)
  if {![file readable $lef]} {
    fault "missing $lef"
    finish
  }
  set file [open $lef]
  set text [read $file]
  close $file
  if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $text -> width height]} {
    fault "$lef gives no SIZE"
    finish
  }
  set pins {}
  set shapes {}
  set section ""
  set layer ""
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^PIN\s+(\S+)} $line -> section]} {
      dict set pins $section {}
    } elseif {$line eq "OBS"} {
      set section OBS
    } elseif {[regexp {^DIRECTION\s+(\S+)\s*;} $line -> direction] && $section ni {"" OBS}} {
      dict set pins $section [string tolower $direction]
    } elseif {[regexp {^USE\s+(POWER|GROUND)\s*;} $line -> use] && $section ni {"" OBS}} {
      dict set pins $section [string tolower $use]
    } elseif {[regexp {^LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      dict lappend shapes [expr {$section eq "OBS" ? "OBS" : "PIN"}] [list $layer $x0 $y0 $x1 $y1]
    }
  }
  dict for {name direction} $bits {
    if {![dict exists $pins $name]} {
      fault "the LEF has no pin $name"
    } elseif {[dict get $pins $name] ne $direction} {
      fault "the LEF's pin $name is [dict get $pins $name], the view's port $direction"
    }
  }
  foreach {name use} {VDD power VSS ground} {
    if {![dict exists $pins $name] || [dict get $pins $name] ne $use} {
      fault "the LEF has no $use pin $name"
    }
  }
  set signal_pins [llength [lmap {name use} $pins {expr {$use in {input output} ? $name : [continue]}}]]
  if {$signal_pins != [dict size $bits]} {
    fault "the LEF has $signal_pins signal pins, the view [dict size $bits] port bits"
  }
  set side [expr {min($width, $height)}]
  foreach shape [concat {*}[dict values $shapes]] {
    lassign $shape layer x0 y0 x1 y1
    set side [expr {min($side, max($width - $x1, $height - $y1))}]
  }
  set share [expr {100.0 * $side * $side / ($width * $height)}]
  lappend lines [format "abstract %.3f x %.3f um, %d signal pins, keep-out %.3f um square open on every layer (%.2f%% of the outline)" \
    $width $height $signal_pins $side $share]
  if {$share < 5.5} {
    fault [format "the LEF leaves %.2f%% of the outline open at the north-east corner, not the keep-out" $share]
    set levels {}
  } else {
    set levels {1 2 3 4 5 6 7}
  }
  foreach level $levels {
    set area 0.0
    foreach shape [expr {[dict exists $shapes OBS] ? [dict get $shapes OBS] : {}}] {
      lassign $shape layer x0 y0 x1 y1
      if {$layer eq "M$level"} {
        set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
      }
    }
    if {$area < 0.999 * ($width * $height - $side * $side)} {
      fault [format "the LEF's obstructions on M%d cover %.0f um2, not the outline less the keep-out" $level $area]
    }
  }
}

# FLAT TIMING
if {[catch {read_port_slacks $::env(CHECK_FLAT)} flat]} {
  fault $flat
  finish
}
lassign $flat flat_slacks references

# PORT BUDGETS
# The constraints count each budget from the register nearest the mean clock
# arrival, which at_mean_arrival finds. The wrapper has no register, and its
# only clock pin is the view's, ahead of the block's clock tree. Each port
# delay is therefore set against the ideal clock, moved by the arrival at the
# flat timing's reference register, late for -max and early for -min as that
# timing takes it.
rename ::set_input_delay ::constraints_set_input_delay
rename ::set_output_delay ::constraints_set_output_delay
proc ::set_input_delay {args} {
  port_delay input $args
}
proc ::set_output_delay {args} {
  port_delay output $args
}

proc port_delay {direction words} {
  global references
  set clock ""
  set sides {}
  set add {}
  set rest {}
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    switch -- $word {
      -clock {
        set clock [lindex $words [incr i]]
      }
      -reference_pin {
        incr i
      }
      -max - -min {
        lappend sides [string range $word 1 end]
      }
      -add_delay {
        set add -add_delay
      }
      default {
        lappend rest $word
      }
    }
  }
  if {[llength $rest] != 2 || ![string is double -strict [lindex $rest 0]]} {
    error "set_${direction}_delay $words: the check reads only -clock, -reference_pin, -max, -min and -add_delay"
  }
  if {![dict exists $references $clock]} {
    error "the flat timing gives no reference register for clock '$clock'"
  }
  lassign $rest delay objects
  lassign [dict get $references $clock] early late
  if {![llength $sides]} {
    set sides {max min}
  }
  foreach side $sides {
    set arrival [expr {$side eq "max" ? $late : $early}]
    set value [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
    constraints_set_${direction}_delay -clock $clock -$side {*}$add $value $objects
  }
}

# CONSTRAINTS
set ::clock_tree_built 1
if {[catch {read_sdc_strict $::env(CHECK_SDC)} message]} {
  fault $message
  finish
}
set_propagated_clock [all_clocks]

# COMPARISON
set view_slacks [port_slacks $check]
set paths [file rootname $summary].rpt
set file [open $paths w]
puts $file [join [lmap value [dict values $view_slacks] {lindex $value 3}] \n]
close $file

dict for {clock reference} $references {
  lappend lines [format "%s budgets count from %s, %.1f ps early and %.1f ps late" $clock [lindex $reference 2] {*}[lrange $reference 0 1]]
}
lappend lines [format "%-10s %-5s %9s %9s %9s" group clock view flat difference]
dict for {key value} $flat_slacks {
  lassign $key group clock kind
  if {$kind ne $check} {
    continue
  }
  set flat [lindex $value 0]
  if {![dict exists $view_slacks $key]} {
    lappend lines [format "%-10s %-5s %9s %9.1f" $group $clock none $flat]
    fault "$group $clock: the view times no $check path where flat timing has $flat ps"
    continue
  }
  set slack [lindex [dict get $view_slacks $key] 0]
  set difference [expr {$slack - $flat}]
  lappend lines [format "%-10s %-5s %9.1f %9.1f %+9.1f" $group $clock $slack $flat $difference]
  if {abs($difference) > $tolerance} {
    fault [format "%s %s: the view's %s slack %.1f ps differs from flat timing's %.1f ps by %+.1f ps, more than %s ps" \
      $group $clock $check $slack $flat $difference $tolerance]
  }
}
dict for {key value} $view_slacks {
  if {![dict exists $flat_slacks $key]} {
    fault "[join $key { }]: the view times a path that flat timing does not have"
  }
}
dict for {group spec} $::port_groups {
  if {![llength [dict filter $view_slacks key [list $group * $check]]]} {
    fault "$group: no $check path is timed through the view"
  }
}
finish $lines
