lassign $argv base_def round_def folder frozen_log

set results {}
proc verdict {item passed detail} {
  lappend ::results $passed
  puts [format "%s %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# DEF READING
# Components by name with master and placement, fillers left out, and nets by
# name with their whole text, white space made single. DEF escapes in names
# are taken off, so that names match the round's own lists.
proc read_def {path} {
  set channel [open $path]
  set components {}
  set nets {}
  set section ""
  set entry ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^(COMPONENTS|NETS) } $line -> section]} {
      continue
    }
    if {[regexp {^END (COMPONENTS|NETS)} $line]} {
      set section ""
      continue
    }
    if {$section eq ""} {
      continue
    }
    append entry " " [string trim $line]
    if {![string match {*;} $entry]} {
      continue
    }
    set entry [regsub -all {\s+} [string trim $entry] " "]
    if {$section eq "COMPONENTS" && [regexp {^- (\S+) (\S+) (.*);$} $entry -> name master rest]} {
      if {![string match FILLER* $master]} {
        regexp {\+ (PLACED|FIXED|FIRM|COVER|UNPLACED)( \( -?\d+ -?\d+ \) \S+)?} $rest place
        dict set components [regsub -all {\\(.)} $name {\1}] [list $master $place]
      }
    } elseif {$section eq "NETS" && [regexp {^- (\S+)} $entry -> name]} {
      dict set nets [regsub -all {\\(.)} $name {\1}] $entry
    }
    set entry ""
  }
  close $channel
  return [list $components $nets]
}

foreach path [list $base_def $round_def $folder/changes.tsv $folder/touched_nets.txt $folder/round.log \
    $folder/drc.rpt $folder/antenna.rpt $folder/proof.txt $frozen_log $folder/summary.txt] {
  if {![file readable $path]} {
    verdict inputs 0 "missing $path"
  }
}
if {0 in $results} {
  puts "check_round: fails"
  exit 1
}
lassign [read_def $base_def] base_cells base_nets
lassign [read_def $round_def] round_cells round_nets
set log [read_text $folder/round.log]

# CHANGES OF THE ROUND
set added {}
set resized {}
set rows [lrange [split [string trim [read_text $folder/changes.tsv]] \n] 1 end]
foreach row $rows {
  lassign [split $row \t] kind name from to
  switch $kind {
    added {dict set added $name $to}
    resized {dict set resized $name [list $from $to]}
  }
}
puts "changes of the round: [dict size $added] added ([join [dict keys $added] { }]), [dict size $resized] resized ([join [dict keys $resized] { }])"

# PLACEMENT
# Only new and resized cells may differ from the base, taps included.
set faults {}
set moved {}
if {![dict size $base_cells] || ![dict size $round_cells]} {
  lappend faults "no components read"
}
dict for {name cell} $base_cells {
  lassign $cell master place
  if {![dict exists $round_cells $name]} {
    lappend faults "$name removed"
    continue
  }
  lassign [dict get $round_cells $name] round_master round_place
  if {[dict exists $resized $name]} {
    if {$master ne [lindex [dict get $resized $name] 0] || $round_master ne [lindex [dict get $resized $name] 1]} {
      lappend faults "$name is $master -> $round_master, listed as [dict get $resized $name]"
    }
  } elseif {$round_master ne $master} {
    lappend faults "$name changed master unlisted, $master -> $round_master"
  }
  if {$round_place ne $place} {
    lappend moved $name
    if {![dict exists $resized $name]} {
      lappend faults "$name moved unlisted, $place -> $round_place"
    }
  }
}
dict for {name cell} $round_cells {
  if {![dict exists $base_cells $name]} {
    if {![dict exists $added $name]} {
      lappend faults "$name is new and unlisted"
    } elseif {[lindex $cell 0] ne [dict get $added $name]} {
      lappend faults "$name is [lindex $cell 0], listed as [dict get $added $name]"
    }
  }
}
dict for {name master} $added {
  if {![dict exists $round_cells $name] || [dict exists $base_cells $name]} {
    lappend faults "added cell $name is not new in the round's DEF"
  }
}
verdict placement [expr {![llength $faults]}] [format "%d cells of the base and %d of the round compared, %d moved (%s)%s" \
  [dict size $base_cells] [dict size $round_cells] [llength $moved] [join $moved { }] \
  [expr {[llength $faults] ? "; [llength $faults] faults: [join [lrange $faults 0 9] {; }]" : ""}]]

