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

# TARGETS
if {$level eq "afd_slice"} {
  set top_layer 6
  set utilization_target 53.0
  set expected_chains {{scan_in[0] scan_out[0] clk} {scan_in[1] scan_out[1] clk} {scan_in[2] scan_out[2] clk} {scan_in[3] scan_out[3] clk}}
} else {
  set top_layer 7
  set expected_chains {{scan_in[32] scan_out[32] clk} {scan_in[33] scan_out[33] clk} {scan_in[34] scan_out[34] clk} {scan_in[35] scan_out[35] hclk}}
}
set utilization_tolerance 2.0
set keepout_share 6.0
set keepout_tolerance 0.5
set gap_limit 12.0

# UTILIZATION
# Cells, taps and macros over the core, the core being the rows' extent.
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
set core_area [expr {[um [expr {$core_x1 - $core_x0}]] * [um [expr {$core_y1 - $core_y0}]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
puts [format "%s: core %.3f x %.3f um, utilization %.2f%%, %d instances" $level \
  [um [expr {$core_x1 - $core_x0}]] [um [expr {$core_y1 - $core_y0}]] $utilization [llength [$block getInsts]]]
if {[info exists utilization_target] && abs($utilization - $utilization_target) > $utilization_tolerance} {
  fault [format "utilization %.2f%% is not within %.1f points of %.1f%%" $utilization $utilization_tolerance $utilization_target]
}

# MACROS
proc inside_core {box} {
  return [expr {[$box xMin] >= $::core_x0 && [$box yMin] >= $::core_y0 && [$box xMax] <= $::core_x1 && [$box yMax] <= $::core_y1}]
}

set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks $inst
  }
}
foreach inst $blocks {
  set box [$inst getBBox]
  if {![inside_core $box]} {
    fault "[name_of $inst] is not inside the core"
  }
  foreach other $blocks {
    if {$other eq $inst || [$other getId] < [$inst getId]} {
      continue
    }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      fault "[name_of $inst] overlaps [name_of $other]"
    }
  }
}

# Slice macros stand in a west and an east column flush with the core, each
# with its pin edge towards the centre, tables at the south end, and the two
# macros of a sketch row at one height.
if {$level eq "afd_slice"} {
  set flush [expr {round(0.05 * $units)}]
  set columns [dict create west {} east {}]
  foreach inst $blocks {
    set name [name_of $inst]
    set box [$inst getBBox]
    if {abs([$box xMin] - $core_x0) <= $flush} {
      set column west
    } elseif {abs([$box xMax] - $core_x1) <= $flush} {
      set column east
    } else {
      fault "$name is in neither macro column"
      continue
    }
    dict lappend columns $column [list [$box yMin] $name]
    set pins_x 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        set pin_box [$iterm getBBox]
        set pins_x [expr {$pins_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
        incr pins
      }
    }
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set facing [expr {$pins_x / $pins > $centre ? "east" : "west"}]
    if {($column eq "west" && $facing ne "east") || ($column eq "east" && $facing ne "west")} {
      fault "$name has the wrong orientation ([$inst getOrient]): its pins face $facing in the $column column"
    }
    if {[regexp {u_row\[(\d+)\]\.u_sketch\.u_sram_(low|high)} $name -> row half]} {
      dict set sketch_y $row $half [$box yMin]
      if {($half eq "low") != ($column eq "west")} {
        fault "$name is in the $column column"
      }
    }
  }
  foreach {column table} {west fair_table east state_table} {
    set lowest [lindex [lsort -integer -index 0 [dict get $columns $column]] 0 1]
    if {![string match *$table* $lowest]} {
      fault "the $column column starts with $lowest, not the $table"
    }
  }
  if {[info exists sketch_y]} {
    dict for {row halves} $sketch_y {
      if {[dict size $halves] != 2 || [dict get $halves low] != [dict get $halves high]} {
        fault "the macros of sketch row $row are not side by side"
      }
    }
  }
}

