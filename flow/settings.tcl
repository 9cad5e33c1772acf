# -----------------------------------------------------------------------------
# settings.tcl  Layout settings of rsdec by stage
# -----------------------------------------------------------------------------

# Options that only the layout tool takes
source tools/layout_options.tcl

# scan_en is left free in the flow, so that the shift paths through the scan
# multiplexers get hold repair. Sign-off holds it constant by case analysis in
# every mode and times no path from the port, so the flow times none either;
# else repair spends itself on scan_en to the ring_clk flops, a crossing that
# no mode has (-0.74 ns at the repair stage of release 1.3).
#
# Where the level's shift mode times scan_en (scan_enable_timed), the flow
# times it too, on the interface's core_clk budget at the functional period,
# so that repair builds its tree and mends its hold from the mean clock
# arrival. Its ring_clk loads are timed in the shift mode on ring_clk, and are
# left out here. With the late input delay at zero instead, trial compact_A6
# took 916 hold buffers against compact_A9's 283 and went over the cell count.
set scan_enable_timed 0
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    if {$::scan_enable_timed} {
        set_false_path -from [get_ports scan_en] -to [get_clocks ring_clk]
    } else {
        set_false_path -from [get_ports scan_en]
    }
}

# The flow also times the test-mode reset bypass, which only sign-off's shift
# mode times (against the specification's 7.30 ns from the pins), to a tighter
# bound, so that repair builds the reset trees short enough for it. Without
# this the shift mode kept 0.83 ns at 137 MHz, against the 1.0 ns asked.
set reset_bypass_flow_ns 6.0
proc time_reset_bypass {} {
    unset_case_analysis [get_ports test_mode]
    set_max_delay $::reset_bypass_flow_ns -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
}

# -----------------------------------------------------------------------------
# Kit
# -----------------------------------------------------------------------------

set kit_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set site         CoreSite
set node_master  RM_IHPSG13_1P_64x64_c2_bm_bist
set sym_master   RM_IHPSG13_2P_256x16_c2_bm_bist

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# Capacitance scale of each timed corner on the nominal rules, and each cut
# layer's resistance in ohms from the technology LEF, as sign-off takes them
set corner_capacitance_scale {
    slow 1.12
    fast 0.88
}
set via_ohms {
    Cont    22.0
    Via1    20.0
    Via2    20.0
    Via3    20.0
    Via4    20.0
    TopVia1  4.0
    TopVia2  2.2
}

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The outline is fixed at RTL freeze and no longer follows the netlist. The
# die is 3406.88 x 866.72 um from the origin. The core is 3386.88 x 846.72 um,
# 224 rows of 7056 sites, and its origin sits on the site, row and track
# grids, so its margins to the die are 8.66 to 11.34 um.
set die_area         {0 0 3406.88 866.72}
set core_area        {10.08 11.34 3396.96 858.06}
set utilization      0.52
set aspect_ratio     4.0
set die_margin       10.0
set node_gap         10.0
set symbol_channel   40.0
set symbol_east_gap  5.0
set macro_halo_x     5.0
set macro_halo_y     10.0
set pin_clearance    10.0
set macro_plan       column
set symbol_strip_density 0
# West edge of a single symbol macro, or 0 for the east end
set symbol_x         0
set pin_places       flow/pin_places.tcl
set signal_layers    Metal2-Metal5
set top_signal_layer Metal5
set pin_hor_layer    Metal3
set pin_ver_layer    Metal2

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

set rail_width       0.44
set strap_m5_width   2.0
set strap_m5_pitch   52.92
set strap_m5_offset  1.89
set strap_tm1_width  2.2
set strap_tm1_pitch  100.8
set macro_m5_width   2.0
set macro_m5_pitch   12.0

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

set core_chains      7
set ring_chain       7
set scan_column      20.0

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set placement_density 0.62
set capture_band      40.0
set symbol_capture_band 0
set loads_at_memory_pins 0
set memory_load_reach    150
set slew_margin       10
set cap_margin        10

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

set asynchronous_inputs {core_rst_n ring_rst_n}
set macro_orientations  {R0 MX}
set utilization_tolerance  0.02
set placed_utilization_max 0.62

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# Groups on a grid in each area of rows: extent x0 y0 x1 y1 in um, columns,
# rows. None stands over or between the macros or in a capture region.
set spare_prefix spare_
set spare_areas {
    band     {10.08 85.70 2383.52 783.70}    10 3
    corridor {2383.52 11.34 2967.32 858.06}  4 6
    south    {2967.32 11.34 3391.96 90.76}   2 1
    north    {2967.32 778.64 3391.96 858.06} 2 1
}

