source flow/afd_slice/setup.tcl
read_db $::env(RESULTS)/pdn/afd_slice.odb
read_sdc_strict $::env(SDC)
set_dont_use $::env(DONT_USE_CELLS)

global_placement -timing_driven -density 0.6

# The strips beside the macro pins are opened again once the cells have
# spread, so that the hold buffers of later steps can use them.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# SCAN STITCH
file mkdir $::env(RESULTS)/global
set order $::env(RESULTS)/global/scan_chains.txt
file delete $order
stitch_scan_chains clk {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]} {scan_in[3] scan_out[3]}} $order

# SPARES
# A cluster beside each sketch row's update loop, at the hash registers, at
# the multiply and compare, at the fair-share scaling, and beside the port
# registers at the south (descriptors and decisions) and north (tables and
# control) edges. More clusters follow until every logic cell is within 28 um
# of a target, 2 um inside the reach of 30 um, which leaves room for a
# cluster's own spread.
set rows {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_row\D*(\d+)\D.*u_sram_low} [$inst getName] -> row]} {
    lappend rows $row
  }
}
set targets {}
foreach row [lsort -integer $rows] {
  set loop [lmap register {forward* stored* units* pick_* lanes* own*} {string cat u_row?$row?.u_sketch. $register}]
  lappend targets row$row {*}[register_centre $loop]
}
lappend targets hash {*}[register_centre {u_row?*?.u_sketch.index2*}]
lappend targets multiply {*}[register_centre {u_decide.*}]
lappend targets share {*}[register_centre {u_share.*}]
lappend targets south {*}[register_centre {u_input.* u_output.dec_*}]
lappend targets north {*}[register_centre {u_tables.* u_output.ctl_*}]
insert_spares [cover_logic $targets 28] 30 $::env(RESULTS)/global/spares.tsv

# CHECKS
run_checks [list check_macros check_constraints {check_supplies 0} [list check_spares $::env(RESULTS)/global/spares.tsv]]

save_stage global
