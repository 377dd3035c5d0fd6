# TIMING CORNERS
# From the clock tree on, setup is repaired at SS and hold at FF in one
# session, so both corners are loaded. Cell libraries still come first.
proc read_kit_corners {corners {blocks {}}} {
  global kit vts macros
  define_corners {*}$corners
  foreach corner $corners {
    foreach vt $vts {
      foreach pattern {AO_%v_%c_nldm_211120.lib.gz INVBUF_%v_%c_nldm_220122.lib.gz OA_%v_%c_nldm_211120.lib.gz SEQ_%v_%c_nldm_220123.lib SIMPLE_%v_%c_nldm_211120.lib.gz} {
        read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_[string map [list %v ${vt}VT %c $corner] $pattern]
      }
    }
    foreach macro $macros {
      read_liberty -corner $corner $kit/lib/NLDM/$macro.lib
    }
    foreach block $blocks {
      read_liberty -corner $corner [string map [list %c $corner] $block]
    }
  }
}

# Opens a saved stage with the corners given. The platform's wire values are
# kept for signal nets, but clock nets are estimated as M5, where the tree is
# routed, because the platform's clock value is two and a half times M5's
# resistance.
proc open_stage {design stage corners {lefs {}} {blocks {}}} {
  global kit
  set_thread_count 8
  read_kit_lefs
  foreach lef $lefs {
    read_lef $lef
  }
  read_kit_corners $corners $blocks
  read_db $::env(RESULTS)/$stage/$design.odb
  source $kit/setRC.tcl
  set_wire_rc -clock -layer M5
}

# CLOCK PINS OF THE REGISTER FILES
# The tree builder gives macros a tree of their own, which clocked them well
# ahead of the registers, so their clock pins are taken off the clock net
# before the tree is built. After it, each macro gets a buffer of its own,
# driven from the net above its nearest leaf buffer, because its two clock
# pins (25 fF each) would slow a leaf's registers by about 45 ps. The macros
# are then clocked about 35 ps after the registers at SS, which eases the
# hold of their inputs, the bulk of the hold repair.
proc detach_macro_clocks {pins} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        $iterm disconnect
        dict lappend detached [$inst getName] $iterm
      }
    }
  }
  return $detached
}

# Spare flip-flops have their clock pins on a tie cell, which is no leaf.
proc leaf_clock_buffers {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$driver getInst] eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
        lappend leaves [$driver getInst]
        break
      }
    }
  }
  return $leaves
}

proc attach_macro_clocks {detached master} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set leaves [leaf_clock_buffers]
  if {![llength $leaves]} {
    error "no leaf clock buffer to drive the register files' clock pins"
  }
  set index 0
  dict for {name iterms} $detached {
    lassign [[lindex $iterms 0] getAvgXY] found x y
    if {!$found} {
      lassign [[$block findInst $name] getLocation] x y
    }
    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
      lassign [$leaf getLocation] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    set parent [[$best findITerm A] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
      $iterm connect $net
    }
    set macro_box [[$block findInst $name] getBBox]
    set side [expr {$x > ([$macro_box xMin] + [$macro_box xMax]) / 2 ? 1 : -1}]
    $buffer setLocation [expr {round($x) + $side * 2 * $units}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    puts [format "clock: %s on %s, from %s above %s" $name [$net getName] [$parent getName] [$best getName]]
    incr index
  }
}

# TREE TARGETS
# Fails when the mean insertion delay at the registers, or the distance of any
# register from that mean, is over the level's target at the corner given.
proc check_tree {clock corner insertion_target skew_target} {
  set block [ord::get_db_block]
  set latencies {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
      lappend latencies [expr {($early + $late) / 2.0}]
      lappend named [list [lindex $latencies end] [get_full_name $pin]]
    }
  }
  if {![llength $latencies]} {
    error "clock $clock: no register latency could be read"
  }
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set named [lsort -real -index 0 $named]
  foreach item [concat [lrange $named 0 2] [lrange $named end-2 end]] {
    puts [format "clock %s at %s: %.1f ps at %s" $clock $corner {*}$item]
  }
  set skew [expr {max([tcl::mathfunc::max {*}$latencies] - $mean, $mean - [tcl::mathfunc::min {*}$latencies])}]
  puts [format "clock %s at %s: %d registers, mean insertion %.1f ps, farthest from the mean %.1f ps (targets %s and %s)" \
    $clock $corner [llength $latencies] $mean $skew $insertion_target $skew_target]
  if {$mean > $insertion_target || $skew > $skew_target} {
    error "clock $clock misses its tree targets at $corner"
  }
  return $mean
}

