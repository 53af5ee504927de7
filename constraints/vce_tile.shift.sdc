# ============================================================================
# vce_tile.shift.sdc: lane tile, scan shift mode
# ============================================================================

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name test_clk -period 10000 -waveform {0 5000} [get_ports clk]

set_clock_uncertainty -setup 30 [get_clocks test_clk]
set_clock_uncertainty -hold  10 [get_clocks test_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# scan_en is high while shifting, so every scan register takes its scan input
# and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Variation, drivers and loads
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

set_load  4 [get_ports {rd_data_ready rd_mask_ready wr_data wr_be wr_row wr_last wr_valid}]
set_load 10 [get_ports {up_data up_count up_hold scan_out}]

source /opt/signoff/sdc.tcl
set test_reference [at_mean_arrival test_clk]

# ----------------------------------------------------------------------------
# test_clk: scan ports (west edge)
# ----------------------------------------------------------------------------
# The top budgets its scan ports at 2,500 ps, and its buffers and wiring to
# the farthest tile column take up to 500 ps more.
set_input_delay  {*}$test_reference -min    0 [get_ports scan_in]
set_input_delay  {*}$test_reference -max 3000 [get_ports scan_in]
set_output_delay {*}$test_reference -min    0 [get_ports scan_out]
set_output_delay {*}$test_reference -max 3000 [get_ports scan_out]

# ----------------------------------------------------------------------------
# test_clk: functional ports
# ----------------------------------------------------------------------------
# While shifting, every register takes its scan input and the functional
# ports carry no data, so each gets half the test period.
set functional_in [get_ports {rd_data rd_data_valid rd_mask rd_mask_valid wr_ready
                              spine_data spine_offset spine_count spine_valid spine_mode spine_row spine_first spine_last
                              ctl_start ctl_mode ctl_sew ctl_first ctl_advance ctl_hold rst_n tile_id}]
set functional_out [get_ports {rd_data_ready rd_mask_ready wr_data wr_be wr_row wr_last wr_valid
                               up_data up_count up_hold}]

set_input_delay  {*}$test_reference -min    0 $functional_in
set_input_delay  {*}$test_reference -max 5000 $functional_in
set_output_delay {*}$test_reference -min    0 $functional_out
set_output_delay {*}$test_reference -max 5000 $functional_out
