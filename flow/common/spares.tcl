# SPARE CELLS
# Clusters of the mix in spares.tsv are added after global placement, named
# spare_CLUSTER_KIND_N, with every input tied low by the cluster's own tie cell
# (spare_CLUSTER_tie) and every output open. They are fixed in place from then
# on, and no later step may size, buffer, move or remove them.
set spare_tie_master TIELOx1_ASAP7_75t_L

proc spare_mix {} {
  set file [open flow/common/spares.tsv]
  gets $file
  set mix {}
  while {[gets $file line] >= 0} {
    lappend mix {*}[split $line \t]
  }
  close $file
  return $mix
}

proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

# Standard cells that carry the design's logic: no macro, tap, filler or spare.
proc logic_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_spare $inst] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

# TARGETS
# The centre of the registers whose names match any of the patterns, which
# are read without the escapes of the names' brackets.
proc register_centre {patterns} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || ![matches_any [string map {\\ {}} [$inst getName]] $patterns]} {
      continue
    }
    lassign [inst_centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {!$count} {
    error "spares: no register matches $patterns"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Adds clusters until every logic cell lies within the reach of a cluster's
# target, by Manhattan distance. Each new target is the centre of the
# uncovered cells within reach of the cell farthest from every target. The
# ports and the macros' input pins count as cells too, because the port and
# hold buffers of later steps stand beside them.
proc cover_logic {targets reach} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set points {}
  foreach inst [logic_cells] {
    lappend points {*}[inst_centre $inst]
  }
  set boxes {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend boxes [$bterm getBBox]
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend boxes [$iterm getBBox]
      }
    }
  }
  foreach box $boxes {
    lappend points [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  }
  set nearest [lrepeat [expr {[llength $points] / 2}] 1e9]
  set added 0
  set fresh $targets
  while 1 {
    set worst -1
    set index 0
    foreach {x y} $points {
      set best [lindex $nearest $index]
      foreach {name tx ty} $fresh {
        set distance [expr {abs($x - $tx) + abs($y - $ty)}]
        if {$distance < $best} {
          set best $distance
        }
      }
      lset nearest $index $best
      if {$best > $worst} {
        set worst $best
        set far_x $x
        set far_y $y
      }
      incr index
    }
    if {$worst <= $reach} {
      break
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    set index 0
    foreach {x y} $points {
      if {[lindex $nearest $index] > $reach && abs($x - $far_x) + abs($y - $far_y) <= $reach} {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      incr index
    }
    set fresh [list fill[incr added] [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    lappend targets {*}$fresh
  }
  puts [format "spares: %d clusters from the data flow, %d more for a reach of %.0f um" \
    [expr {[llength $targets] / 3 - $added}] $added $reach]
  return $targets
}

# INSERTION
# Each cluster starts on its target and is then legalized with the rest of
# the design, after which its cells are fixed. A cluster gets its flip-flops
# only where a register with an ungated clock lies within the reach of its
# target, less 2 um, because a spare flip-flop takes its clock from such a
# register's leaf net. Flip-flops get dont_touch only once the clock tree is
# built, because the tree builder stops on one.
proc insert_spares {targets reach list_file} {
  global spare_tie_master
  set block [ord::get_db_block]
  set db [ord::get_db]
  set units [$block getDbUnitsPerMicron]
  set registers {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [is_spare $inst]} {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    set driver [expr {$clock eq "NULL" ? "NULL" : [$clock getFirstOutput]}]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lappend registers {*}[inst_centre $inst]
  }
  set spares {}
  set logic_only {}
  foreach {cluster x y} $targets {
    set clocked 0
    foreach {register_x register_y} $registers {
      if {abs($register_x - $x) + abs($register_y - $y) <= $reach - 2} {
        set clocked 1
        break
      }
    }
    if {!$clocked} {
      lappend logic_only $cluster
    }
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie_master] spare_${cluster}_tie]
    set low [odb::dbNet_create $block spare_${cluster}_low]
    [$tie findITerm L] connect $low
    set cluster_cells [list $tie]
    foreach {kind master count} [spare_mix] {
      if {$kind eq "flop" && !$clocked} {
        continue
      }
      for {set n 0} {$n < $count} {incr n} {
        set inst [odb::dbInst_create $block [$db findMaster $master] spare_${cluster}_${kind}_$n]
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            $iterm connect $low
          }
        }
        lappend cluster_cells $inst
      }
    }
    foreach inst $cluster_cells {
      $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
      $inst setPlacementStatus PLACED
    }
    $low setDoNotTouch 1
    lappend spares {*}$cluster_cells
  }
  global_connect
  detailed_placement
  set file [open $list_file w]
  foreach inst $spares {
    $inst setPlacementStatus FIRM
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
    lassign [$inst getLocation] x y
    puts $file [join [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]] \t]
  }
  close $file
  puts "spares: [llength $spares] cells in [expr {[llength $targets] / 3}] clusters, [llength $logic_only] without flip-flops: [join $logic_only { }]"
}

proc protect_spare_flops {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_spare $inst] && [[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
}

# Master, place, status and connections of every spare, to compare before and
# after a step.
proc spare_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_spare $inst]} {
      continue
    }
    set nets [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}}]
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus] [$inst isDoNotTouch] $nets]
  }
  return $state
}

# CHECK
# Every spare is where insertion put it, of the same master, fixed, with its
# inputs on its cluster's tie and its outputs open, and there is no other.
proc check_spares {list_file} {
  set block [ord::get_db_block]
  set listed {}
  set file [open $list_file]
  while {[gets $file line] >= 0} {
    lassign [split $line \t] name master x y orient
    dict set listed $name [list $master $x $y $orient]
  }
  close $file
  set faults {}
  set found 0
  foreach inst [$block getInsts] {
    if {![is_spare $inst]} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $listed $name]} {
      lappend faults "$name was not inserted as a spare"
      continue
    }
    incr found
    lassign [dict get $listed $name] master x y orient
    if {[[$inst getMaster] getName] ne $master} {
      lappend faults "$name is now [[$inst getMaster] getName]"
    }
    if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient || [$inst getPlacementStatus] ne "FIRM"} {
      lappend faults "$name moved or is no longer fixed"
    }
    regexp {^spare_([^_]+)_} $name -> cluster
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {[$mterm getIoType] eq "INPUT"} {
        if {$net eq "NULL" || [$net getName] ne "spare_${cluster}_low"} {
          lappend faults "[$iterm getName] is not on its cluster's tie"
        }
      } elseif {![string match *_tie $name] && $net ne "NULL"} {
        lappend faults "[$iterm getName] drives [$net getName]"
      }
    }
  }
  if {$found != [dict size $listed]} {
    lappend faults "[expr {[dict size $listed] - $found}] spares are gone"
  }
  if {[llength $faults]} {
    error "spares: [llength $faults] faults, among them [join [lrange $faults 0 4] {; }]"
  }
  puts "spares: $found cells unchanged"
}
