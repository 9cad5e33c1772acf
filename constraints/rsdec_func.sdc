# -----------------------------------------------------------------------------
# rsdec_func.sdc  IHP functional mode at 137 MHz
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

set core_period_ns 7.30

create_clock -name core_clk -period $core_period_ns [get_ports core_clk]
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

set clock_driver      sg13g2_buf_8
set data_driver       sg13g2_buf_2
set port_load         0.020
set input_stream_ns   2.9
set output_stream_ns  3.3
set ring_port_ns      18.0
set test_share        0.4
set reset_bound_ns    $core_period_ns
set crossing_bound_ns $core_period_ns

source [file join [file dirname [info script]] rsdec_interface.sdc]
