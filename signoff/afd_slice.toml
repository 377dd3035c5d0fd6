include = "signoff/afd_slice.limits.toml"
design = "designs/afd_slice.json"

[files]
synth = "build/afd_slice/synth/afd_slice.v"
def = "build/afd_slice/final/afd_slice.def"
gds = "build/afd_slice/final/afd_slice.gds"

# REGISTER FILES
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/afd_slice_drive.sdc", "constraints/afd_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/afd_slice_drive.sdc", "constraints/afd_slice_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"
