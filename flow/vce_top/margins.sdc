# ==============================================================================
# margins.sdc: layout-only margins of vce_top, added to the flow's constraints
# ==============================================================================
# Units: ps (the constraints set them).
#
# Hold between core_clk and csr_clk is repaired with 25 ps more than the
# 10 ps of the constraints. The counters' read path into the AXI4-Lite read
# data met hold by +4.0 ps in the top's sign-off, and missed by 12.3 ps in
# the flat timing on the project's own extraction (own-checks-4), because
# the two clock trees lie about 117 ps apart there and small differences in
# the trees' wires count in full. Sign-off itself reads only the constraints
# of constraints/.
set_clock_uncertainty -hold 35 -from [get_clocks core_clk] -to [get_clocks csr_clk]
set_clock_uncertainty -hold 35 -from [get_clocks csr_clk] -to [get_clocks core_clk]

# Paths within csr_clk, the AXI4-Lite ports among them, are repaired with
# 75 ps of hold uncertainty. In shift mode the AXI4-Lite ports count from
# test_clk's mean arrival over the unit, which the tiles' registers set.
# The csr_clk registers hang on a root of twenty pad buffers, which slow
# down from the fast corner to the slow one far more than the tiles' trunk
# wires do, so they lie up to 54 ps from the tiles' registers at one corner
# or the other. The flat timing missed hold there by up to 19.8 ps
# (AXI4-Lite inputs at the slow corner, read data outputs at the fast one)
# with the constraints' 10 ps.
set_clock_uncertainty -hold 75 [get_clocks csr_clk]

# The scan outputs of the top's own chains leave a register a few microns
# from the port. The flat timing counts their budget from the unit's mean
# arrival, which the tiles' registers set about 17 ps after the top's at
# the fast corner, and missed hold at scan_out[32] by 4.5 ps, with 23 ps
# from the register's clock pin to the port. The layout keeps 50 ps there.
set_min_delay -ignore_clock_latency 50 -to [get_ports {scan_out[32] scan_out[33] scan_out[34] scan_out[35]}]

# The core_clk inputs are repaired against 20 ps more input delay. Their
# budgets count from the register nearest the mean clock arrival, and the
# layout sees only the top's own registers, whose mean lies earlier than
# the unit's, where every tile register counts. The flat timing missed
# setup from rd_data_valid[0] into tile 0 by 2.1 ps (own-checks-17), where
# the layout read at least +12.1 ps.
set_input_delay {*}$core_reference -max 470 $bank_in
set_input_delay {*}$core_reference -max 570 $uop_in
