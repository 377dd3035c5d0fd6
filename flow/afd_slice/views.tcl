source flow/common/kit.tcl
source flow/common/checks.tcl
set_thread_count 8
read_kit_lefs
read_kit_libs $::env(CORNER)
read_db $::env(RESULTS)/final/afd_slice.odb
source $kit/setRC.tcl

# Views are written one corner a session and without the drive constraints,
# because the clock port's driving cell would otherwise enter every arc and
# several corners in one session give every view the slow clock-to-output.
set ::clock_tree_built 1
read_sdc_strict $::env(VIEW_SDC)
read_spef $::env(RESULTS)/final/afd_slice.spef

# A revision that shares another's database writes its views apart.
set views $::env(RESULTS)/views
if {[info exists ::env(VIEWS)]} {
  set views $::env(VIEWS)
}
file mkdir $views
write_timing_model -library_name afd_slice_$::env(CORNER) $views/afd_slice_$::env(CORNER).lib
if {$::env(CORNER) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/afd_slice.lef
}
