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

# FROZEN DESIGN
# Release 2.1 is release 2.0's slice with a metal fix.
[frozen]
start = "build/start-2.0/source/build/afd_slice/final/afd_slice.def"
keep = ["ports", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "release 2.1 changes release 2.0's slice in metal alone: cells, places, fill, clock tree, pins and outline stay as they were taped out"

# The fix routes again only the nets whose pins it moved: five that reach
# its spares, its new nets and the two tie nets that lose spare inputs.
[[goal]]
figure = "nets_rerouted"
max = 11

# The committed patch is the one that the patch script writes now.
[[rebuilt]]
built = "build/fix/base/patch.tsv"
committed = "eco/afd_slice_fix_base.tsv"
