source flow/afd_top/setup.tcl
read_db $::env(RESULTS)/pdn/afd_top.odb
read_sdc_strict $::env(SDC)
set_dont_use $::env(DONT_USE_CELLS)

global_placement -timing_driven -density 0.6

# SCAN STITCH
# Chains 0 to 31 belong to the slices. The top's own flops form three chains
# on clk and one on hclk.
file mkdir $::env(RESULTS)/global
set order $::env(RESULTS)/global/scan_chains.txt
file delete $order
stitch_scan_chains clk {{scan_in[32] scan_out[32]} {scan_in[33] scan_out[33]} {scan_in[34] scan_out[34]}} $order
stitch_scan_chains hclk {{scan_in[35] scan_out[35]}} $order

# CHECKS
run_checks {check_macros check_constraints {check_supplies 0}}

save_stage global
