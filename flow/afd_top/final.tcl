source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/corners.tcl
source flow/common/spares.tcl
open_stage afd_top route {SS FF} [list $::env(SLICE_LEF)] [list $::env(SLICE_LIBS)]
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)

# FILL
# Each threshold voltage has its own fillers, which abut only cells of their kind.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement
run_checks [list check_supplies [list check_spares $::env(RESULTS)/global/spares.tsv]]

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage final

# EXTRACTION
set final $::env(RESULTS)/final
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $final/afd_top.spef
foreach corner {SS FF} {
  read_spef -corner $corner $final/afd_top.spef
}
write_sdc $final/afd_top.sdc
final_reports $final {SS FF}
