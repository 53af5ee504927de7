# ============================================================================
# vce_top_eco.toml: unit sign-off after the metal-only change
# ============================================================================

include = "signoff/vce_top.limits.toml"
name    = "vce_top-eco"
design  = "designs/vce_top_eco.json"

related_clocks = [["core_clk", "csr_clk"]]

[files]
synth = "build/flow/vce_top_eco/synth/vce_top.v"
def   = "build/flow/vce_top/orfs/results/asap7/vce_top/eco/6_final.def"
gds   = "build/flow/vce_top/orfs/results/asap7/vce_top/eco/6_final.gds"

[power]
# The worse virus at this level: the top's own cells draw 27.3 mW under the
# expand virus and 25.0 mW under compress (top-power-1), so the unit draws
# 105.1 mW under expand against 103.8 mW, with each tile at its own virus.
# The tiles count here with their own run's power (compress, the worse
# virus for a tile).
workload = "test=virus_expand"

# Bumps on a 50 um array over the unit, alternating VDD and VSS, each fed at
# one point: the centre line of the M9 strap of its own net nearest the
# bump's centre. The lines below are generated: scripts/bump_sources.py
# prints them from the bump list that the top's grid step writes
# (build/flow/vce_top/orfs/reports/asap7/vce_top/base/bumps.tsv).
sources.VDD = [
  ["M9",  23.080,  25.000], ["M9",  23.080, 125.000], ["M9",  77.080,  75.000],
  ["M9",  77.080, 175.000], ["M9", 125.080,  25.000], ["M9", 125.080, 125.000],
  ["M9", 173.080,  75.000], ["M9", 173.080, 175.000], ["M9", 227.080,  25.000],
  ["M9", 227.080, 125.000], ["M9", 275.080,  75.000], ["M9", 275.080, 175.000],
  ["M9", 323.080,  25.000], ["M9", 323.080, 125.000], ["M9", 377.080,  75.000],
  ["M9", 377.080, 175.000], ["M9", 425.080,  25.000], ["M9", 425.080, 125.000],
  ["M9", 473.080,  75.000], ["M9", 473.080, 175.000], ["M9", 527.080,  25.000],
  ["M9", 527.080, 125.000], ["M9", 575.080,  75.000], ["M9", 575.080, 175.000],
]
sources.VSS = [
  ["M9",  26.080,  75.000], ["M9",  26.080, 175.000], ["M9",  74.080,  25.000],
  ["M9",  74.080, 125.000], ["M9", 122.080,  75.000], ["M9", 122.080, 175.000],
  ["M9", 176.080,  25.000], ["M9", 176.080, 125.000], ["M9", 224.080,  75.000],
  ["M9", 224.080, 175.000], ["M9", 272.080,  25.000], ["M9", 272.080, 125.000],
  ["M9", 326.080,  75.000], ["M9", 326.080, 175.000], ["M9", 374.080,  25.000],
  ["M9", 374.080, 125.000], ["M9", 422.080,  75.000], ["M9", 422.080, 175.000],
  ["M9", 476.080,  25.000], ["M9", 476.080, 125.000], ["M9", 524.080,  75.000],
  ["M9", 524.080, 175.000], ["M9", 572.080,  25.000], ["M9", 572.080, 125.000],
]

# ----------------------------------------------------------------------------
# Metal-only change on release 1.1
# ----------------------------------------------------------------------------
# The start is release 1.1's routed top, which make builds again from the
# frozen sources. The change may redraw M1 to M4 and V1 to V3 alone: its
# nets are routed on M2 to M4, and each new V1 brings its M1 enclosure on
# a cell's pin. Every other layer, the cells and their places, the ports
# and pins, the outline and the clock tree stay as released.
[frozen]
start  = "build/flow/vce_top/orfs/results/asap7/vce_top/base/6_final.def"
keep   = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
except = ["spare_23_flop_0"]
reason = "The spare scan flop of island 23 holds STATUS.ERR, so it joins csr_clk's leaf clknet_leaf_1__03840_ as a new sink of the clock tree; no clock cell, place or other sink changes."

# ----------------------------------------------------------------------------
# Lane tile
# ----------------------------------------------------------------------------
[[macro]]
name = "vce_tile"
lef  = "build/flow/vce_tile/views/vce_tile.lef"
gds  = "build/flow/vce_tile/orfs/results/asap7/vce_tile/base/6_final.gds"

[macro.lib]
slow    = "build/flow/vce_tile/views/vce_tile_ss.lib"
typical = "build/flow/vce_tile/views/vce_tile_tt.lib"
fast    = "build/flow/vce_tile/views/vce_tile_ff.lib"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/vce_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vce_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Functional port budgets
# ----------------------------------------------------------------------------
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.20]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.20]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# ----------------------------------------------------------------------------
# Shift port budgets
# ----------------------------------------------------------------------------
[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 2.5]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# While shifting, every register takes its scan input and the functional
# ports carry no data, so each gets half the test period.
[[timing.port]]
name      = "rd_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "wr_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "uop_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "s_axil_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# ----------------------------------------------------------------------------
# Clocks, resets and static ports
# ----------------------------------------------------------------------------
[[timing.port]]
name      = "core_clk"
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "csr_clk"
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "test_clk"
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# Asynchronous: bounded by set_max_delay to their synchronizers.
[[timing.port]]
name      = "core_rst_n"
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "csr_rst_n"
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "test_mode"
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "scan_en"
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "Asynchronous reset of the core_clk domain, taken by its two-register synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["csr_rst_n"]
modes  = ["func"]
reason = "Asynchronous reset of the csr_clk domain, taken by its two-register synchronizer"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Scan registers replace plain ones after the floorplan and are stitched by location after global placement. The RTL ties scan_out low."

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["uop_data[6]",  "uop_data[7]",  "uop_data[8]",  "uop_data[9]",  "uop_data[10]", "uop_data[11]",
          "uop_data[12]", "uop_data[13]", "uop_data[14]", "uop_data[15]", "uop_data[16]", "uop_data[17]",
          "uop_data[18]", "uop_data[19]", "uop_data[20]", "uop_data[21]", "uop_data[22]", "uop_data[23]",
          "uop_data[24]", "uop_data[25]", "uop_data[26]", "uop_data[27]", "uop_data[28]", "uop_data[29]",
          "uop_data[30]", "uop_data[31]", "uop_data[32]", "uop_data[33]", "uop_data[34]", "uop_data[35]",
          "uop_data[36]", "uop_data[37]", "uop_data[38]", "uop_data[39]", "uop_data[40]", "uop_data[41]",
          "uop_data[42]", "uop_data[43]", "uop_data[44]", "uop_data[45]", "uop_data[46]", "uop_data[47]",
          "uop_data[48]", "uop_data[49]", "uop_data[50]", "uop_data[51]", "uop_data[52]", "uop_data[53]",
          "uop_data[54]", "uop_data[55]", "uop_data[56]", "uop_data[57]", "uop_data[58]", "uop_data[59]",
          "uop_data[60]", "uop_data[61]", "uop_data[62]", "uop_data[63]"]
reason = "Bits 63 to 6 of a micro-op are reserved and ignored by the unit (interface, section 2.4)"

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "The register slave answers OKAY or SLVERR only (interface, section 5), so bit 0 of both responses is always 0"
