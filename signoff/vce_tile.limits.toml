# vce_tile: lane tile of the vector compress/expand unit, hardened once and placed eight times

kind = "block"
kit = "asap7"
cells = 52000                       # ceiling: twice the planned 26,000 cells

[limits]
ir_drop_pct = 0.5                   # tile share of the 3% rail budget, at 1.0x virus power (0.625% at 1.25x)

[routing]
top_layer = "M6"                    # tiles route signals on M1 to M6
top_supply_layer = "M6"

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Register-bank read port (data, mask and their handshakes)
[[timing.port]]
name = "rd_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4
against = "mean"

# Register-bank write port (data, byte enables and handshake)
[[timing.port]]
name = "wr_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4
against = "mean"

# Outline at RTL freeze: 135.0 x 54.0 um, the 2.5:1 tile at 52% utilization
# of the synthesized cell area with scan flops
[[goal]]
figure = "die_area_um2"
max = 7300
