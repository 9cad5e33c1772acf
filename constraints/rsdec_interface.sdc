# -----------------------------------------------------------------------------
# rsdec_interface.sdc  Port budgets, drivers, loads and crossings
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set clock_ports [get_ports {core_clk ring_clk}]
set data_inputs [all_inputs -no_clocks]

set_driving_cell -lib_cell $clock_driver -pin X $clock_ports
set_driving_cell -lib_cell $data_driver  -pin X $data_inputs
set_load $port_load [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set ring_edge [at_mean_arrival ring_clk]

# -----------------------------------------------------------------------------
# Input stream (core_clk)
# -----------------------------------------------------------------------------

set stream_inputs [get_ports {in_valid in_hard[*] in_second[*] in_rel[*] in_chan[*] in_start in_end}]

set_input_delay  {*}$core_edge -max $input_stream_ns $stream_inputs
set_input_delay  {*}$core_edge -min 0.0              $stream_inputs
set_output_delay {*}$core_edge -max $input_stream_ns [get_ports in_ready]
set_output_delay {*}$core_edge -min 0.0              [get_ports in_ready]

# -----------------------------------------------------------------------------
# Output stream (core_clk)
# -----------------------------------------------------------------------------

set stream_outputs [get_ports {out_valid out_byte[*] out_chan[*] out_start out_end out_fail}]

set_output_delay {*}$core_edge -max $output_stream_ns $stream_outputs
set_output_delay {*}$core_edge -min 0.0               $stream_outputs
set_input_delay  {*}$core_edge -max $output_stream_ns [get_ports out_ready]
set_input_delay  {*}$core_edge -min 0.0               [get_ports out_ready]

# -----------------------------------------------------------------------------
# Register ring (ring_clk)
# -----------------------------------------------------------------------------

set ring_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]

set_input_delay  {*}$ring_edge -max $ring_port_ns $ring_inputs
set_input_delay  {*}$ring_edge -min 0.0           $ring_inputs
set_output_delay {*}$ring_edge -max $ring_port_ns $ring_outputs
set_output_delay {*}$ring_edge -min 0.0           $ring_outputs

# -----------------------------------------------------------------------------
# Test ports
# -----------------------------------------------------------------------------

# Chains 0 to 6 hold core_clk flops and chain 7 the ring_clk flops.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
# Scan ports take a share of their clock's period, and never less than the
# input stream's budget, which a faster grade's share would undercut.
set core_test_ns      [expr {max($test_share * [get_property [get_clocks core_clk] period], $input_stream_ns)}]
set ring_test_ns      [expr {max($test_share * [get_property [get_clocks ring_clk] period], $input_stream_ns)}]

set_input_delay  {*}$core_edge -max $core_test_ns $core_scan_inputs
set_input_delay  {*}$core_edge -min 0.0           $core_scan_inputs
set_output_delay {*}$core_edge -max $core_test_ns $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0           $core_scan_outputs

set_input_delay  {*}$ring_edge -max $ring_test_ns [get_ports {scan_in[7]}]
set_input_delay  {*}$ring_edge -min 0.0           [get_ports {scan_in[7]}]
set_output_delay {*}$ring_edge -max $ring_test_ns [get_ports {scan_out[7]}]
set_output_delay {*}$ring_edge -min 0.0           [get_ports {scan_out[7]}]

# scan_en is timed on core_clk. Its paths into the ring domain fall under the
# crossing bound below.
set_input_delay  {*}$core_edge -max $core_test_ns [get_ports scan_en]
set_input_delay  {*}$core_edge -min 0.0           [get_ports scan_en]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

set reset_inputs [get_ports {core_rst_n ring_rst_n}]

# Both resets are asynchronous at the pins and released through their
# synchronizers. In test mode they reach every flop, so their trees are held
# to one core period and hold is not checked.
set_max_delay $reset_bound_ns -ignore_clock_latency -from $reset_inputs
# Asynchronous inputs: no hold relation to either clock.
set_false_path -hold -from $reset_inputs

# -----------------------------------------------------------------------------
# Ring and core crossings
# -----------------------------------------------------------------------------

# The ring and core clocks are asynchronous. Requests, acknowledges and the core
# reset state cross through 2-flop synchronizers; the held command, address and
# data are stable for the two cycles of the request synchronizer. The bound keeps
# every crossing wire within one core period.
set_max_delay $crossing_bound_ns -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Asynchronous crossing: no hold relation between the clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Acknowledge, read data, status and core reset state into the ring domain.
set_max_delay $crossing_bound_ns -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Asynchronous crossing: no hold relation between the clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
