set corner $::env(FLAT_CORNER)
set output $::env(FLAT_PORTS)
set slices {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}
file delete $output

# INPUTS
set slice_netlist $::env(FLAT_SLICE_NETLIST)
set top_netlist $::env(FLAT_TOP_NETLIST)
set slice_spef [string map [list %c $corner] $::env(FLAT_SLICE_SPEF)]
set top_spef [string map [list %c $corner] $::env(FLAT_TOP_SPEF)]
foreach path [list $slice_netlist $top_netlist $slice_spef $top_spef {*}$::env(FLAT_SDC)] {
  if {![file readable $path]} {
    puts "flat ports $corner: FAIL missing $path"
    exit 1
  }
}

source flow/common/kit.tcl
source scripts/port_slacks.tcl
sta::set_thread_count 4
read_kit_libs $corner

# NETLISTS
# Linked as in the flat timing, each slice instance to the slice's netlist.
read_verilog $slice_netlist
read_verilog $top_netlist
if {![link_design -no_black_boxes afd_top]} {
  puts "flat ports $corner: FAIL afd_top does not link"
  exit 1
}
foreach name $slices {
  if {[get_property [get_cells $name] ref_name] ne "afd_slice"} {
    puts "flat ports $corner: FAIL $name is not linked to the slice's netlist"
    exit 1
  }
}

read_spef $top_spef
foreach name $slices {
  read_spef -path $name $slice_spef
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc_strict $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
# The timer drops the parasitics of a port's net when set_load changes the
# port's load, so the parasitics are read again behind the constraints.
read_spef $top_spef
foreach name $slices {
  read_spef -path $name $slice_spef
}
# The slices' register files keep the wider derate of their typical-only
# view, which the slice's constraints give them and the top's do not.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile*]

# REFERENCE REGISTERS
# The register whose clock pin each clock's port budgets count from, with its
# early and late clock arrival.
set references {}
foreach {name pin} [array get ::clock_arrival::chosen] {
  set clock [lindex [split $name ,] 0]
  dict set references $clock [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [get_full_name $pin]]
}

# PORT SLACKS
set slacks [port_slacks {setup hold}]
write_port_slacks $output $slacks $references
set paths [file rootname $output].rpt
set file [open $paths w]
puts $file [join [lmap value [dict values $slacks] {lindex $value 3}] \n]
close $file
puts "flat ports $corner: [dict size $slacks] figures in $output, their paths in $paths"
