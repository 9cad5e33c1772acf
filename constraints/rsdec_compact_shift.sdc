# -----------------------------------------------------------------------------
# rsdec_compact_shift.sdc  Compact scan shift mode with scan_en timed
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

# Test mode bypasses the reset synchronizers, so the pins control the resets.
set_case_analysis 1 [get_ports test_mode]

# scan_en is left free, so that its tree to the scan multiplexers, the clock
# gates' test enables and the memory enables is timed as a test input.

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

# -----------------------------------------------------------------------------
# Scan enable
# -----------------------------------------------------------------------------

# The interface times scan_en on core_clk. It also reaches the ring_clk flops
# of chain 7, so it takes the ring test budget on ring_clk as well.
set_input_delay {*}$ring_edge -max $ring_test_ns -add_delay [get_ports scan_en]
set_input_delay {*}$ring_edge -min 0.0           -add_delay [get_ports scan_en]

# scan_en is one test input, timed in each domain on that domain's clock. Its
# core_clk launch into the ring domain would take the 7.30 ns crossing bound
# against a 20 ns port delay, so it is bounded by one ring_clk period on the
# ring flops' test enables, which the ring_clk launch times in full.
set_max_delay [get_property [get_clocks ring_clk] period] -ignore_clock_latency \
    -from [get_clocks core_clk] -to [get_pins -of_objects [all_registers -clock ring_clk] -filter "lib_pin_name == SCE"]
# Its ring_clk launch into the core domain is bounded by one core_clk period,
# for the same reason, on the core flops' test enables,
set_max_delay [get_property [get_clocks core_clk] period] -ignore_clock_latency \
    -from [get_clocks ring_clk] -to [get_pins -of_objects [all_registers -clock core_clk] -filter "lib_pin_name == SCE"]
# on the clock gates' test enables,
set_max_delay [get_property [get_clocks core_clk] period] -ignore_clock_latency \
    -from [get_clocks ring_clk] -to [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_slgcp*"] -filter "lib_pin_name == SCE"]
# and on the memories' enables, which scan_en holds off.
set_max_delay [get_property [get_clocks core_clk] period] -ignore_clock_latency \
    -from [get_clocks ring_clk] -to [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "lib_pin_name =~ ?_?EN"]