# PINS
proc pin_box {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    fault "no port $name"
    return {}
  }
  set box [$bterm getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc pin_edge {name} {
  set box [pin_box $name]
  if {![llength $box]} {
    return none
  }
  lassign $box x0 y0 x1 y1
  if {$y0 <= [$::die yMin]} { return south }
  if {$y1 >= [$::die yMax]} { return north }
  if {$x0 <= [$::die xMin]} { return west }
  if {$x1 >= [$::die xMax]} { return east }
  return inside
}

proc bus_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend group [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# The ports of one group lie on the edge, in the given order from the west,
# and within the span if one is given.
proc check_pin_row {names edge {from {}} {to {}}} {
  set last -1e12
  foreach name $names {
    set side [pin_edge $name]
    if {$side ne $edge} {
      fault "pin $name is on the $side edge, not the $edge edge"
      continue
    }
    lassign [pin_box $name] x0 y0 x1 y1
    if {$x0 <= $last} {
      fault "pin $name is out of order on the $edge edge"
    }
    if {$from ne {} && ($x0 < $from || $x1 > $to)} {
      fault "pin $name lies outside its span [um $from] to [um $to] um"
    }
    set last $x0
  }
}

set placed {}
if {$level eq "afd_slice"} {
  set south [bus_order {desc_valid desc_sig* desc_queue* desc_len* desc_tag* dec_valid dec_drop dec_tag*}]
  check_pin_row $south south
  set placed $south
} else {
  set slices {}
  foreach inst $blocks {
    if {[regexp {^u_slice(\d+)$} [name_of $inst] -> pipe]} {
      dict set slices $pipe $inst
    }
  }
  dict for {pipe inst} $slices {
    set box [$inst getBBox]
    set south [bus_order [list desc${pipe}_valid desc${pipe}_sig* desc${pipe}_queue* desc${pipe}_len* desc${pipe}_tag* \
      dec${pipe}_valid dec${pipe}_drop dec${pipe}_tag*]]
    check_pin_row $south south [$box xMin] [$box xMax]
    lappend placed {*}$south
  }
  foreach name [bus_order depth_*] {
    if {[pin_edge $name] ne "west"} {
      fault "pin $name is on the [pin_edge $name] edge, not the west edge"
    }
    lappend placed $name
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in $placed} {
    continue
  }
  if {[pin_edge $name] ne "north"} {
    fault "pin $name is on the [pin_edge $name] edge, not the north edge"
  }
}

# SLICE ROW AND KEEP-OUT
if {$level eq "afd_top"} {
  set previous {}
  dict for {pipe inst} [lsort -stride 2 -integer -index 0 $slices] {
    set box [$inst getBBox]
    if {$previous ne {}} {
      set gap [um [expr {[$box xMin] - [$previous xMax]}]]
      if {$gap < 0 || $gap > $gap_limit} {
        fault [format "gap of %.3f um west of u_slice%d, not within 0 to %.1f um" $gap $pipe $gap_limit]
      }
      if {[$box yMin] != [$previous yMin]} {
        fault "u_slice$pipe is not in one row with its neighbour"
      }
    }
    set previous $box
  }
  if {[dict size $slices] != 8} {
    fault "[dict size $slices] slices, not 8"
  }

  set keepout {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      set keepout $box
    }
  }
  if {$keepout eq {}} {
    fault "no placement blockage holds the north-east corner"
  } else {
    lassign [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]] kx0 ky0 kx1 ky1
    set side_x [um [expr {$kx1 - $kx0}]]
    set side_y [um [expr {$ky1 - $ky0}]]
    set share [expr {100.0 * $side_x * $side_y / ([um [$die dx]] * [um [$die dy]])}]
    puts [format "%s: keep-out %.3f x %.3f um, %.2f%% of the die" $level $side_x $side_y $share]
    if {abs($side_x - $side_y) > 0.5} {
      fault "the keep-out is not square"
    }
    if {abs($share - $keepout_share) > $keepout_tolerance} {
      fault [format "the keep-out is %.2f%% of the die, not %.1f%%" $share $keepout_share]
    }
    proc in_keepout {box} {
      return [expr {[$box xMax] > $::kx0 && [$box xMin] < $::kx1 && [$box yMax] > $::ky0 && [$box yMin] < $::ky1}]
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      set covered 0
      foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
          set covered 1
        }
      }
      if {!$covered} {
        fault "no routing blockage on $layer covers the keep-out"
      }
    }
    foreach inst [$block getInsts] {
      if {[in_keepout [$inst getBBox]]} {
        fault "[name_of $inst] lies in the keep-out"
      }
    }
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [in_keepout $box]} {
            fault "supply wire of [$net getName] on [[$box getTechLayer] getName] runs in the keep-out"
            break
          }
        }
      }
    }
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[in_keepout [$bterm getBBox]]} {
        fault "pin [$bterm getName] lies in the keep-out"
      }
    }
  }
}

# SCAN CHAINS
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq {}} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Nets are compared at their source, through the buffers and inverter pairs
# that repair added. An odd number of inverters gives no source, so the link
# counts as broken.
proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  return [expr {$iterm eq "NULL" ? "NULL" : [source_net [$iterm getNet]]}]
}

proc source_net {net} {
  set inverted 0
  while {$net ne "NULL"} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {}} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match BUF* $master]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [expr {$inverted ? "NULL" : $net}]
}

