# ============================================================================
# vce_top.toml: compress/expand unit sign-off configuration
# ============================================================================

include = "signoff/vce_top.limits.toml"
design  = "designs/vce_top.json"

related_clocks = [["core_clk", "csr_clk"]]

[files]
synth = "build/flow/vce_top/synth/vce_top.v"
def   = "build/flow/vce_top/orfs/results/asap7/vce_top/base/6_final.def"
gds   = "build/flow/vce_top/orfs/results/asap7/vce_top/base/6_final.gds"

[power]
# The expand virus is the worse at this level, for the top's own cells and
# for the unit. The tiles count with their own run's power, also under the
# expand virus.
workload = "test=virus_expand"

# Bumps on a 50 um array over the unit, alternating VDD and VSS, each fed at
# one point: the centre line of the M9 strap of its own net nearest the
# bump's centre. The lines below are generated: scripts/bump_sources.py
# prints them from the bump list that the top's grid step writes
# (build/flow/vce_top/orfs/reports/asap7/vce_top/base/bumps.tsv).
sources.VDD = [
  ["M9",  23.080,  25.000], ["M9",  23.080, 125.000], ["M9",  77.080,  75.000],
  ["M9", 125.080,  25.000], ["M9", 125.080, 125.000], ["M9", 173.080,  75.000],
  ["M9", 227.080,  25.000], ["M9", 227.080, 125.000], ["M9", 275.080,  75.000],
  ["M9", 323.080,  25.000], ["M9", 323.080, 125.000], ["M9", 377.080,  75.000],
  ["M9", 425.080,  25.000], ["M9", 425.080, 125.000], ["M9", 473.080,  75.000],
  ["M9", 527.080,  25.000], ["M9", 527.080, 125.000],
]
sources.VSS = [
  ["M9",  26.080,  75.000], ["M9",  74.080,  25.000], ["M9",  74.080, 125.000],
  ["M9", 122.080,  75.000], ["M9", 176.080,  25.000], ["M9", 176.080, 125.000],
  ["M9", 224.080,  75.000], ["M9", 272.080,  25.000], ["M9", 272.080, 125.000],
  ["M9", 326.080,  75.000], ["M9", 374.080,  25.000], ["M9", 374.080, 125.000],
  ["M9", 422.080,  75.000], ["M9", 476.080,  25.000], ["M9", 476.080, 125.000],
  ["M9", 524.080,  75.000],
]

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

# ----------------------------------------------------------------------------
# Virus power
# ----------------------------------------------------------------------------
# The unit under the expand virus, the eight tiles with their own runs'
# power, at most 87.9 mW: 10% below release 1.2's 97.68 mW.
[[goal]]
figure = "power_mw"
max = 87.9

# ----------------------------------------------------------------------------
# Planted faults of the STATUS error logic
# ----------------------------------------------------------------------------
# Each patch changes vce_top_csr.sv alone, and the bench's axi run must fail.
[[fault]]
patch = "tests/faults/status_release_1_1.patch"       # release 1.1: a STATUS write gets OKAY and STATUS has no ERR bit
fails = "bench:run/test=axi"
[[fault]]
patch = "tests/faults/status_clear_wins.patch"       # a STATUS read clears ERR at the edge at which a new error sets it
fails = "bench:run/test=axi"
[[fault]]
patch = "tests/faults/status_no_reset.patch"       # ERR has no csr reset
fails = "bench:run/test=axi"
[[fault]]
patch = "tests/faults/status_any_read_clears.patch"       # every read clears ERR
fails = "bench:run/test=axi"
[[fault]]
patch = "tests/faults/status_unmapped_read.patch"       # an unmapped read gets SLVERR but does not set ERR
fails = "bench:run/test=axi"
[[fault]]
patch = "tests/faults/status_write_okay.patch"       # a STATUS write gets OKAY
fails = "bench:run/test=axi"
[[fault]]
patch = "tests/faults/status_write_ctrl.patch"       # a STATUS write also loads CTRL
fails = "bench:run/test=axi"
[[fault]]
patch = "tests/faults/status_write_no_set.patch"       # a STATUS write gets SLVERR but does not set ERR
fails = "bench:run/test=axi"
[[fault]]
patch = "tests/faults/status_unmapped_write.patch"       # an unmapped write gets SLVERR but does not set ERR
fails = "bench:run/test=axi"
[[fault]]
patch = "tests/faults/status_read_after_edge.patch"       # a STATUS read returns ERR from after its own edge
fails = "bench:run/test=axi"
[[fault]]
patch = "tests/faults/status_bit_missing.patch"       # STATUS bit 2 always reads 0
fails = "bench:run/test=axi"

# Counter requests while the core domain is in reset, as release 1.3 took
# them. The bench's core_reset run must fail.
[[fault]]
patch = "tests/faults/counter_reset_release_1_3.patch"  # counter requests in a core reset get OKAY
fails = "bench:run/test=core_reset"
