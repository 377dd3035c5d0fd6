# REGISTER FILES
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# PORT BUDGETS
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = "dec_*"
modes = ["func"]
output_pct = [0, 55]

[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_pct = [0, 60]
output_pct = [0, 60]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_pct = [0, 60]

[[timing.port]]
name = "slice_id*"
modes = ["func"]
input_pct = [0, 60]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_pct = [0, 30]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no clock gate or test multiplexer, and the port is kept so that every partition has the same test interface"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"
