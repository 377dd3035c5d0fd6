include = ["signoff/afd_slice.limits.toml", "signoff/afd_slice_common.toml"]
design = "designs/afd_slice.json"

# The 900 MHz revision ships on the 950 MHz revision's database.
[files]
synth = "build/afd_slice/synth/afd_slice.v"
def = "build/eco_950/afd_slice/final/afd_slice.def"
gds = "build/eco_950/afd_slice/final/afd_slice.gds"

# MODES
# The functional constraints are the base's with the 900 MHz patch applied.
[[mode]]
name = "func"
sdc = ["build/eco/constraints/afd_slice_func.sdc", "constraints/afd_slice_drive.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/afd_slice_shift.sdc", "constraints/afd_slice_drive.sdc"]

# POWER
# The workload runs the core clock at the revision's period.
[power]
workload = "test=workload +period_ns=1.111"

# FROZEN DESIGN
[frozen]
start = "build/afd_slice/final/afd_slice.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the 900 MHz revision is a timing ECO of the signed-off slice: RTL, pins, macros, clock tree and grid stay as they are"

# 900 MHZ TARGETS
# The specification's clock entry binds first, so the ECO's period is held by
# a goal of its own.
[[goal]]
figure = "period_ns"
max = 1.111

# At most 4% of the routed base's 12,890 instances without fillers and tap
# cells may be added, resized or moved over all rounds.
[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_resized + cells_moved"
max = 515
