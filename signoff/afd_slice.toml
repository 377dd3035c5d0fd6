include = ["signoff/afd_slice.limits.toml", "signoff/afd_slice_common.toml"]
design = "designs/afd_slice.json"

[files]
synth = "build/afd_slice/synth/afd_slice.v"
def = "build/afd_slice/final/afd_slice.def"
gds = "build/afd_slice/final/afd_slice.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/afd_slice_func.sdc", "constraints/afd_slice_drive.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/afd_slice_shift.sdc", "constraints/afd_slice_drive.sdc"]
