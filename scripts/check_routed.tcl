foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set level $::env(CHECK_LEVEL)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set faults {}

proc fault {text} {
  lappend ::faults $text
}

proc um {value} {
  return [expr {$value / $::units}]
}

proc name_of {object} {
  return [string map {\\ {}} [$object getName]]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}

proc layer_number {layer} {
  return [expr {[regexp {^M(\d+)$} [$layer getName] -> number] ? $number : 0}]
}

# TARGETS
if {$level eq "afd_slice"} {
  set top_layer 6
  set utilization_low 51.0
  set utilization_high 55.0
} elseif {$level eq "afd_top"} {
  set top_layer 7
  set channel_limit 12.0
} else {
  puts "check_routed: no targets for level $level"
  exit 2
}

# SLICES AND KEEP-OUT
set slices {}
set keepout {}
if {$level eq "afd_top"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^u_slice(\d+)$} [name_of $inst] -> pipe]} {
      dict set slices $pipe [$inst getBBox]
    }
  }
  if {[dict size $slices] != 8} {
    fault "[dict size $slices] slices, not 8"
  }

  set previous {}
  set channels {}
  dict for {pipe box} [lsort -stride 2 -integer -index 0 $slices] {
    if {$previous ne {}} {
      set channel [um [expr {[$box xMin] - [$previous xMax]}]]
      lappend channels [format %.3f $channel]
      if {$channel < 0 || $channel > $channel_limit} {
        fault [format "channel of %.3f um west of u_slice%d, not within 0 to %.1f um" $channel $pipe $channel_limit]
      }
    }
    set previous $box
  }
  puts "$level: channels between slices [join $channels {, }] um (limit $channel_limit um)"

  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$keepout eq {}} {
    fault "no placement blockage holds the north-east corner"
  } else {
    lassign $keepout kx0 ky0 kx1 ky1
    puts [format "%s: keep-out from (%.3f, %.3f) to (%.3f, %.3f) um" $level [um $kx0] [um $ky0] [um $kx1] [um $ky1]]
  }
}