# WIRES OF UNTOUCHED NETS
set touched {}
foreach name [split [string trim [read_text $folder/touched_nets.txt]] \n] {
  dict set touched $name 1
}
set faults {}
set differ {}
set compared 0
dict for {name text} $base_nets {
  if {[dict exists $touched $name]} {
    continue
  }
  incr compared
  if {![dict exists $round_nets $name]} {
    lappend faults "$name missing"
  } elseif {[dict get $round_nets $name] ne $text} {
    lappend differ $name
  }
}
dict for {name text} $round_nets {
  if {![dict exists $base_nets $name] && ![dict exists $touched $name]} {
    lappend faults "$name is new and not among the touched nets"
  }
}
if {!$compared || ![dict size $touched]} {
  lappend faults "no nets compared or none touched"
}
if {[llength $differ]} {
  lappend faults "[llength $differ] untouched nets' wires differ from the base, among them [join [lrange $differ 0 9] { }]"
}
verdict "untouched wires" [expr {![llength $faults]}] [format "%d touched nets, %d untouched nets compared%s" \
  [dict size $touched] $compared [expr {[llength $faults] ? "; [join $faults {; }]" : ", all equal to the base"}]]

# ROUTING RESULT
set faults {}
if {![regexp {routing: (\d+) nets routed again, (\d+) violations, (\d+) antenna violations} $log -> routed violations antennas]} {
  lappend faults "no routing line in the round's log"
} else {
  if {$violations || $antennas} {
    lappend faults "$violations violations and $antennas antenna violations"
  }
}
set report [read_text $folder/drc.rpt]
set listed [regexp -all -line {^\s*violation type:} $report]
if {$listed || [string trim $report] ne ""} {
  lappend faults "drc.rpt lists $listed violations in [string length $report] characters"
}
if {[string trim [read_text $folder/antenna.rpt]] ne ""} {
  lappend faults "antenna.rpt is not empty"
}
verdict routing [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults {; }] : "$routed nets routed again, 0 violations, 0 antenna violations"}]

# PROOF AGAINST THE BASE
set proof [string trim [read_text $folder/proof.txt]]
verdict proof [string match "passes*" $proof] $proof

# COUNTS OF CHANGED INSTANCES
set frozen [read_text $frozen_log]
if {![regexp {of (\d+) instances without fillers, tap cells and spares, (\d+) added, (\d+) resized, (\d+) moved, (\d+) distinct} $frozen -> counted frozen_added frozen_resized frozen_moved distinct]} {
  verdict "changed instances" 0 "no counts in $frozen_log: [string range [string trim $frozen] 0 300]"
} elseif {![regexp {legalization: (\d+) changed cells placed, (\d+) cells of the start moved} $log -> placed legalized]} {
  verdict "changed instances" 0 "no legalization line in the round's log"
} else {
  set expected [list [dict size $added] [dict size $resized] $legalized]
  set counts [list $frozen_added $frozen_resized $frozen_moved]
  verdict "changed instances" [expr {$counts eq $expected && [regexp {check_frozen: \S+ passes} $frozen]}] \
    "added, resized, moved: $counts against the base, $expected in the round; $distinct distinct of $counted"
}

# TIMING BY CLASS
set summary [read_text $folder/summary.txt]
if {[regexp {worst over both modes and corners: setup (-?[0-9.]+) \(TNS at SS (-?[0-9.]+), (\d+) failing endpoints\), hold (-?[0-9.]+)} $summary -> setup total failing hold]
    && [regexp -line {^(\S+) .* (meets|misses) (.*)$} [lindex [split [string trim $summary] \n] end]]} {
  verdict timing 1 "setup $setup ps at SS (TNS $total ps, $failing failing endpoints), hold $hold ps at FF"
} else {
  verdict timing 0 "summary.txt could not be read"
}

set failed [llength [lsearch -all $results 0]]
puts "[expr {[llength $results] - $failed}] passed, $failed failed"
if {$failed} {
  puts "check_round: fails"
  exit 1
}
puts "check_round: passes"
