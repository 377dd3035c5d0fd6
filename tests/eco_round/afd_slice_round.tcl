source eco/round.tcl
open_round afd_slice
begin_edits

# WORST PATH AT SS
set block [ord::get_db_block]
set path [lindex [find_timing_paths -path_delay max -scene SS -group_path_count 1] 0]
set start [get_full_name [get_property $path startpoint]]
set end [get_full_name [get_property $path endpoint]]
set worst [get_property $path slack]
puts [format "worst path at SS: %s -> %s, %.1f ps" $start $end $worst]

# Drivers with output pin and load count
set drivers {}
set path_pins {}
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  lappend path_pins [get_full_name $pin]
  if {[get_property $pin direction] eq "output"} {
    set count [llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
    lappend drivers [list [get_full_name [get_property $pin instance]] [get_full_name $pin] $count]
  }
}

proc loads_of {pin} {
  return [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == input"]
}

proc path_load {loads} {
  foreach load $loads {
    if {[get_full_name $load] in $::path_pins} {
      return [get_full_name $load]
    }
  }
  error "no load on the worst path"
}

# RESIZE
# The slowest data cell of the path that has a stronger drive of its function
# and flavour on a wider master takes the next such drive.
set pattern {^(\w+?)x(\d+)(f?)(_ASAP7_75t_\w+)$}
set drives {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![regexp $pattern $name -> function drive variant flavour]} {
      continue
    }
    set usable 1
    foreach dont $::env(DONT_USE_CELLS) {
      if {[string match $dont $name]} {
        set usable 0
      }
    }
    if {$usable} {
      lappend drives [list $name $function$variant$flavour $drive [$master getWidth]]
    }
  }
}
set drives [lsort -integer -index 2 $drives]
set resized ""
foreach stage [path_stages $path] {
  lassign $stage name cell pin delay
  if {![regexp $pattern $cell -> function drive variant flavour]} {
    continue
  }
  set width [[[ord::get_db] findMaster $cell] getWidth]
  foreach candidate $drives {
    lassign $candidate stronger kind stronger_drive stronger_width
    if {$kind eq "$function$variant$flavour" && $stronger_drive > $drive && $stronger_width > $width} {
      set resized $name
      break
    }
  }
  if {$resized ne ""} {
    break
  }
}
if {$resized eq ""} {
  error "no cell of the worst path has a stronger drive on a wider master"
}
set before [slack_through $pin $end]
replace_cell [get_cells $resized] $stronger
set after [slack_through $pin $end]
lappend ::round_changes [list resized $resized $cell $stronger $start $end $before $after]
puts [format "resize %s %s -> %s (%.1f ps stage): path %.1f to %.1f ps" $resized $cell $stronger $delay $before $after]

# BUFFER
# The net of the path with the most loads keeps the path's own load and every
# load with less than 50 ps of setup slack at SS. A buffer of the base flavour
# takes the others, which can bear its delay. Both names are given, because
# OpenROAD's insert_buffer crashes without them.
lassign [lindex [lsort -integer -decreasing -index 2 $drivers] 0] buffered_driver buffered_pin
set net [get_full_name [get_nets -of_objects [get_pins $buffered_pin]]]
set loads [loads_of $buffered_pin]
set kept [path_load $loads]
set buffered {}
foreach load $loads {
  if {[get_full_name $load] ne $kept && [get_property $load slack_max] >= 50.0} {
    lappend buffered $load
  }
}
set before [slack_through $kept $end]
set buffer [get_full_name [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $buffered -buffer_name eco_buffer -net_name eco_buffer_net]]
set after [slack_through $kept $end]
lappend ::round_changes [list added $buffer - BUFx2_ASAP7_75t_R $start $end $before $after]
puts [format "buffer %s on %s (%d loads) takes %d: path %.1f to %.1f ps" $buffer $net [llength $loads] [llength $buffered] $before $after]

# CLONE
# The gate of the path with the most loads is copied, with its master and
# inputs, and the copy takes the half of its loads with the most setup slack
# at SS. The path's own load stays on the original. The copy starts at the
# middle of its loads.
set gates {}
foreach driver $drivers {
  lassign $driver inst pin count
  if {$inst ni [list $resized $buffered_driver] && ![regexp {^(DFF|SDF|ICG)} [get_property [get_cells $inst] ref_name]]} {
    lappend gates $driver
  }
}
lassign [lindex [lsort -integer -decreasing -index 2 $gates] 0] gate output count
set loads [loads_of $output]
set kept [path_load $loads]
set ranked {}
foreach load $loads {
  if {[get_full_name $load] ne $kept} {
    lappend ranked [list [get_full_name $load] [get_property $load slack_max]]
  }
}
set ranked [lsort -real -decreasing -index 1 $ranked]
set taken [lrange $ranked 0 [expr {[llength $loads] / 2 - 1}]]
set before [slack_through $kept $end]
set original [$block findInst $gate]
set clone [odb::dbInst_create $block [$original getMaster] eco_clone]
set clone_net [odb::dbNet_create $block eco_clone_net]
foreach iterm [$original getITerms] {
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$iterm isOutputSignal]} {
    [$clone findITerm [[$iterm getMTerm] getName]] connect $clone_net
  } elseif {[$iterm getNet] ne "NULL"} {
    [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
  }
}
set x 0
set y 0
foreach item $taken {
  regexp {^(.*)/([^/]+)$} [lindex $item 0] -> inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  $iterm disconnect
  $iterm connect $clone_net
  lassign [[$block findInst $inst_name] getLocation] load_x load_y
  incr x $load_x
  incr y $load_y
}
$clone setLocation [expr {$x / [llength $taken]}] [expr {$y / [llength $taken]}]
$clone setPlacementStatus PLACED
set after [slack_through $kept $end]
lappend ::round_changes [list added eco_clone - [[$original getMaster] getName] $start $end $before $after]
puts [format "clone eco_clone of %s (%s, %d loads): takes %d (%s), path %.1f to %.1f ps" $gate [[$original getMaster] getName] \
  [llength $loads] [llength $taken] [join [lmap item $taken {lindex $item 0}] { }] $before $after]

finish_round afd_slice
