# Marmolada-SCID sign-off limits for the metal-only change on release 1.3, the same as the block's, from the specification
kind = "block"
kit = "asap7"

# Planned size is about 80,000 instances; this is a ceiling at twice that
cells = 160000

# core_clk and axi_clk come from one source, axi_clk being core_clk divided by two
related_clocks = [["core_clk", "axi_clk"]]

[limits]
ir_drop_pct = 3

# M8 and M9 carry power only
[routing]
top_layer = "M7"

# SRAM power figures of the specification
[power]
macro_mw = { fakeram_256x64 = 5.0, fakeram7_64x256 = 8.0, fakeram7_128x64 = 3.0 }

# Functional clocks: 1105.92 MHz and its divide-by-two, setup 3% of the period, hold 8 ps
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.90422
uncertainty_ns = [0.008, 0.02713]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.80844
uncertainty_ns = [0.008, 0.05426]

# Scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# West, SCI-2 LLRs from the adjacent demapper
[[timing.port]]
name = "llr_*"
modes = ["func"]
input_ns = [0.0, 0.362]
output_ns = [0.0, 0.362]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# West, SCI-1 descriptor from across the modem
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.452]
output_ns = [0.0, 0.452]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

# East, result to the L1 controller
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.407]
output_ns = [0.0, 0.407]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

# North, AXI4-Lite on axi_clk
[[timing.port]]
name = "axil_*"
modes = ["func"]
input_ns = [0.0, 0.904]
output_ns = [0.0, 0.904]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "axi_rst_n"
modes = ["func"]
input_ns = [0.0, 0.904]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

# Core reset and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.452]
output_ns = [0.0, 0.452]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

# Sustained throughput: one N = 1,024 decode every 2,700 cycles
[[goal]]
figure = "bench_decode_interval_cycles"
max = 2700

# Re-decode latency from the last LLR beat to the result, without contention
[[goal]]
figure = "bench_redecode_latency_cycles"
max = 2800

# Outline fixed at RTL freeze: die of 238.896 um by 170.640 um (1.4:1), 56% starting utilization
[[goal]]
figure = "die_area_um2"
min = 40764
max = 40766
