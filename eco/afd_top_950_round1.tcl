source eco/round.tcl
open_round afd_top [list $::env(SLICE_LEF)] [list $::env(SLICE_LIBS)]

# CHANGES
# Round 0 missed 1.052 ns on 13 endpoints of the controller's PI step, by up
# to 11.7 ps. Each failing path gets faster flavours, slowest cell first,
# until it meets with 3 ps in hand. Hold at FF may not fall below the base's
# +13.5 ps.
swap_failing_paths 3.0 10.0 13.5 400 10.0

finish_round afd_top
