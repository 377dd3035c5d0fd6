source flow/common/kit.tcl
set_thread_count 4
read_kit_lefs
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)

# CUT RESISTANCE
# The technology LEF gives the cut layers no resistance, so the platform's
# via values (kilohms in its RC script) are set on them before extraction.
set script [open $kit/setRC.tcl]
set cuts 0
while {[gets $script line] >= 0} {
  if {[regexp {^set_layer_rc -via (V\d) -resistance (\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $script
if {$cuts < 8} {
  error "extraction: only $cuts cut resistances found in $kit/setRC.tcl"
}

# EXTRACTION
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
