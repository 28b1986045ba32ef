# Settings that the base and the metal-only ECO share; signoff/dmap.toml
# and signoff/dmap_eco.toml include this file and name their own files.
design = "design.json"
patience = 4

# cfg_clk is core_clk divided by two at its source, rising edges aligned
related_clocks = [["core_clk", "cfg_clk"]]

[vars]
workload = "test=workload"

[[mode]]
name = "func"
sdc = ["constraints/dmap.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmap.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

[[inserted]]
hold = { "spare_gate_*/ENA" = 1 }
stage = "layout"
reason = "spare clock gates (specification, Spare cells), created after global placement, are shut in function by their enable flops, so the spare flops behind them hold a value that no start state fixes and the comparison cannot decide them; held open, each spare flop takes its tied data input. Spare flops reach no output in function either way"

# register addresses count in words, and no register has a writable bit in
# these positions of the write data
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]",
  "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]",
  "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]",
  "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]"]
reason = "the low two address bits are ignored and bits 12 to 15 and 23 to 30 are reserved in every register"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each through its two-flop synchronizer"

[power]
workload = "$workload"

# the bench of design.json holds twelve runs, its most; the case of core
# resets with a feedback beat waiting runs here, from the same testbench,
# and counts in coverage and mutants but not at a release
[[extra_bench]]
top = "dmap_tb"
files = ["tb/dmap_tb.sv"]
plusargs = ["+test=reset_feedback"]

# scan ports, both modes: the tester drives and samples them on core_clk
# (scan_in[15] and scan_out[15] on cfg_clk) with the detector's budget
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# functional ports in scan shift keep their functional budgets
[[timing.port]]
name = "det_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "hd_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "llr_*"
modes = ["shift"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
