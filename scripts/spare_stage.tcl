# SPARE STAGE
# What a fix costs that puts one spare gate into a register-to-register path:
# the path is the design's most common next-state cell between two scan
# flip-flops, and the fix adds a spare NAND2 before the D pin, with a wire of
# the same length on each side. Times at SS against the 950 MHz period.
foreach lib $::env(SPARE_LIBS) {
  read_liberty $lib
}
set folder $::env(SPARE_STAGE_DIR)
set lengths {0 10 20 30 50}
set wire_cap 0.173        ;# fF per um, the flow's signal estimate
set wire_res 0.0323       ;# kohm per um
set pin_cap 0.6           ;# fF, an x1 input

set netlist [open $folder/spare_stage.v w]
puts $netlist "module spare_stage (clk, a, b, c, d, e);"
puts $netlist "  input clk, a, b, c, d, e;"
puts $netlist "  wire base_q, base_d, fix_q, fix_and, fix_d, base_out, fix_out;"
foreach {prefix d q} {base a base_q fix a fix_q} {
  puts $netlist "  SDFHx1_ASAP7_75t_R ${prefix}_start (.CLK(clk), .D($d), .SE(1'b0), .SI(1'b0), .QN($q));"
}
puts $netlist "  AO32x1_ASAP7_75t_R base_logic (.A1(base_q), .A2(b), .A3(c), .B1(d), .B2(e), .Y(base_d));"
puts $netlist "  SDFHx1_ASAP7_75t_R base_end (.CLK(clk), .D(base_d), .SE(1'b0), .SI(1'b0), .QN(base_out));"
puts $netlist "  AO32x1_ASAP7_75t_R fix_logic (.A1(fix_q), .A2(b), .A3(c), .B1(d), .B2(e), .Y(fix_and));"
puts $netlist "  NAND2x1_ASAP7_75t_L fix_spare (.A(fix_and), .B(b), .Y(fix_d));"
puts $netlist "  SDFHx1_ASAP7_75t_R fix_end (.CLK(clk), .D(fix_d), .SE(1'b0), .SI(1'b0), .QN(fix_out));"
puts $netlist "endmodule"
close $netlist

read_verilog $folder/spare_stage.v
link_design spare_stage
create_clock -name clk -period 1052 [get_ports clk]
set_input_delay 0 -clock clk [get_ports {a b c d e}]
set_input_transition 20 [all_inputs]

# One wire a side, as a lumped load. Its own RC delay, half of R times C
# and R times the pin it ends on, is added by hand for both segments.
set base [get_property [lindex [find_timing_paths -to [get_pins base_end/D] -path_delay max] 0] slack]
puts [format "spare stage: base path %.1f ps of slack at SS and 1.052 ns" $base]
foreach length $lengths {
  set load [expr {$length * $wire_cap}]
  set_load $load [get_nets fix_and]
  set_load $load [get_nets fix_d]
  set slack [get_property [lindex [find_timing_paths -to [get_pins fix_end/D] -path_delay max] 0] slack]
  set rc [expr {2 * (0.5 * $wire_res * $length * $load + $wire_res * $length * $pin_cap)}]
  puts [format "spare stage: %2d um a side, slack %.1f ps, cost %.1f ps (%.1f ps of it the wires' own RC)" \
    $length [expr {$slack - $rc}] [expr {$base - $slack + $rc}] $rc]
}
