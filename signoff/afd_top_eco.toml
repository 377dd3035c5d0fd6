include = ["signoff/afd_top.limits.toml", "signoff/afd_top_common.toml"]
design = "design.json"

# The 900 MHz revision ships on the 950 MHz revision's database.
[files]
synth = "build/afd_top/synth/afd_top.v"
def = "build/eco_950/afd_top/final/afd_top.def"
gds = "build/eco_950/afd_top/final/afd_top.gds"

# SLICE VIEWS
# The slice's views at 900 MHz, its GDS, and the run whose verdict counts.
[[macro]]
name = "afd_slice"
lef = "build/eco/afd_slice/views/afd_slice.lef"
gds = "build/eco_950/afd_slice/final/afd_slice.gds"
lib = { slow = "build/eco/afd_slice/views/afd_slice_SS.lib", typical = "build/eco/afd_slice/views/afd_slice_TT.lib", fast = "build/eco/afd_slice/views/afd_slice_FF.lib" }
report = "build/signoff/afd_slice_eco/report.json"

# MODES
# The functional constraints are the base's with the 900 MHz patch applied.
[[mode]]
name = "func"
sdc = ["build/eco/constraints/afd_top_func.sdc", "constraints/afd_top_drive.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/afd_top_shift.sdc", "constraints/afd_top_drive.sdc"]

# POWER
# The workload runs the core clock at the revision's period.
[power]
workload = "test=workload +period_ns=1.111"

# FROZEN DESIGN
[frozen]
start = "build/afd_top/final/afd_top.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the 900 MHz revision is a timing ECO of the signed-off top: RTL, floorplan, pins, slices, clock tree and grid stay as they are"

# 900 MHZ TARGETS
# The specification's clock entry binds first, so the ECO's period is held by
# a goal of its own.
[[goal]]
figure = "period_ns"
max = 1.111

# At most 4% of the routed base's 22,153 instances without fillers, tap cells
# and spares (the eight slices among them) may be added, resized or moved over
# all rounds.
[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_resized + cells_moved"
max = 886
