#!/usr/bin/env tclsh
lassign $argv netlist order chain first second output
if {$output eq "" || $first >= $second} {
  puts stderr "usage: break_chain.tcl NETLIST ORDER CHAIN FIRST SECOND OUTPUT (FIRST < SECOND)"
  exit 2
}

# CHAIN MEMBERS
set members {}
set current -1
set channel [open $order]
while {[gets $channel line] >= 0} {
  if {[regexp {^chain scan_in\[(\d+)\]} $line -> index]} {
    set current $index
  } elseif {$current == $chain && [string trim $line] ne ""} {
    lappend members [string trim $line]
  }
}
close $channel
if {[llength $members] < $second} {
  puts stderr "break_chain: chain $chain has [llength $members] members, fewer than $second"
  exit 1
}

# SCAN INPUT CONNECTIONS
set channel [open $netlist]
set text [read $channel]
close $channel

set spans {}
foreach position [list $first $second] {
  set name [lindex $members [expr {$position - 1}]]
  set start [string first "\\$name " $text]
  if {$start < 0} {
    set start [string first " $name " $text]
  }
  set end [string first ");" $text $start]
  set pin [string first ".SI(" $text $start]
  if {$start < 0 || $pin < 0 || $pin > $end} {
    puts stderr "break_chain: no scan input found for $name"
    exit 1
  }
  set net_start [expr {$pin + 4}]
  set net_end [expr {[string first ")" $text $net_start] - 1}]
  lappend spans [list $net_start $net_end [string range $text $net_start $net_end] $name]
}

# SWAP
# Member FIRST then takes the scan input of member SECOND and the chain skips
# the members between them, which are left in a loop of their own. The later
# span is replaced first, so that the earlier one keeps its offsets.
lassign [lindex $spans 0] start_a end_a net_a name_a
lassign [lindex $spans 1] start_b end_b net_b name_b
if {$start_a < $start_b} {
  set text [string replace $text $start_b $end_b $net_a]
  set text [string replace $text $start_a $end_a $net_b]
} else {
  set text [string replace $text $start_a $end_a $net_b]
  set text [string replace $text $start_b $end_b $net_a]
}

set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "break_chain: chain $chain, $name_a takes $net_b and $name_b takes $net_a"
puts "break_chain: the chain now skips members $first to [expr {$second - 1}], [expr {[llength $members] - ($second - $first)}] flip-flops long"