# Each row of a group from the bottom, cells west to east. Every input is
# tied to the tie cell ahead of it, 8 inputs at most, the kit's fanout limit.
set spare_group_rows {
    {tie_0 sg13g2_tielo flop_0 sg13g2_sdfrbpq_1 flop_1 sg13g2_sdfrbpq_1}
    {tie_1 sg13g2_tielo nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1 nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1
     tie_4 sg13g2_tielo aoi sg13g2_a21oi_1 oai sg13g2_o21ai_1 diode sg13g2_antennanp high sg13g2_tiehi}
    {tie_2 sg13g2_tielo nand4 sg13g2_nand4_1 xor2 sg13g2_xor2_1 inv sg13g2_inv_2 buf sg13g2_buf_4
     tie_3 sg13g2_tielo mux_0 sg13g2_mux2_1 mux_1 sg13g2_mux2_1 delay sg13g2_dlygate4sd3_1}
}
# Spare flops of core_clk take their clock through a clock gate, whose enable
# a tie cell holds low, so that they draw no clock power. A change that uses a
# spare flop ties that gate's enable high. The four ring_clk spare flops stay
# on the ring tree: at 25 MHz they draw about 4 uW, and a gate there would take
# scan_en of the core domain into a ring_clk clock gating check.
set spare_clock_gates      {core_clk clock_gate_spares}
set spare_clock_gate_cell  sg13g2_slgcp_1
set spare_clock_tie_cell   sg13g2_tielo
set spare_ring_row    {tie_5 sg13g2_tielo ring_flop_0 sg13g2_sdfrbpq_1 ring_flop_1 sg13g2_sdfrbpq_1}
set spare_ring_area   corridor
set spare_ring_groups 2
set spare_ring_pull   140
set spare_tie_fanout  8

# A via landing over each open output, width and height in um, is kept clear
# on this layer while the block is routed.
set spare_access_layer Metal2
set spare_access_pad   {0.2 0.29}

# Readiness check: register to spare distance in um by area, and the least
# free share of Metal2 to Metal4 track length round each group
set spare_reach            {band 265 corridor 170 north 175 south 175 channels 580 ring 170}
set spare_free_track_share 0.2

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

set cts_cluster_size      8
set cts_max_skew          0.15
set cts_max_slew          0.22
set macro_clock_root      sg13g2_buf_16
set macro_clock_net       core_clk_macro
set macro_advance_slow    0.8
set macro_advance_fast    0.3
set register_delay_cells  {sg13g2_dlygate4sd1_1}
set memory_count          10
set macro_clock_pins      14
# A level may give its symbol memory a clock branch of its own (net, root cell)
set symbol_clock_net      {}
set symbol_clock_root     sg13g2_buf_16
# Loads of a net that the search for clock root cells passes through
set clock_root_loads      2

# Greatest advance at slow that leaves register to memory setup +1.0 ns
set macro_advance_slow_max 1.80

# -----------------------------------------------------------------------------
# Timing repair after the tree
# -----------------------------------------------------------------------------

# Setup is repaired to a margin on the estimates, on the failing paths alone.
# With no margin, the 150 MHz grade kept 0.40 ns at sign-off on a slice's
# capture to write data path, against the 0.50 ns that the specification asks.
set setup_margin          0.35
set hold_margin           0.10
set hold_buffer_percent   30

# -----------------------------------------------------------------------------
# Global routing
# -----------------------------------------------------------------------------

# Capacity held back on each layer, most on the crowded lower layers.
set route_adjustments {
    Metal2 0.60
    Metal3 0.45
    Metal4 0.15
    Metal5 0.15
}
set congestion_iterations   100
set antenna_cell          sg13g2_antennanp
set antenna_ratio_margin  10

# -----------------------------------------------------------------------------
# Detailed routing and finish
# -----------------------------------------------------------------------------

set route_threads         8
set route_end_iteration   64

# Decap cells go in before detailed routing, with the narrow fill cells for
# gaps of one to three sites. Fill placement takes the widest cell that fits,
# so the wide fill cells stay out of that list.
set decap_cells           {sg13g2_decap_8 sg13g2_decap_4}
set narrow_fill_cells     {sg13g2_fill_2 sg13g2_fill_1}
set fill_cells            {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# -----------------------------------------------------------------------------
# Engineering change on the routed block
# -----------------------------------------------------------------------------

set eco_hold_margin       0.05
set eco_hold_repair       always
set eco_setup_margin      0.0
set eco_setup_few_cells   0

# -----------------------------------------------------------------------------
# Level
# -----------------------------------------------------------------------------

# Each derivative takes these settings with its own outline, macro plan, pins
# and spare grid.
if {[info exists ::env(FLOW_LEVEL)] && $::env(FLOW_LEVEL) eq "rsdec_compact"} {
    source flow/compact.tcl
}
if {[info exists ::env(FLOW_LEVEL)] && $::env(FLOW_LEVEL) eq "rsdec_sym1024"} {
    source flow/sym1024.tcl
}
# A trial of the layout flow may add settings of its own, last.
if {[info exists ::env(TRIAL_SETTINGS)] && $::env(TRIAL_SETTINGS) ne ""} {
    source $::env(TRIAL_SETTINGS)
}
