include = "signoff/defect_screen.limits.toml"
design = "$design_json"
patience = 3

# clk and axi_aclk come from one source, edge-aligned at 2:1, and are
# timed together
related_clocks = [["clk", "axi_aclk"]]

# The bench also runs on a copy of the RTL with four lanes, whose own
# design.json is given with -D design_json=...
[vars]
design_json = "design.json"

[files]
synth = "build/flow/results/asap7/defect_screen/base/1_2_yosys.v"
odb = "build/flow/results/asap7/defect_screen/eco/6_final.odb"
gds = "build/flow/results/asap7/defect_screen/eco/6_final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan ports in functional mode. The specification budgets them only for
# shift, so functional mode gives them the same 40% share of its period.
# scan_in reaches only scan inputs that scan_en = 0 deselects, and scan_out
# is the last flop of its chain.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched by placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_aresetn"]
reason = "both resets are asynchronous at their pins and pass a two-flop synchronizer in their own domain"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "the two low byte address bits are ignored, because every register is one 32-bit word"

# A fault in logic that only the four-lane build elaborates, which the bench
# of that build must catch
[[fault]]
patch = "tests/faults/begin_scan_one_plane.patch"
command = "make bench-lanes4"
says = "record with no scan running"

# The trunks are routed alone on the global-route database and held through
# the detailed route and the ECO round, so placement and clock tree must
# come out of both as that database left them
[frozen]
start = "build/flow/results/asap7/defect_screen/base/5_1_grt.odb"
keep = ["placement", "clock_tree", "pins", "outline"]
reason = "the trunks are routed on the global-route database and held through the detailed route and the ECO round, whose repair may only add cells and resize cells in place"