# GLOBAL ROUTE GATE
# Detailed routing starts only when setup at global route misses by no more
# than the share of the period given, since the router itself gains little.
proc judge_global_route {reports share} {
  with_output_to_variable setup {report_worst_slack -max -digits 2}
  with_output_to_variable hold {report_worst_slack -min -digits 2}
  with_output_to_variable total {report_tns -digits 2}
  set file [open $reports/global_route.rpt w]
  puts $file "$setup\n$hold\n$total"
  close $file
  if {![regexp {worst slack max (-?[0-9.]+)} $setup -> slack]} {
    error "no setup slack could be read at global route"
  }
  set period [get_property [lindex [all_clocks] 0] period]
  puts "global route: $setup, $hold, $total"
  if {$slack < -$share * $period} {
    report_checks -path_delay max -group_path_count 20 > $reports/global_route_paths.rpt
    error "setup misses by $slack at global route, more than [expr {$share * 100}]% of $period"
  }
}

# FINAL REPORTS
# Setup is read at the first corner given and hold at the last.
proc final_reports {reports corners} {
  set slow [lindex $corners 0]
  set fast [lindex $corners end]
  set file $reports/summary.rpt
  file delete $file
  foreach report {report_wns report_tns {report_worst_slack -max} {report_worst_slack -min} {report_tns -min} report_design_area} {
    tee -file $file -append $report
  }
  foreach corner $corners {
    tee -file $file -append "report_clock_latency -scene $corner"
    tee -file $file -append "report_clock_skew -scene $corner"
  }
  tee -file $file -append report_cell_usage
  report_checks -path_delay max -scene $slow -group_path_count 20 -fields {slew capacitance fanout} > $reports/setup_paths.rpt
  report_checks -path_delay min -scene $fast -group_path_count 20 > $reports/hold_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
}

# BLOCK BALANCE
# A block's registers are clocked at its clock pin's arrival plus its own
# insertion delay. Fails when their mean differs from that of the level's
# own registers by more than the limit given.
proc check_block_balance {clock corner master insertion own_mean limit} {
  set block [ord::get_db_block]
  set arrivals {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set pin [get_pins [$inst getName]/$clock]
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
      error "no clock arrival at [$inst getName]/$clock"
    }
    set arrival [expr {($early + $late) / 2.0 + $insertion}]
    lappend arrivals $arrival
    puts [format "clock %s at %s: %.1f ps at %s/%s, %.1f ps at its registers" $clock $corner \
      [expr {$arrival - $insertion}] [$inst getName] $clock $arrival]
  }
  if {![llength $arrivals]} {
    error "no instance of $master"
  }
  set worst 0.0
  foreach arrival $arrivals {
    set worst [expr {max($worst, abs($arrival - $own_mean))}]
  }
  puts [format "clock %s at %s: the registers of %s lie up to %.1f ps from the level's mean of %.1f ps (limit %s)" \
    $clock $corner $master $worst $own_mean $limit]
  if {$worst > $limit} {
    error "clock $clock: the blocks are not balanced with the level's registers at $corner"
  }
}

# PORT BUFFERS
# Every input that switches must reach its logic through a buffer of its
# own. Inputs whose only load is a buffer or the data pin of a port register
# are left alone (a scan input pin counts as logic), and so are clocks and the
# inputs that a mode holds constant.
proc buffer_bare_inputs {buffer_cell skip} {
  set block [ord::get_db_block]
  set added 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $skip} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set loads [$net getITerms]
    if {![llength $loads]} {
      continue
    }
    set load [lindex $loads 0]
    set load_master [[[$load getInst] getMaster] getName]
    if {[llength $loads] == 1 && ([string match BUF* $load_master] || [regexp {^(DFF|SDF)} $load_master] && [[$load getMTerm] getName] eq "D")} {
      continue
    }
    insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -buffer_name port_buffer
    incr added
  }
  puts "ports: $added inputs buffered"
}
