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
