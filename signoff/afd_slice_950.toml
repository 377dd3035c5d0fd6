include = ["signoff/afd_slice.limits.toml", "signoff/afd_slice_common.toml"]
design = "designs/afd_slice.json"

[files]
synth = "build/afd_slice/synth/afd_slice.v"
def = "build/eco_950/afd_slice/final/afd_slice.def"
gds = "build/eco_950/afd_slice/final/afd_slice.gds"

# MODES
# The functional constraints are the base's with the 950 MHz patch applied.
[[mode]]
name = "func"
sdc = ["build/eco_950/constraints/afd_slice_func.sdc", "constraints/afd_slice_drive.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/afd_slice_shift.sdc", "constraints/afd_slice_drive.sdc"]

# POWER
# The workload runs the core clock at the revision's period.
[power]
workload = "test=workload +period_ns=1.052"

# FROZEN DESIGN
# Release 2.1 is release 2.0's ECO database with the metal fix. The rounds'
# changes against the base are counted by the project's own comparison.
[frozen]
start = "build/start-2.0/source/build/eco_950/afd_slice/final/afd_slice.def"
keep = ["ports", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "release 2.1 changes release 2.0's ECO database of the slice in metal alone: cells, places, fill, clock tree, pins and outline stay as they were taped out"

[[goal]]
figure = "nets_rerouted"
max = 11

[[rebuilt]]
built = "build/fix/eco/patch.tsv"
committed = "eco/afd_slice_fix_eco.tsv"

# 950 MHZ TARGETS
# The specification's clock entry binds first, so the ECO's period is held by
# a goal of its own.
[[goal]]
figure = "period_ns"
max = 1.052

# At most 4% of the routed base's 12,890 instances without fillers and tap
# cells may be added, resized or moved. Against release 2.0's ECO database
# the fix changes none.
[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_resized + cells_moved"
max = 515
