# Metal revision 1 of the UHD 60p derivative (Dravite-VQE plan, section Metal revision 1):
# the derivative's configuration (dravite_vqe_60p.toml) with the patched sources at 21
# lanes, the revision's layout and clock reference, and the frozen table from the
# derivative's released layout. Keep the rest equal to the derivative's.
include = "signoff/dravite_vqe_60p.limits.toml"
design = "design_60p_r1.json"
name = "dravite_vqe_60p_r1"

# ctrl_clk is half of core_clk from the same PLL, with every ctrl_clk rising edge on a core_clk
# rising edge, and the SDCs time the two together.
related_clocks = [["core_clk", "ctrl_clk"]]

[files]
synth = "build/60p/r1/flow/synth/dravite_vqe.v"
def = "build/60p/r1/flow/results/asap7/dravite_vqe/base/6_final.def"
gds = "build/60p/r1/flow/results/asap7/dravite_vqe/base/6_final.gds"

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { VQE_CLOCK_REFERENCE = "constraints/clock_reference_60p_r1.tcl" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { VQE_CLOCK_REFERENCE = "constraints/clock_reference_60p_r1.tcl" }

# SCAN PORTS IN FUNCTIONAL MODE
# The scan flops' shift-input checks stay active with scan_en held low, so scan_in is timed in
# functional mode too. Its budget, and that of scan_out, is the current-block budget of core_clk.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

# scan_en is held at 0 in functional mode, but the flow leaves it free so that its buffer tree is
# repaired, and there it needs a budget. It takes the one of the scan inputs.
[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.365]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
reason = "asynchronous reset pin, sampled as data by a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["ctrl_rst_n"]
reason = "asynchronous reset pin, sampled as data by a two-flop synchronizer on ctrl_clk"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, the sixteen chains are stitched by location after the first global placement and stitched again after the clock tree, ordered by clock gate, leaf buffer and placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["axil_awprot", "axil_arprot"]
reason = "the register bank grants every access whatever its protection type"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "every register is a whole 32-bit word, so the byte offset of an address is not decoded"

[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the register bank answers only OKAY (00) or SLVERR (10), so bit 0 of each response is always 0"

# POWER
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# METAL REVISION 1
# Every cell, fill included, and the supply grid stay as in the released layout, and
# the change rewires spare cells on M1 to M7 alone.
[frozen]
start = "build/60p/flow/results/asap7/dravite_vqe/base/6_final.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["spare_0_7_dff0"]
reason = "the spare flop that registers a pending clear of ENABLE joins the commit flop's leaf of the ungated ctrl_clk tree"
