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

# SPARES
# Clusters at the controller's step and sweep, the AHB-Lite registers, both
# crossings, along the bus channel over each slice and under each slice's
# stretch of the south edge, where its port buffers stand. More clusters
# follow until every logic cell is within 48 um of a target, 2 um inside the
# reach of 50 um.
set targets {}
lappend targets step {*}[register_centre {u_step.*}]
lappend targets sweep {*}[register_centre {u_sweep.* u_timer.*}]
lappend targets registers {*}[register_centre {u_ahb_registers.* u_ahb_slave.*}]
lappend targets commit {*}[register_centre {u_commit_cdc.*}]
lappend targets snapshot {*}[register_centre {u_snapshot_cdc.*}]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "afd_slice"} {
    regexp {u_slice(\d+)$} [$inst getName] -> pipe
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    lappend targets channel$pipe $x [expr {[$box yMax] / double($units) + 10.8}]
    lappend targets south$pipe $x [expr {[$box yMin] / double($units) - 4.32}]
  }
}
insert_spares [cover_logic $targets 48] 50 $::env(RESULTS)/global/spares.tsv

# CHECKS
run_checks [list check_macros check_constraints {check_supplies 0} [list check_spares $::env(RESULTS)/global/spares.tsv]]

save_stage global