set chains {}
set channel [open $::env(CHECK_CHAINS)]
foreach line [split [read $channel] \n] {
  if {[regexp {^chain (\S+) (\S+) (\S+) (\d+)} $line -> scan_in scan_out clock length]} {
    lappend chains [list $scan_in $scan_out $clock $length]
    set members($scan_in) {}
  } elseif {[regexp {^\s+(\S+)} $line -> name]} {
    lappend members($scan_in) $name
  }
}
close $channel

set found {}
set expected {}
foreach chain $chains {
  lappend found [join [lrange $chain 0 2]]
}
foreach chain $expected_chains {
  lappend expected [join $chain]
}
if {[lsort $found] ne [lsort $expected]} {
  fault "the chains are [join [lsort $found] {, }], not [join [lsort $expected] {, }]"
}

set in_chain {}
foreach chain $chains {
  lassign $chain scan_in scan_out clock length
  if {[llength $members($scan_in)] != $length} {
    fault "chain $scan_in lists [llength $members($scan_in)] flops, not $length"
  }
  set port [$block findBTerm $scan_in]
  set previous [expr {$port eq "NULL" ? "NULL" : [source_net [$port getNet]]}]
  set last {}
  foreach name $members($scan_in) {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $name]
    }
    if {$inst eq "NULL"} {
      fault "chain $scan_in names $name, which is not in the layout"
      continue
    }
    if {[dict exists $in_chain $name]} {
      fault "$name is in chains [dict get $in_chain $name] and $scan_in"
    }
    dict set in_chain $name $scan_in
    if {$previous eq "NULL" || [net_of $inst SI] ne $previous} {
      fault "$name in chain $scan_in does not shift from the flop before it"
    }
    set source [clock_source [$inst findITerm CLK]]
    if {$source ne $clock} {
      fault "$name in the $clock chain $scan_in is clocked by $source"
    }
    set previous [net_of $inst QN]
    set last $name
  }
  if {[string match {*.meta$*} $last]} {
    fault "chain $scan_in ends on the synchronizer stage $last"
  }
  set out [$block findBTerm $scan_out]
  if {$out eq "NULL" || [source_net [$out getNet]] ne $previous} {
    fault "chain $scan_in does not end on $scan_out"
  }
}

# Every flop is in exactly one chain, but for synchronizer first stages,
# flops with an asynchronous reset, which the kit's scan flops cannot replace,
# and spare flops, whose clock is tied.
set scan_flops 0
set plain_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [name_of $inst]
  if {[string match spare_* $name] && [regexp {^(DFF|SDF)} $master]} {
    incr spare_flops
    if {[dict exists $in_chain $name]} {
      fault "spare flop $name is in a chain"
    }
  } elseif {[string match SDFH* $master]} {
    incr scan_flops
    if {![dict exists $in_chain $name]} {
      fault "scan flop $name is in no chain"
    }
  } elseif {[regexp {^(DFF|SDF)} $master]} {
    incr plain_flops
    if {![string match {*.meta$*} $name] && ![string match DFFASR* $master]} {
      fault "flop $name ($master) is not a scan flop"
    }
  }
}
puts "$level: [llength $chains] chains of $scan_flops scan flops, $plain_flops plain flops and $spare_flops spare flops left out"

# ROUTING LAYERS
set signal_top 0
set supply_pins 0
foreach script [glob flow/$level/*.tcl] {
  set channel [open $script]
  set text [read $channel]
  close $channel
  foreach {-> high} [regexp -all -inline {set_routing_layers -signal M\d-M(\d)} $text] {
    set signal_top [expr {max($signal_top, $high)}]
  }
  foreach {-> layer} [regexp -all -inline {define_pdn_grid[^\n]*-pins M(\d)} $text] {
    set supply_pins [expr {max($supply_pins, $layer)}]
  }
}
if {$signal_top != $top_layer} {
  fault "the flow routes signals up to M$signal_top, not M$top_layer"
}
if {$supply_pins != $top_layer} {
  fault "the flow puts the supply pins on M$supply_pins, not M$top_layer"
}
proc layer_number {layer} {
  return [expr {[regexp {^M(\d)$} [$layer getName] -> number] ? $number : 0}]
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [layer_number [$box getTechLayer]] > $top_layer} {
        fault "supply wire of [$net getName] on [[$box getTechLayer] getName]"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[layer_number [$box getTechLayer]] > $top_layer} {
        fault "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}

# VERDICT
foreach text $faults {
  puts "FAIL $level: $text"
}
if {[llength $faults]} {
  puts "check_floorplan: $level fails with [llength $faults] faults"
  exit 1
}
puts "check_floorplan: $level passes"
