source eco/round.tcl
open_round afd_slice

# CHANGES
# Round 0 missed 1.052 ns on 21 endpoints, all in the multiply and compare
# and the fair-share scaling, by up to 37.5 ps. Their paths are mostly RVT
# and LVT adders, so each failing path gets faster flavours, slowest cell
# first, until it meets with 3 ps in hand. Hold at FF may not fall below the
# base's +6.4 ps.
swap_failing_paths 3.0 10.0 6.4 400 10.0

finish_round afd_slice
