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

# CHECKS
run_checks {check_macros check_constraints {check_supplies 0}}

save_stage global
