# ============================================================================
# vce_top.func.sdc: compress/expand unit, functional mode
# ============================================================================

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# csr_clk is divided from core_clk outside the unit and rises with every
# second core_clk edge, so the two are timed together.
create_clock -name core_clk -period 1000 -waveform {0  500} [get_ports core_clk]
create_clock -name csr_clk  -period 2000 -waveform {0 1000} [get_ports csr_clk]

set_clock_uncertainty -setup 30 [get_clocks {core_clk csr_clk}]
set_clock_uncertainty -hold  10 [get_clocks {core_clk csr_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# test_mode is static and low in functional use. It selects the functional
# input of both clock multiplexers, so no generated clock is needed on their
# outputs.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low in functional use, so every scan register takes its D input
# and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# test_clk is stopped in functional use.
set_case_analysis 0 [get_ports test_clk]

# ----------------------------------------------------------------------------
# Variation, drivers and loads
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

set bank_out [get_ports {rd_data_ready rd_mask_ready wr_data wr_be wr_row wr_last wr_valid}]
set axi_out  [get_ports {s_axil_awready s_axil_wready s_axil_bresp s_axil_bvalid
                         s_axil_arready s_axil_rdata s_axil_rresp s_axil_rvalid}]

set_load  4 $bank_out
set_load 10 [get_ports {uop_ready uop_done scan_out}]
set_load 10 $axi_out

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set csr_reference  [at_mean_arrival csr_clk]

# ----------------------------------------------------------------------------
# core_clk: register-bank ports
# ----------------------------------------------------------------------------
set bank_in [get_ports {rd_data rd_data_valid rd_mask rd_mask_valid wr_ready}]

set_input_delay  {*}$core_reference -min   0 $bank_in
set_input_delay  {*}$core_reference -max 450 $bank_in
set_output_delay {*}$core_reference -min   0 $bank_out
set_output_delay {*}$core_reference -max 450 $bank_out

# ----------------------------------------------------------------------------
# core_clk: micro-op port
# ----------------------------------------------------------------------------
set uop_in  [get_ports {uop_valid uop_data}]
set uop_out [get_ports {uop_ready uop_done}]

set_input_delay  {*}$core_reference -min   0 $uop_in
set_input_delay  {*}$core_reference -max 550 $uop_in
set_output_delay {*}$core_reference -min   0 $uop_out
set_output_delay {*}$core_reference -max 550 $uop_out

# ----------------------------------------------------------------------------
# core_clk: scan ports
# ----------------------------------------------------------------------------
# In functional use the scan ports are held by the test controller beside the
# unit, so they get a short outside budget. That leaves the wires to the far
# tile column, about 450 um, most of the cycle.
set_input_delay  {*}$core_reference -min   0 [get_ports scan_in]
set_input_delay  {*}$core_reference -max 200 [get_ports scan_in]
set_output_delay {*}$core_reference -min   0 [get_ports scan_out]
set_output_delay {*}$core_reference -max 200 [get_ports scan_out]

# ----------------------------------------------------------------------------
# core_clk: reset
# ----------------------------------------------------------------------------
set_input_delay -clock core_clk 0 [get_ports core_rst_n]

# core_rst_n is asynchronous and feeds only its two-register synchronizer. The
# bound keeps the wire to the first stage within one core_clk cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
# The synchronizer takes core_rst_n at any time, so its hold check is removed.
set_false_path -hold -from [get_ports core_rst_n]

# ----------------------------------------------------------------------------
# csr_clk: AXI4-Lite port
# ----------------------------------------------------------------------------
set axi_in [get_ports {s_axil_awaddr s_axil_awvalid s_axil_wdata s_axil_wstrb s_axil_wvalid
                       s_axil_bready s_axil_araddr s_axil_arvalid s_axil_rready}]

set_input_delay  {*}$csr_reference -min    0 $axi_in
set_input_delay  {*}$csr_reference -max 1000 $axi_in
set_output_delay {*}$csr_reference -min    0 $axi_out
set_output_delay {*}$csr_reference -max 1000 $axi_out

# ----------------------------------------------------------------------------
# csr_clk: reset
# ----------------------------------------------------------------------------
set_input_delay -clock csr_clk 0 [get_ports csr_rst_n]

# csr_rst_n is asynchronous and feeds only its two-register synchronizer. The
# bound keeps the wire to the first stage within one core_clk cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_ports csr_rst_n]
# The synchronizer takes csr_rst_n at any time, so its hold check is removed.
set_false_path -hold -from [get_ports csr_rst_n]
