# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.*"]
reason = "rst_n is asserted at any time and released through the core reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_core_reset_fabric.*"]
reason = "the fabric side sees the core reset through a two-flop synchronizer and withdraws open requests"

[[crossing]]
scheme = "synchroniser"
from = ["u_commit_cdc.request", "u_snapshot_cdc.request"]
reason = "commit and snapshot requests, 4-phase handshake from hclk to clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_commit_cdc.acknowledge", "u_snapshot_cdc.acknowledge"]
reason = "commit and snapshot acknowledges, 4-phase handshake from clk to hclk"

[[crossing]]
scheme = "qualified"
from = ["u_commit_cdc.hold*"]
reason = "the core copies the hold registers only after the request has passed its two-flop synchronizer, and they stay until the request falls"

[[crossing]]
scheme = "qualified"
from = ["u_snapshot_cdc.frozen*"]
reason = "the frozen counters change again only after a new request, which the fabric raises only after it has loaded its copy, and the fabric copies them only after two flip-flops of the acknowledge"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "the slave answers every transfer alike, so burst, protection and lock are not needed and NONSEQ is told from SEQ by nothing"

[[allow]]
what = "unread_input"
names = [
  "ahb_haddr[31]",
  "ahb_haddr[30]",
  "ahb_haddr[29]",
  "ahb_haddr[28]",
  "ahb_haddr[27]",
  "ahb_haddr[26]",
  "ahb_haddr[25]",
  "ahb_haddr[24]",
  "ahb_haddr[23]",
  "ahb_haddr[22]",
  "ahb_haddr[21]",
  "ahb_haddr[20]",
  "ahb_haddr[19]",
  "ahb_haddr[18]",
  "ahb_haddr[17]",
  "ahb_haddr[16]",
  "ahb_haddr[15]",
  "ahb_haddr[14]",
  "ahb_haddr[13]",
  "ahb_haddr[12]",
  "ahb_haddr[1]",
  "ahb_haddr[0]",
  "ahb_hwdata[31]",
  "ahb_hwdata[30]",
  "ahb_hwdata[29]",
  "ahb_hwdata[28]",
  "ahb_hwdata[27]",
  "ahb_hwdata[26]",
  "ahb_hwdata[25]",
  "ahb_hwdata[24]",
  "ahb_hwdata[23]",
  "ahb_hwdata[22]",
  "ahb_hwdata[21]",
  "ahb_hwdata[20]",
]
reason = "the register map decodes a 4 kB window of word addresses, and no register is wider than 20 bits"

# PORT BUDGETS
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_pct = [0, 50]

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

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

# BENCH
# design.json already holds the twelve runs that the bench may have, so the
# collisions run enters the mutants and coverage checks as an extra bench.
[[extra_bench]]
top = "afd_top_tb"
files = ["tb/afd_model_pkg.sv", "tb/afd_bench_pkg.sv", "tb/afd_top_bench_pkg.sv", "tb/afd_top_tb.sv"]
plusargs = ["+test=collisions"]
