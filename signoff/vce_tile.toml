# ============================================================================
# vce_tile.toml: lane tile sign-off configuration
# ============================================================================

include = "signoff/vce_tile.limits.toml"
design  = "designs/vce_tile.json"

[files]
synth = "build/flow/vce_tile/synth/vce_tile.v"
def   = "build/flow/vce_tile/orfs/results/asap7/vce_tile/base/6_final.def"
gds   = "build/flow/vce_tile/orfs/results/asap7/vce_tile/base/6_final.gds"

[power]
# The worse virus for the tile. Up to release 1.2 that was compress (9.84
# against 9.72 mW, tile-power-1); release 1.3's chunk gating saves more
# under compress, and its tile draws 8.20 mW under expand against 8.13 mW
# (tile-recover-6, tile-signoff-8).
workload = "test=virus_expand"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/vce_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vce_tile.shift.sdc"]

# ----------------------------------------------------------------------------
# Functional port budgets (specification, section 3.3)
# ----------------------------------------------------------------------------
[[timing.port]]
name      = "spine_*"
modes     = ["func"]
input_ns  = [0.0, 0.25]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "up_data*"
modes     = ["func"]
output_ns = [0.0, 0.60]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "up_count*"
modes     = ["func"]
output_ns = [0.0, 0.75]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "up_hold"
modes     = ["func"]
output_ns = [0.0, 0.65]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "ctl_hold"
modes     = ["func"]
input_ns  = [0.0, 0.70]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "ctl_*"
modes     = ["func"]
input_ns  = [0.0, 0.30]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [0.0, 0.30]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# tile_id is tied at the top and never switches, so its budget is nominal.
[[timing.port]]
name      = "tile_id*"
modes     = ["func"]
input_ns  = [0.0, 0.10]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# The top's 200 ps scan budget plus up to 500 ps of wiring to the farthest
# tile column.
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.70]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.70]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# ----------------------------------------------------------------------------
# Shift port budgets
# ----------------------------------------------------------------------------
# The top's 2,500 ps scan budget plus its buffers and wiring to the farthest
# tile column.
[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 3.0]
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
name      = "spine_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "up_*"
modes     = ["shift"]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "ctl_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "rst_n"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "tile_id*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# ----------------------------------------------------------------------------
# Clock and static ports
# ----------------------------------------------------------------------------
[[timing.port]]
name      = "clk"
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "scan_en"
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Scan registers replace plain ones after the floorplan and are stitched by location after global placement. The RTL ties scan_out low."

# ----------------------------------------------------------------------------
# Virus power
# ----------------------------------------------------------------------------
# Release 1.3 brings the unit to 87.9 mW or less under its virus, 10% below
# release 1.2's 97.68 mW. Each tile counts eight times at the top: 8.5 mW
# leaves the top's own cells 19.9 mW.
[[goal]]
figure = "power_mw"
max = 8.5
