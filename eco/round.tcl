source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/corners.tcl
source flow/common/spares.tcl
source eco/classes.tcl

# OPEN
# A round starts from the previous round's database and the parasitics
# extracted from it, with setup timed at SS and hold at FF in one session.
# The pins of every net and the place of every cell are kept, to find what
# the edits touch.
proc open_round {design {lefs {}} {blocks {}}} {
  global kit
  set_thread_count 4
  read_kit_lefs
  foreach lef $lefs {
    read_lef $lef
  }
  read_kit_corners {SS FF} $blocks
  read_db $::env(ECO_START)/$design.odb
  foreach corner {SS FF} {
    read_spef -corner $corner [string map [list %c $corner] $::env(ECO_START_SPEF)]
  }
  set ::clock_tree_built 1
  read_sdc_strict $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
  set ::round_changes {}
  set ::round_pins [net_pins]
  set ::round_places [cell_places]
  set ::round_spares [spare_state]
  set ::round_session 0
  set ::round_start_hold [worst_slack -min -scene FF]
  puts [format "round start: setup %.1f ps at SS, hold %.1f ps at FF" [worst_slack -max -scene SS] $::round_start_hold]
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# EDITS THAT MOVE CELLS OR WIRES
# The router follows edits only inside an incremental session, so a round
# that adds cells, moves them or changes their footprint opens one before its
# first edit, and route_touched closes it. Flavour swaps need none: inside a
# session the router takes their nets' wires away, at the session's end.
proc begin_edits {} {
  global_route -start_incremental
  set ::round_session 1
}

# Masters of one size whose pins have the same shapes, as the threshold
# voltage flavours of a cell have.
proc same_footprint {from to} {
  set old [[ord::get_db] findMaster $from]
  set new [[ord::get_db] findMaster $to]
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    return 0
  }
  foreach mterm [$old getMTerms] {
    set other [$new findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return 0
    }
    set box [$mterm getBBox]
    set other_box [$other getBBox]
    foreach side {xMin yMin xMax yMax} {
      if {[$box $side] != [$other_box $side]} {
        return 0
      }
    }
  }
  return 1
}

# THRESHOLD VOLTAGE SWAPS
# The flavours share footprint and pins, so a swap moves no cell and no wire.
proc faster_flavour {master} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $master]} {
      return [string range $master 0 end-[string length $from]]$to
    }
  }
  return ""
}

proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|TAPCELL)} $master]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / $cells}]
}

# Cells of the path's data part, each with its output pin and stage delay,
# slowest first. Registers and macros stay as they are: they are sinks of
# the clock tree.
proc path_stages {path} {
  set stages {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      set inst [get_property $pin instance]
      set cell [get_property $inst ref_name]
      if {![regexp {^(DFF|SDF|ICG|fakeregfile)} $cell]} {
        lappend stages [list [get_full_name $inst] $cell [get_full_name $pin] [expr {$arrival - $previous}]]
      }
    }
    set previous $arrival
  }
  return [lsort -real -decreasing -index 3 $stages]
}

# The cells of every path to an endpoint within the window of the target,
# worst path first. The window reaches past the target because this timer
# and the sign-off's can rank an endpoint's paths differently by a few ps.
proc endpoint_stages {end target window} {
  set stages {}
  set paths [find_timing_paths -path_delay max -scene SS -to [pin_or_port $end] -slack_max [expr {$target + $window}] \
    -group_path_count 50 -endpoint_path_count 50 -unique_paths_to_endpoint]
  foreach path $paths {
    foreach stage [path_stages $path] {
      if {[lsearch -exact -index 0 $stages [lindex $stage 0]] < 0} {
        lappend stages [concat $stage [list [get_full_name [get_property $path startpoint]]]]
      }
    }
  }
  return $stages
}

proc slack_through {pin end} {
  set paths [find_timing_paths -path_delay max -scene SS -through [get_pins $pin] -to [pin_or_port $end] -group_path_count 1]
  return [get_property [lindex $paths 0] slack]
}

# Takes the worst endpoint at SS and swaps the slowest cell of its paths
# that has a faster flavour, until every endpoint meets the target slack. A
# swap is kept only if its own path to that endpoint gains, the worst setup
# slack does not fall below where it was (or the target), and hold at FF
# stays at or above the floor, or at the round's start where that is lower.
# A cell refused once is not tried again, and an endpoint with no cell left
# is passed over. Every kept swap is logged with the path that asked for it.
proc swap_failing_paths {target window floor limit slvt_limit} {
  set floor [expr {min($floor, $::round_start_hold)}]
  set refused {}
  set exhausted {}
  set swaps 0
  while {$swaps < $limit} {
    set end ""
    foreach path [find_timing_paths -path_delay max -scene SS -slack_max $target -group_path_count 1000 -endpoint_path_count 1] {
      set name [get_full_name [get_property $path endpoint]]
      if {![dict exists $exhausted $name]} {
        set end $name
        set slack [get_property $path slack]
        break
      }
    }
    if {$end eq ""} {
      break
    }
    set done 0
    foreach stage [endpoint_stages $end $target $window] {
      lassign $stage name cell pin delay start
      set faster [faster_flavour $cell]
      if {$faster eq "" || [dict exists $refused $name]} {
        continue
      }
      if {[string match *_SL $faster] && [slvt_share] >= $slvt_limit} {
        continue
      }
      set worst [worst_slack -max -scene SS]
      set before [slack_through $pin $end]
      replace_cell [get_cells $name] $faster
      set after [slack_through $pin $end]
      set worst_after [worst_slack -max -scene SS]
      set hold [worst_slack -min -scene FF]
      if {$after <= $before + 0.1 || $worst_after < min($worst, $target) - 0.05 || $hold < $floor} {
        replace_cell [get_cells $name] $cell
        dict set refused $name 1
        continue
      }
      lappend ::round_changes [list resized $name $cell $faster $start $end $before $after]
      puts [format "swap %s %s -> %s: %s -> %s from %.1f to %.1f ps, worst %.1f ps, hold %.1f ps" \
        $name $cell $faster $start $end $before $after $worst_after $hold]
      incr swaps
      set done 1
      break
    }
    if {!$done} {
      puts [format "no cell left to swap for %s at %.1f ps" $end $slack]
      dict set exhausted $end 1
    }
  }
  puts [format "threshold voltage swaps: %d, setup %.1f ps at SS, hold %.1f ps at FF, SLVT %.2f%%" \
    $swaps [worst_slack -max -scene SS] [worst_slack -min -scene FF] [slvt_share]]
}

