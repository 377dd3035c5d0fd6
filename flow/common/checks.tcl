# FLOW CHECKS
proc check_constraints {} {
  tee -variable report -quiet {check_setup -unconstrained_endpoints -verbose}
  if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $report -> count]} {
    puts $report
    error "$count endpoints have no timing constraint"
  }
}

# Before legal placement only the grid's own shapes are checked, since cells
# off the rows touch no rail.
proc check_supplies {{cells_legal 1}} {
  global_connect
  foreach net {VDD VSS} {
    if {$cells_legal} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open [$iterm getName]
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are unconnected, among them [lrange $open 0 4]"
  }
}

# Every block lies fixed inside the core, with its origin on the M4 track
# pitch (0.048 um), and overlaps no other block.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set pitch [expr {round(0.048 * [$block getDbUnitsPerMicron])}]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    if {[lindex [$inst getOrigin] 1] % $pitch} {
      lappend faults "$name is off the M4 track pitch"
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $x0 $y0 $x1 $y1
  }
  if {[llength $faults]} {
    error "illegal macros: [join $faults {; }]"
  }
}

# Runs every check and fails once with all their faults, so that one fault
# cannot hide another.
proc run_checks {checks} {
  set faults {}
  foreach check $checks {
    if {[catch {uplevel #0 $check} message]} {
      lappend faults $message
    }
  }
  if {[llength $faults]} {
    error "[llength $faults] checks failed: [join $faults {; }]"
  }
}