# INSTANCES
# Fillers and decaps (class CORE SPACER) count in the keep-out but not in the
# utilization, which is taken as at placement: cells, taps and macros over the
# rows.
set used 0.0
set in_keepout {}
set in_slices {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {$keepout ne {} && [overlaps $box {*}$keepout]} {
    lappend in_keepout [name_of $inst]
  }
  if {[$master isBlock]} {
    if {$level eq "afd_slice"} {
      set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    continue
  }
  if {$level eq "afd_slice" && [$master getType] ne "CORE_SPACER"} {
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  dict for {pipe slice_box} $slices {
    if {[overlaps $box [$slice_box xMin] [$slice_box yMin] [$slice_box xMax] [$slice_box yMax]]} {
      lappend in_slices "[name_of $inst] in u_slice$pipe"
    }
  }
}
foreach name [lrange $in_keepout 0 4] {
  fault "instance $name lies in the keep-out"
}
foreach text [lrange $in_slices 0 4] {
  fault "top-level instance $text"
}
if {[llength $in_keepout] > 5} {
  fault "[expr {[llength $in_keepout] - 5}] more instances lie in the keep-out"
}
if {[llength $in_slices] > 5} {
  fault "[expr {[llength $in_slices] - 5}] more top-level instances lie inside slices"
}
if {$level eq "afd_top"} {
  puts "$level: [llength $in_keepout] instances in the keep-out, [llength $in_slices] top-level instances inside slices"
}

if {$level eq "afd_slice"} {
  set core_x0 1e12
  set core_y0 1e12
  set core_x1 -1e12
  set core_y1 -1e12
  foreach row [$block getRows] {
    set box [$row getBBox]
    set core_x0 [expr {min($core_x0, [$box xMin])}]
    set core_y0 [expr {min($core_y0, [$box yMin])}]
    set core_x1 [expr {max($core_x1, [$box xMax])}]
    set core_y1 [expr {max($core_y1, [$box yMax])}]
  }
  if {$core_x1 <= $core_x0} {
    fault "the layout has no rows"
  } else {
    set core_area [expr {[um [expr {$core_x1 - $core_x0}]] * [um [expr {$core_y1 - $core_y0}]]}]
    set utilization [expr {100.0 * $used / $core_area}]
    puts [format "%s: utilization %.2f%% of a %.1f um2 core (limits %.1f%% to %.1f%%)" $level $utilization $core_area $utilization_low $utilization_high]
    if {$utilization < $utilization_low || $utilization > $utilization_high} {
      fault [format "utilization %.2f%% is outside %.1f%% to %.1f%%" $utilization $utilization_low $utilization_high]
    }
  }
}

# SIGNAL WIRING
# A via counts on its upper layer.
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set highest 0
set above {}
set wired_in_keepout {}
set wired_nets 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr wired_nets
  set net_top 0
  set net_in_keepout {}
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set layer [expr {$via eq "NULL" ? [[$shape getVia] getTopLayer] : [$via getTopLayer]}]
      } else {
        set layer [$shape getTechLayer]
      }
      set net_top [expr {max($net_top, [layer_number $layer])}]
      if {$keepout ne {} && $net_in_keepout eq {} && [overlaps $shape {*}$keepout]} {
        set net_in_keepout [format "%s on %s at (%.3f, %.3f)" [$layer getName] [expr {[$shape isVia] ? "a via" : "a wire"}] \
          [um [$shape xMin]] [um [$shape yMin]]]
      }
    }
  }
  set highest [expr {max($highest, $net_top)}]
  if {$net_top > $top_layer} {
    lappend above "[name_of $net] reaches M$net_top"
  }
  if {$net_in_keepout ne {}} {
    lappend wired_in_keepout "[name_of $net]: $net_in_keepout"
  }
}
if {!$wired_nets} {
  fault "no signal net is routed"
}
foreach text [lrange $above 0 4] {
  fault "signal net $text, above M$top_layer"
}
if {[llength $above] > 5} {
  fault "[expr {[llength $above] - 5}] more signal nets route above M$top_layer"
}
foreach text [lrange $wired_in_keepout 0 4] {
  fault "signal net $text in the keep-out"
}
if {[llength $wired_in_keepout] > 5} {
  fault "[expr {[llength $wired_in_keepout] - 5}] more signal nets route in the keep-out"
}
puts "$level: $wired_nets routed signal nets on M1 to M$highest (limit M$top_layer)"

# SUPPLY WIRING
set supply_highest 0
set supply_in_keepout 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        set layer [expr {$via eq "NULL" ? [[$box getBlockVia] getTopLayer] : [$via getTopLayer]}]
      } else {
        set layer [$box getTechLayer]
      }
      set supply_highest [expr {max($supply_highest, [layer_number $layer])}]
      if {$keepout ne {} && [overlaps $box {*}$keepout]} {
        incr supply_in_keepout
        if {$supply_in_keepout == 1} {
          fault [format "supply net %s has a shape on %s in the keep-out at (%.3f, %.3f)" [$net getName] [$layer getName] \
            [um [$box xMin]] [um [$box yMin]]]
        }
      }
    }
  }
}
if {$supply_highest > $top_layer} {
  fault "the supply reaches M$supply_highest, above M$top_layer"
}
puts "$level: supply on M1 to M$supply_highest, $supply_in_keepout supply shapes in the keep-out"
if {$keepout ne {}} {
  puts "$level: [llength $wired_in_keepout] signal nets in the keep-out"
}

# VERDICT
foreach text $faults {
  puts "FAIL $level: $text"
}
if {[llength $faults]} {
  puts "check_routed: $level fails with [llength $faults] faults"
  exit 1
}
puts "check_routed: $level passes"
