#!/usr/bin/env tclsh

set limit 25.0
set files {}
foreach word $argv {
    if {[regexp {^--limit=(.+)$} $word -> value]} {
        set limit $value
    } else {
        lappend files $word
    }
}
if {![llength $files]} {
    puts stderr "usage: slvt_share.tcl \[--limit=PERCENT\] NETLIST.v|LAYOUT.def ..."
    exit 2
}

# CELL MASTERS
# A Verilog netlist names the master first on each instance line, a DEF names it
# second on each line of its COMPONENTS section. Lines are read one at a time,
# because a pattern over a whole placed DEF takes Tcl's matcher far too long.
proc masters {path} {
    set channel [open $path]
    set found {}
    if {[string match *.def $path]} {
        set inside 0
        while {[gets $channel line] >= 0} {
            if {[regexp {^\s*COMPONENTS\s+\d+} $line]} {
                set inside 1
            } elseif {[regexp {^\s*END\s+COMPONENTS} $line]} {
                break
            } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
                lappend found $master
            }
        }
    } else {
        while {[gets $channel line] >= 0} {
            if {[regexp {^\s*([A-Za-z]\w*_ASAP7_75t_\w+)\s+\S} $line -> master]} {
                lappend found $master
            }
        }
    }
    close $channel
    return $found
}

# Tap, fill and decap cells carry no logic and are left out of the share.
proc flavour {master} {
    if {![regexp {_ASAP7_75t_(SL|SRAM|L|R)$} $master -> tag]} { return other }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} { return physical }
    return [dict get {SL slvt L lvt R rvt SRAM sram} $tag]
}

# SHARES
set failed 0
puts [format "%-48s %8s %8s %8s %8s %8s %8s" level cells slvt lvt rvt sram "slvt %"]
foreach path $files {
    set count [dict create slvt 0 lvt 0 rvt 0 sram 0 physical 0 other 0]
    foreach master [masters $path] { dict incr count [flavour $master] }
    set cells 0
    foreach kind {slvt lvt rvt sram} { incr cells [dict get $count $kind] }
    if {!$cells} {
        puts stderr "$path: no ASAP7 logic cell found"
        set failed 1
        continue
    }
    set share [expr {100.0 * [dict get $count slvt] / $cells}]
    set verdict [expr {$share > $limit ? "over the $limit% limit" : "ok"}]
    puts [format "%-48s %8d %8d %8d %8d %8d %8.1f  %s" $path $cells \
        [dict get $count slvt] [dict get $count lvt] [dict get $count rvt] [dict get $count sram] $share $verdict]
    if {$share > $limit} { set failed 1 }
}
exit $failed
