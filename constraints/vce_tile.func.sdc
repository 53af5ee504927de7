# ============================================================================
# vce_tile.func.sdc: lane tile, functional mode
# ============================================================================

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 1000 -waveform {0 500} [get_ports clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# scan_en is low in functional use, so every scan register takes its D input
# and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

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
set core_reference [at_mean_arrival core_clk]

# ----------------------------------------------------------------------------
# core_clk: bank read and write ports (south edge)
# ----------------------------------------------------------------------------
set bank_in  [get_ports {rd_data rd_data_valid rd_mask rd_mask_valid wr_ready}]
set bank_out [get_ports {rd_data_ready rd_mask_ready wr_data wr_be wr_row wr_last wr_valid}]

set_input_delay  {*}$core_reference -min   0 $bank_in
set_input_delay  {*}$core_reference -max 495 $bank_in
set_output_delay {*}$core_reference -min   0 $bank_out
set_output_delay {*}$core_reference -max 495 $bank_out

# ----------------------------------------------------------------------------
# core_clk: spine and up ports (north edge)
# ----------------------------------------------------------------------------
set spine [get_ports {spine_data spine_offset spine_count spine_valid spine_mode spine_row spine_first spine_last}]

set_input_delay  {*}$core_reference -min   0 $spine
set_input_delay  {*}$core_reference -max 250 $spine

set_output_delay {*}$core_reference -min   0 [get_ports {up_data up_count up_hold}]
set_output_delay {*}$core_reference -max 600 [get_ports up_data]
set_output_delay {*}$core_reference -max 750 [get_ports up_count]
set_output_delay {*}$core_reference -max 650 [get_ports up_hold]

# ----------------------------------------------------------------------------
# core_clk: control and reset ports (west edge)
# ----------------------------------------------------------------------------
set control [get_ports {ctl_start ctl_mode ctl_sew ctl_first ctl_advance rst_n}]

set_input_delay {*}$core_reference -min   0 $control
set_input_delay {*}$core_reference -max 300 $control
set_input_delay {*}$core_reference -min   0 [get_ports ctl_hold]
set_input_delay {*}$core_reference -max 700 [get_ports ctl_hold]

# tile_id is tied at the top and never switches. It is budgeted as an early
# arrival so that it stays off the network's paths.
set_input_delay {*}$core_reference -min   0 [get_ports tile_id]
set_input_delay {*}$core_reference -max 100 [get_ports tile_id]

# ----------------------------------------------------------------------------
# core_clk: scan ports (west edge)
# ----------------------------------------------------------------------------
# The top budgets its scan ports at 200 ps, and its wiring to the farthest
# tile column takes up to 500 ps more.
set_input_delay  {*}$core_reference -min   0 [get_ports scan_in]
set_input_delay  {*}$core_reference -max 700 [get_ports scan_in]
set_output_delay {*}$core_reference -min   0 [get_ports scan_out]
set_output_delay {*}$core_reference -max 700 [get_ports scan_out]
