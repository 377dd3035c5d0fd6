foreach {key value} $argv { set $key $value }

# WORK FOLDER
# eqcheck refuses a path through a link and inputs in its own folder, so it runs
# in the resolved folder with every input one level below, in in/.
file mkdir $work
set work [exec realpath $work]
foreach old [glob -nocomplain -directory $work *] { file delete -force $old }
file mkdir $work/in
file copy $stages $work/in/stages

# CANDIDATE
# Ports that layout rewires (the scan outputs after stitching) are turned into
# plain wires in a copy of the netlist, and left out of the reference.
set channel [open $netlist]
set text [read $channel]
close $channel
foreach port $remove {
    regexp [format {module %s\s*\([^;]*\);} $top] $text old
    regsub [format {([(,\s])%s\s*,\s*} $port] $old {\1} new
    regsub [format {,\s*%s(\s*\))} $port] $new {\1} new
    set text [string map [list $old $new] $text]
    regsub -line [format {^(\s*)output(\s+\[[^]]*\])?\s+%s\s*;} $port] $text "\\1wire\\2 $port;" text
}
set channel [open $work/in/net.v w]
puts -nonewline $channel $text
close $channel

# REFERENCE
set command [list gatesyn ref --top $top -o $work/in/ref.v --findings $work/in/ref.findings --threads $threads]
foreach file [concat $liberty $macros] { lappend command --lib $file }
foreach box $blackboxes { lappend command --blackbox $box }
foreach port $remove { lappend command --remove-port $port }
exec {*}$command {*}$rtl 2>@stderr

set channel [open $work/in/ref.findings]
foreach line [split [read $channel] \n] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} { puts "reference finding: $line" }
}
close $channel

# JOB
proc quoted {items} { return "\[[join [lmap item $items {format '%s' $item}] {, }]\]" }
set held [join [lmap {port value} $constants {format "%s: %s" $port $value}] {, }]

set channel [open $work/job.yaml w]
puts $channel "input_paths:"
puts $channel {  - ['in/ref.v', 'in/ref.v.boxes']}
puts $channel {  - ['in/net.v', 'in/ref.v.boxes']}
puts $channel "verilog_design1_top: '$top'"
puts $channel "verilog_design2_top: '$top'"
puts $channel "liberty_files: [quoted [concat $macros $liberty]]"
puts $channel "mode: replace"
puts $channel "golden_x: free"
puts $channel "coarse_cells: true"
puts $channel "clock: [quoted $clocks]"
if {[llength $clocks] > 1} { puts $channel "control_rule: off" }
puts $channel "constants: {$held}"
puts $channel {hints: ['in/stages']}
puts $channel "budget_wall_s: $budget"
puts $channel "threads: $threads"
puts $channel "report_json: 'report.json'"
puts $channel "log_file: 'eqcheck.log'"
close $channel

# CHECK
# Only exit 0 is a pass. Exit 2 (no answer) can hide a real difference.
cd $work
set status 0
if {[catch {exec eqcheck --config job.yaml >@stdout 2>@stderr} message options]} {
    set code [dict get $options -errorcode]
    set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : 5}]
}
puts "eqcheck $top: exit $status"
exit $status
