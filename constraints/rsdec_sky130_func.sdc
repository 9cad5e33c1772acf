# -----------------------------------------------------------------------------
# rsdec_sky130_func.sdc  sky130 reference, functional mode at 85 MHz
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name core_clk -period 11.76 [get_ports core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -setup 1.2  [get_clocks ring_clk]
set_clock_uncertainty -hold  0.05 [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# test_mode is tied low in operation. Holding it keeps the reset bypass muxes
# on the synchronized resets, so the raw resets reach only the synchronizers.
set_case_analysis 0 [get_ports test_mode]

# scan_en is held low in operation, which keeps the scan multiplexers on their
# functional inputs and the memories enabled.
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Kit and budgets
# -----------------------------------------------------------------------------

set clock_driver      sky130_fd_sc_hd__buf_8
set data_driver       sky130_fd_sc_hd__buf_2
set port_load         0.020

# The stream budgets keep the IHP block's share of the period.
set input_stream_ns   4.67
set output_stream_ns  5.32
set ring_port_ns      18.0
set test_share        0.4
set reset_bound_ns    11.76
set crossing_bound_ns 11.76

source [file join [file dirname [info script]] rsdec_interface.sdc]

# -----------------------------------------------------------------------------
# Typical-only memories
# -----------------------------------------------------------------------------

# The sky130 SRAM has typical Liberty only, so its delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
