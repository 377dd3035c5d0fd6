source flow/afd_slice/setup.tcl
read_verilog $::env(NETLIST)
link_design afd_slice
read_sdc_strict $::env(SDC)

# MACROS BY KIND
set block [ord::get_db_block]
set sketch {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[string match *u_fair_table* $name]} {
    set fair_table $inst
  } elseif {[string match *u_state_table* $name]} {
    set state_table $inst
  } elseif {[regexp {u_row\D*(\d+)\D.*u_sram_(low|high)} $name -> row half]} {
    dict set sketch $row $half $inst
  } else {
    error "macro $name is of no known kind"
  }
}
set rows [dict size $sketch]
puts "floorplan: $rows sketch rows, [expr {2 * $rows + 2}] macros"

# OUTLINE
# Each column holds a table and one macro of every sketch row, stacked at M4
# track multiples (0.048 um) so that the macros' pins land on tracks. A band
# of full rows over the columns holds the north port registers and keeps the
# rows' extent equal to the core.
set units [$block getDbUnitsPerMicron]
set table_height [expr {[[$fair_table getMaster] getHeight] / double($units)}]
set sketch_height [expr {[[[dict get $sketch 0 low] getMaster] getHeight] / double($units)}]
set macro_width [expr {[[$fair_table getMaster] getWidth] / double($units)}]
set macro_gap 0.192
set column_height [expr {$table_height + $rows * $sketch_height + $rows * $macro_gap}]
set halo 1.08
set band_height 4.32
set core_height [expr {ceil(($column_height + $halo + $band_height) / 0.27) * 0.27}]

# The width gives 53% utilization to the placed cells, taps and macros. The
# cells are the synthesized ones with every flop at its scan size, plus 3% that
# the first placement's repairs added, and each row takes about three taps.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set tap [$db findMaster TAPCELL_ASAP7_75t_R]
set tap_area [expr {3 * $core_height / 0.27 * [$tap getWidth] * [$tap getHeight] / double($units * $units)}]
set placed_area [expr {1.03 * $cell_area + $tap_area + $macro_area}]
set core_width [expr {ceil($placed_area / 0.53 / $core_height / 0.432) * 0.432}]
puts [format "floorplan: cells %.1f um2 with scan flops, taps %.1f um2, macros %.1f um2" $cell_area $tap_area $macro_area]
puts [format "floorplan: column %.3f um, core %.3f x %.3f um" $column_height $core_width $core_height]

set margin_x 1.296
set margin_y 2.16
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $kit/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# MACRO COLUMNS
# Pins of the register files are all on the macro's west edge, so the west
# column is mirrored to face the centre. Heights snap up to the M4 pitch.
# The east column stands 0.016 um past a multiple of the M5 pitch, the mirror
# image of the west column's place on the M5 tracks. On the pitch itself a
# track runs down the middle of its pins, and the router left about 1,500
# spacing markers there.
proc snap {value pitch} {
  return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}
set west_x $margin_x
set east_x [expr {floor(($margin_x + $core_width - $macro_width - 0.016) / 0.048) * 0.048 + 0.016}]
set y $margin_y
place_macro -macro_name [$fair_table getName] -location [list $west_x $y] -orientation MY -exact
place_macro -macro_name [$state_table getName] -location [list $east_x $y] -orientation R0 -exact
set y [snap [expr {$y + $table_height + $macro_gap}] 0.048]
for {set row 0} {$row < $rows} {incr row} {
  place_macro -macro_name [[dict get $sketch $row low] getName] -location [list $west_x $y] -orientation MY -exact
  place_macro -macro_name [[dict get $sketch $row high] getName] -location [list $east_x $y] -orientation R0 -exact
  set y [snap [expr {$y + $sketch_height + $macro_gap}] 0.048]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Hold buffers for the macro inputs go beside the pin edges, so the placer
# keeps those strips two-thirds empty.
set strip 4.0
set column_top [expr {$y - $macro_gap}]
set west_edge [expr {$west_x + $macro_width + $halo}]
set east_edge [expr {$east_x - $halo}]
create_blockage -region [list $west_edge $margin_y [expr {$west_edge + $strip}] $column_top] -max_density 35
create_blockage -region [list [expr {$east_edge - $strip}] $margin_y $east_edge $column_top] -max_density 35

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# PINS
# Descriptor and decision pins face the logic between the columns, in bus
# order, decisions beside the descriptors. Everything else is on the north edge.
set south [ports_in_order {desc_valid desc_sig* desc_queue* desc_len* desc_tag* dec_valid dec_drop dec_tag*}]
place_pin_row $south south [expr {$west_edge + $strip}] [expr {$east_edge - $strip}]
set north {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name ni $south} {
    lappend north $name
  }
}
set_io_pin_constraint -pin_names $north -region top:*
exclude_io_pin_region -region left:* -region right:* -region bottom:*
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2

# SCAN SWAP
swap_scan_flops {}

save_stage floorplan
