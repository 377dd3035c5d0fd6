source eco/round.tcl
open_round afd_top [list $::env(SLICE_LEF)] [list $::env(SLICE_LIBS)]

# CHANGES
# The base with spares meets 1.052 ns by 4.3 ps at round 0, with the PI step
# of the controller as the worst class. Every path under 10 ps gets faster
# flavours, slowest cell first, until it has 10 ps in hand, which gives the
# sign-off more margin than the base has. A revision whose database equals its
# base is refused by the sign-off's frozen check, so the round is needed as
# well. Hold at FF may not fall below the round's start.
swap_failing_paths 10.0 10.0 13.5 400 10.0

finish_round afd_top
