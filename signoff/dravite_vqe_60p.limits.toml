kind = "block"
kit = "asap7"
cells = 134000                     # ceiling: twice the 67,000-cell estimate at 21 lanes

[timing]
max_slew_ns = 0.12                 # data nets at SS with ageing; clock nets 60 ps in the SDC

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9091                 # 1.1 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ctrl_clk"
modes = ["func"]
period_ns = 1.8182                 # 550 MHz, same PLL
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

# PORT BUDGETS
[[timing.port]]
name = "win_*"
modes = ["func"]
input_ns = [0.0, 0.5]              # frame-fetch DMA across the NoC
output_ns = [0.0, 0.5]

[[timing.port]]
name = "cur_*"
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]
name = "axil_*"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.9]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_128x64 = 3.0

# GOALS
[[goal]]
figure = "bench_cycles_per_block"  # FIGURE cycles_per_block; UHD 60p leaves 566 at 1.1 GHz, kept at the 640/679 share
max = 533

[[goal]]
figure = "bench_record_latency_cycles"   # FIGURE record_latency_cycles, worst block
max = 16

[[goal]]
figure = "die_area_um2"            # the 50p block's outline, so the derivative drops into its slot
max = 41950
