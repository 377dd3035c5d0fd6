source flow/afd_slice/setup.tcl
read_db $::env(RESULTS)/place/afd_slice.odb

# Views are written one corner a session and without the drive constraints,
# because the clock port's driving cell would otherwise enter every arc and
# several corners in one session give every view the slow clock-to-output.
read_sdc_strict $::env(VIEW_SDC)
estimate_parasitics -placement

set views $::env(RESULTS)/abstract
file mkdir $views
write_timing_model -library_name afd_slice_$::env(CORNER) $views/afd_slice_$::env(CORNER).lib
if {$::env(CORNER) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/afd_slice.lef
}
