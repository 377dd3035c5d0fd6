source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/pins.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl

set_thread_count 8
read_kit_lefs
read_kit_libs $::env(CORNER)
source $kit/setRC.tcl
