source flow/common/kit.tcl
set_thread_count 4
read_kit_lefs
read_lef $::env(SLICE_LEF)
read_kit_libs $::env(CORNER)
read_liberty [string map [list %c $::env(CORNER)] $::env(SLICE_LIBS)]
read_db $::env(RESULTS)/final/afd_top.odb
source $kit/setRC.tcl

# One corner a session and no drive constraints, as for the slice. The clock
# port's driving cell would enter every arc, and with several corners loaded
# every view gets the slow clock-to-output.
set ::clock_tree_built 1
read_sdc_strict $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# The views must follow flat sign-off timing, so the timer takes the settings
# that make it time gates as the sign-off timer does.
source $::env(VIEW_TIMER_SETTINGS)

# A revision that shares another's database writes its views apart.
set views $::env(RESULTS)/views
if {[info exists ::env(VIEWS)]} {
  set views $::env(VIEWS)
}
file mkdir $views
write_timing_model -library_name afd_top_$::env(CORNER) $views/afd_top_$::env(CORNER).lib

if {$::env(CORNER) ne "SS"} {
  exit
}

# KEEP-OUT
# The square is the placement blockage at the north-east corner of the die,
# with routing obstructions of the same box.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set keepout {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage getInstance] eq "NULL" && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    lappend keepout $box
  }
}
if {[llength $keepout] != 1} {
  error "[llength $keepout] placement blockages reach the north-east corner of the die, expected the keep-out alone"
}
set keepout [lindex $keepout 0]
set keepout_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] == [$keepout xMin] && [$box yMin] == [$keepout yMin] && [$box xMax] == [$keepout xMax] && [$box yMax] == [$keepout yMax]} {
    lappend keepout_layers [[$box getTechLayer] getName]
  }
}
set keepout_layers [lsort -unique $keepout_layers]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $keepout_layers} {
    error "the keep-out has no routing obstruction on $layer"
  }
}
lassign [lmap value [list [$keepout xMin] [$keepout yMin] [$die xMax] [$die yMax]] {expr {$value / double($units)}}] \
  keepout_x keepout_y width height
puts [format "views: keep-out %.3f %.3f to %.3f %.3f um, obstructed on %s" $keepout_x $keepout_y $width $height $keepout_layers]

# ABSTRACT
# With -bloat_occupied_layers every layer in use is obstructed over the whole
# die, the keep-out included, and the block's own obstructions there also go
# into the abstract. The keep-out is held for the chip's monitor and its
# wiring, so each whole-die obstruction is rewritten as the die less the
# square, and the abstract is refused if any other shape reaches into it.
set bloated $views/afd_top_bloated.lef
write_abstract_lef -bloat_occupied_layers $bloated

set file [open $bloated]
set lines [split [read $file] \n]
close $file
set whole [format "RECT 0 0 %s %s ;" [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]
set opened 0
set section ""
set output {}
foreach line $lines {
  set text [string trim $line]
  if {$text eq "OBS"} {
    set section obs
  } elseif {[regexp {^PIN (\S+)} $text -> pin]} {
    set section $pin
  } elseif {[regexp {^END} $text]} {
    set section [expr {$section eq "obs" ? "" : $section}]
  }
  if {$section eq "obs" && [regsub -all {\s+} $text " "] eq $whole} {
    set indent [string range $line 0 [expr {[string first RECT $line] - 1}]]
    lappend output [format "%sRECT 0 0 %.3f %.3f ;" $indent $width $keepout_y]
    lappend output [format "%sRECT 0 %.3f %.3f %.3f ;" $indent $keepout_y $keepout_x $height]
    incr opened
    continue
  }
  if {[regexp {RECT\s+\S+\s+\S+\s+(\S+)\s+(\S+)} $text -> x1 y1] && $x1 > $keepout_x && $y1 > $keepout_y} {
    error "abstract: a shape of [expr {$section eq "obs" ? "the obstructions" : "pin $section"}] reaches into the keep-out: $text"
  }
  lappend output $line
}
if {!$opened} {
  error "abstract: no whole-die obstruction found in $bloated"
}

set file [open $views/afd_top.lef w]
puts -nonewline $file [join $output \n]
close $file
file delete $bloated
puts "views: keep-out left open on $opened layers of the abstract"
