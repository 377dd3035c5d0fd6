lassign $argv level base_def eco_def macro_masters

# DEF READING
# Keeps the placement line of every instance of a macro master, and every
# line of the supply nets' section, with the DEF's own escapes.
proc frozen_items {def masters} {
  set channel [open $def]
  set macros {}
  set cells {}
  set grid {}
  set section ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^(COMPONENTS|SPECIALNETS) } $line -> section]} {
      continue
    }
    if {[regexp {^END (COMPONENTS|SPECIALNETS)} $line]} {
      set section ""
      continue
    }
    if {$section eq "COMPONENTS" && [regexp {^\s*-\s+(\S+)\s+(\S+)\s+(.*?)\s*;?\s*$} $line -> name master placement]} {
      if {![regexp {^(FILLER|TAPCELL)} $master]} {
        dict set cells $name [list $master $placement]
      }
      foreach pattern $masters {
        if {[string match $pattern $master]} {
          dict set macros $name "$master $placement"
        }
      }
    } elseif {$section eq "SPECIALNETS"} {
      lappend grid [string trim $line]
    }
  }
  close $channel
  return [list $macros $grid $cells]
}

foreach path [list $base_def $eco_def] {
  if {![file readable $path]} {
    puts "FAIL $level: missing $path"
    puts "check_frozen: $level fails"
    exit 1
  }
}
lassign [frozen_items $base_def $macro_masters] base_macros base_grid base_cells
lassign [frozen_items $eco_def $macro_masters] eco_macros eco_grid eco_cells
set faults {}

# MACROS
if {![dict size $base_macros]} {
  lappend faults "the base has no instance of $macro_masters"
}
dict for {name placement} $base_macros {
  if {![dict exists $eco_macros $name]} {
    lappend faults "macro $name is missing from the revision"
  } elseif {[dict get $eco_macros $name] ne $placement} {
    lappend faults "macro $name moved: $placement in the base, [dict get $eco_macros $name] in the revision"
  }
}
dict for {name placement} $eco_macros {
  if {![dict exists $base_macros $name]} {
    lappend faults "macro $name is new in the revision"
  }
}

# POWER GRID
if {![llength $base_grid]} {
  lappend faults "the base has no supply net shapes"
}
if {$base_grid ne $eco_grid} {
  set count [expr {max([llength $base_grid], [llength $eco_grid])}]
  set changed 0
  for {set index 0} {$index < $count} {incr index} {
    if {[lindex $base_grid $index] ne [lindex $eco_grid $index]} {
      if {!$changed} {
        lappend faults "the power grid differs from line $index of its section: '[lindex $base_grid $index]' in the base, '[lindex $eco_grid $index]' in the revision"
      }
      incr changed
    }
  }
  lappend faults "$changed of $count power grid lines differ"
}

# CHANGED INSTANCES
# Against the base's instances without fillers, tap cells and spares. An
# instance that is both resized and moved counts once in the distinct count.
# Spares must be as the base has them.
set added 0
set resized 0
set moved 0
set distinct 0
dict for {name cell} $base_cells {
  if {[string match spare_* $name]} {
    if {![dict exists $eco_cells $name] || [dict get $eco_cells $name] ne $cell} {
      lappend faults "spare $name was changed or removed"
    }
    dict unset base_cells $name
    dict unset eco_cells $name
  }
}
dict for {name cell} $eco_cells {
  if {![dict exists $base_cells $name]} {
    incr added
    incr distinct
    continue
  }
  lassign $cell master placement
  lassign [dict get $base_cells $name] base_master base_placement
  set changed 0
  if {$master ne $base_master} {
    incr resized
    set changed 1
  }
  if {$placement ne $base_placement} {
    incr moved
    set changed 1
  }
  incr distinct $changed
}
set counted [dict size $base_cells]
set budget [expr {int(0.04 * $counted)}]
if {$distinct > $budget} {
  lappend faults "$distinct instances changed, over 4% of the base's $counted ($budget)"
}

foreach fault $faults {
  puts "FAIL $level: $fault"
}
if {[llength $faults]} {
  puts "check_frozen: $level fails"
  exit 1
}
puts [format "%s: of %d instances without fillers, tap cells and spares, %d added, %d resized, %d moved, %d distinct (%.2f%% of the base, 4%% is %d)" \
  $level $counted $added $resized $moved $distinct [expr {100.0 * $distinct / $counted}] $budget]
puts "check_frozen: $level passes, [dict size $base_macros] macros and [llength $base_grid] power grid lines are unchanged"
