# ============================================================================
# vce_top.shift.sdc: compress/expand unit, scan shift mode
# ============================================================================

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name test_clk -period 10000 -waveform {0 5000} [get_ports test_clk]

set_clock_uncertainty -setup 30 [get_clocks test_clk]
set_clock_uncertainty -hold  10 [get_clocks test_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# test_mode is static and high in test. It selects test_clk at both clock
# multiplexers, so no generated clock is needed on their outputs.
set_case_analysis 1 [get_ports test_mode]
# scan_en is high while shifting, so every scan register takes its scan input
# and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# core_clk is stopped while shifting.
set_case_analysis 0 [get_ports core_clk]
# csr_clk is stopped while shifting.
set_case_analysis 0 [get_ports csr_clk]

# ----------------------------------------------------------------------------
# Variation, drivers and loads
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

set bank_out [get_ports {rd_data_ready rd_mask_ready wr_data wr_be wr_row wr_last wr_valid}]
set other_out [get_ports {uop_ready uop_done
                          s_axil_awready s_axil_wready s_axil_bresp s_axil_bvalid
                          s_axil_arready s_axil_rdata s_axil_rresp s_axil_rvalid}]

set_load  4 $bank_out
set_load 10 $other_out
set_load 10 [get_ports scan_out]

source /opt/signoff/sdc.tcl
set test_reference [at_mean_arrival test_clk]

# ----------------------------------------------------------------------------
# test_clk: scan ports
# ----------------------------------------------------------------------------
set_input_delay  {*}$test_reference -min    0 [get_ports scan_in]
set_input_delay  {*}$test_reference -max 2500 [get_ports scan_in]
set_output_delay {*}$test_reference -min    0 [get_ports scan_out]
set_output_delay {*}$test_reference -max 2500 [get_ports scan_out]

# ----------------------------------------------------------------------------
# test_clk: functional ports
# ----------------------------------------------------------------------------
# While shifting, every register takes its scan input and the functional
# ports carry no data, so each gets half the test period.
set functional_in [get_ports {rd_data rd_data_valid rd_mask rd_mask_valid wr_ready uop_valid uop_data
                              s_axil_awaddr s_axil_awvalid s_axil_wdata s_axil_wstrb s_axil_wvalid
                              s_axil_bready s_axil_araddr s_axil_arvalid s_axil_rready}]

set_input_delay  {*}$test_reference -min    0 $functional_in
set_input_delay  {*}$test_reference -max 5000 $functional_in
set_output_delay {*}$test_reference -min    0 $bank_out
set_output_delay {*}$test_reference -max 5000 $bank_out
set_output_delay {*}$test_reference -min    0 $other_out
set_output_delay {*}$test_reference -max 5000 $other_out

# ----------------------------------------------------------------------------
# test_clk: resets
# ----------------------------------------------------------------------------
set_input_delay -clock test_clk 0 [get_ports {core_rst_n csr_rst_n}]

# core_rst_n is asynchronous and feeds only its synchronizer, whose first
# stage takes its scan input while shifting. The bound matches that of
# functional mode.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
# The synchronizer takes core_rst_n at any time, so its hold check is removed.
set_false_path -hold -from [get_ports core_rst_n]
# csr_rst_n is asynchronous and feeds only its synchronizer, whose first stage
# takes its scan input while shifting. The bound matches that of functional
# mode.
set_max_delay 1000 -ignore_clock_latency -from [get_ports csr_rst_n]
# The synchronizer takes csr_rst_n at any time, so its hold check is removed.
set_false_path -hold -from [get_ports csr_rst_n]
