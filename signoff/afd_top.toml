include = ["signoff/afd_top.limits.toml", "signoff/afd_top_common.toml"]
design = "design.json"

[files]
synth = "build/afd_top/synth/afd_top.v"
def = "build/afd_top/final/afd_top.def"
gds = "build/afd_top/final/afd_top.gds"

# SLICE VIEWS
# Both revisions of the slice have the same GDS, so the run whose verdict
# counts is named.
[[macro]]
name = "afd_slice"
lef = "build/afd_slice/views/afd_slice.lef"
gds = "build/afd_slice/final/afd_slice.gds"
lib = { slow = "build/afd_slice/views/afd_slice_SS.lib", typical = "build/afd_slice/views/afd_slice_TT.lib", fast = "build/afd_slice/views/afd_slice_FF.lib" }
report = "build/signoff/afd_slice/report.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/afd_top_func.sdc", "constraints/afd_top_drive.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/afd_top_shift.sdc", "constraints/afd_top_drive.sdc"]
