# PORT GROUPS
# Direction and name patterns of each group. rst_n and the test ports are
# left out: the reset's bounds ignore the clock latency, and in the
# functional mode the test ports are held or unused.
set port_groups {
  desc_in   {input desc*}
  dec_out   {output dec*}
  depth_in  {input depth_*}
  depth_out {output depth_*}
  ahb_in    {input {ahb_* hresetn}}
  ahb_out   {output ahb_*}
}

proc group_ports {group} {
  lassign [dict get $::port_groups $group] direction patterns
  return [get_ports -quiet -filter "direction == $direction" $patterns]
}

# WORST SLACK BY GROUP
# Returns {group clock check} -> {slack startpoint endpoint report} for every
# group, clock and check that has a constrained path. A group without ports
# is an error, so that a renamed port cannot drop out of the comparison.
proc port_slacks {checks} {
  sta::set_report_path_format full_clock_expanded
  set found {}
  dict for {group spec} $::port_groups {
    set ports [group_ports $group]
    if {![llength $ports]} {
      error "no port of group $group"
    }
    foreach clock [all_clocks] {
      foreach check $checks {
        set delay [dict get {setup max hold min} $check]
        if {[lindex $spec 0] eq "input"} {
          set paths [find_timing_paths -from $ports -to $clock -path_delay $delay -group_path_count 1 -sort_by_slack]
        } else {
          set paths [find_timing_paths -from $clock -to $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
        }
        foreach path $paths {
          set slack [get_property $path slack]
          if {![string is double -strict $slack] || abs($slack) > 1e6} {
            continue
          }
          set key [list $group [get_name $clock] $check]
          if {![dict exists $found $key] || $slack < [lindex [dict get $found $key] 0]} {
            with_output_to_variable report [list sta::report_path_end $path]
            dict set found $key [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $report]
          }
        }
      }
    }
  }
  return $found
}

# SLACK FILES
proc write_port_slacks {file slacks {references {}}} {
  set channel [open $file w]
  dict for {clock value} $references {
    puts $channel [format "reference %-5s %8.1f %8.1f %s" $clock {*}$value]
  }
  dict for {key value} $slacks {
    puts $channel [format "%-10s %-5s %-5s %8.1f %s %s" {*}$key {*}[lrange $value 0 2]]
  }
  close $channel
}

# Every line must read as group, clock, check, slack and the path's ends, or
# as a clock's reference register with its early and late arrival. Returns
# the slacks and the references as port_slacks and write_port_slacks hold
# them.
proc read_port_slacks {file} {
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set slacks {}
  set references {}
  foreach line $lines {
    set line [string trim $line]
    if {[regexp {^reference\s+(\S+)\s+(-?[0-9]+\.[0-9])\s+(-?[0-9]+\.[0-9])\s+(\S+)$} $line -> clock early late pin]} {
      dict set references $clock [list $early $late $pin]
    } elseif {[regexp {^(\S+)\s+(\S+)\s+(setup|hold)\s+(-?[0-9]+\.[0-9])\s+(\S+)\s+(\S+)$} $line -> group clock check slack from to]} {
      dict set slacks [list $group $clock $check] [list $slack $from $to]
    } else {
      error "$file: cannot read the line '$line'"
    }
  }
  if {![dict size $slacks]} {
    error "$file holds no slack"
  }
  return [list $slacks $references]
}
