# -----------------------------------------------------------------------------
# rsdec_shift.sdc  IHP scan shift mode at 20 MHz
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -setup 1.2  [get_clocks ring_clk]
set_clock_uncertainty -hold  0.05 [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Shift holds every scan flop on its scan input and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers, so the pins control the resets.
set_case_analysis 1 [get_ports test_mode]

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
set reset_bound_ns    7.30
set crossing_bound_ns 7.30

source [file join [file dirname [info script]] rsdec_interface.sdc]