# LEGALIZATION
# New cells and cells resized to another footprint are placed legally with
# every other cell locked, so that only they can move. Fillers give way to
# them and are placed again afterwards.
proc legalize_changed {} {
  set block [ord::get_db_block]
  set names {}
  set changed {}
  foreach change $::round_changes {
    lassign $change kind name from to
    dict set names $name 1
    if {$kind ne "resized" || ![same_footprint $from $to]} {
      dict set changed $name 1
    }
  }
  if {![dict size $changed]} {
    puts "legalization: [dict size $names] changed cells keep their footprint and sites"
    check_placement
    return
  }
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  set moved [moved_cells]
  puts "legalization: [dict size $changed] changed cells placed, [llength $moved] cells of the start moved: [join $moved { }]"
}

proc moved_cells {} {
  set moved {}
  dict for {name place} [cell_places] {
    if {[dict exists $::round_places $name] && [dict get $::round_places $name] ne $place} {
      lappend moved $name
    }
  }
  return $moved
}

# HELD WIRES
# The router moves routed neighbours out of the way of the nets it routes,
# and neither dont_touch nor fixed wires stop it. Every untouched net is
# therefore made special for the detailed route, with its wire copied into
# special shapes that the router sees as fixed, and its own wire kept as it
# is. The copies go again afterwards.
proc hold_wires {touched} {
  set held {}
  set shape [odb::dbShape]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]] || $wire eq "NULL"} {
      continue
    }
    set copy [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $copy $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $copy [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
    $net setSpecial
    lappend held $net
  }
  puts "routing: [llength $held] untouched nets held"
  return $held
}

proc release_wires {held} {
  foreach net $held {
    foreach copy [$net getSWires] {
      odb::dbSWire_destroy $copy
    }
    $net clearSpecial
  }
}

# ROUTING
# A net is touched when its pins changed, when it is new, or when one of its
# cells moved or took another footprint, and in a session also when any of
# its cells changed. Touched nets lose their wires and are routed again, and
# the session ends here.
proc route_touched {reports} {
  set block [ord::get_db_block]
  set touched {}
  dict for {name pins} [net_pins] {
    if {![dict exists $::round_pins $name] || [dict get $::round_pins $name] ne $pins} {
      dict set touched $name 1
    }
  }
  set cells [moved_cells]
  foreach change $::round_changes {
    lassign $change kind name from to
    if {$::round_session || $kind ne "resized" || ![same_footprint $from $to]} {
      lappend cells $name
    }
  }
  foreach name [lsort -unique $cells] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  set file [open $reports/touched_nets.txt w]
  puts $file [join [lsort [dict keys $touched]] \n]
  close $file
  if {![dict size $touched]} {
    if {$::round_session} {
      global_route -end_incremental
      set ::round_session 0
    }
    puts "routing: no net touched, the wiring stays as routed"
    return
  }
  if {!$::round_session} {
    error "routing: [dict size $touched] nets touched outside an incremental session, which begin_edits opens before the edits"
  }

  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $reports/congestion.rpt
  set ::round_session 0
  set held [hold_wires $touched]
  detailed_route -output_drc $reports/drc_held.rpt -droute_end_iter 64 -verbose 1
  release_wires $held

  # The router's closing count sees each held via twice, as a cut short with
  # its own copy, so the wiring is counted again without the copies.
  detailed_route -check_only -output_drc $reports/drc.rpt
  set channel [open $reports/drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  set antennas [check_antennas -report_file $reports/antenna.rpt]
  puts "routing: [dict size $touched] nets routed again, $violations violations, $antennas antenna violations"
}

# FILL AND SAVE
proc finish_round {design} {
  set reports $::env(ECO_RESULTS)
  file mkdir $reports
  legalize_changed
  route_touched $reports
  filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  global_connect
  check_placement
  check_supplies
  if {[spare_state] ne $::round_spares} {
    error "the round changed spare cells, which timing rounds leave alone"
  }

  set file [open $reports/changes.tsv w]
  puts $file [join {change instance from to startpoint endpoint slack_before_ps slack_after_ps} \t]
  foreach change $::round_changes {
    puts $file [join [lmap value $change {expr {[string is double -strict $value] ? [format %.1f $value] : $value}}] \t]
  }
  close $file
  puts [format "round end: %d changes, setup %.1f ps at SS, hold %.1f ps at FF, SLVT %.2f%%" \
    [llength $::round_changes] [worst_slack -max -scene SS] [worst_slack -min -scene FF] [slvt_share]]

  set ::env(RESULTS) $reports
  save_stage final
}
