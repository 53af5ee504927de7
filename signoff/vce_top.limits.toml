# vce_top: vector compress/expand unit, eight vce_tile blocks about the spine

kind = "block"
kit = "asap7"
cells = 24000                       # ceiling: twice the planned 12,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.9                   # top share of the 3% rail budget, at 1.0x virus power (2.375% at 1.25x)

[routing]
top_layer = "M7"                    # the top routes signals up to M7
top_supply_layer = "M9"             # M8 and M9 carry only power; bumps land on M9

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "csr_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Register-bank read ports of the eight lanes
[[timing.port]]
name = "rd_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4
against = "mean"

# Register-bank write ports of the eight lanes
[[timing.port]]
name = "wr_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4
against = "mean"

# Micro-op issue port
[[timing.port]]
name = "uop_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10
against = "mean"

# AXI4-Lite register port on csr_clk
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10
against = "mean"

# Throughput: worst 16,384-bit group, first read to last write, with no write back-pressure
[[goal]]
figure = "bench_max_group_cycles"
max = 27

# Throughput: cycles in which an offered source beat was not taken, with no write back-pressure
[[goal]]
figure = "bench_max_beat_gaps"
max = 0

# Outline at RTL freeze: 582.768 x 178.2 um, eight tiles at 52% utilization,
# 10.152 um channels and a 61.56 um spine strip
[[goal]]
figure = "die_area_um2"
max = 103900
