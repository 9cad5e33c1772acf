# -----------------------------------------------------------------------------
# settings.tcl  Layout settings of rsdec by stage
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Kit
# -----------------------------------------------------------------------------

set kit_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set site         CoreSite
set node_master  RM_IHPSG13_1P_64x64_c2_bm_bist
set sym_master   RM_IHPSG13_2P_256x16_c2_bm_bist

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

set utilization      0.52
set aspect_ratio     4.0
set die_margin       10.0
set node_gap         10.0
set symbol_channel   40.0
set symbol_east_gap  5.0
set macro_halo_x     5.0
set macro_halo_y     10.0
set pin_clearance    10.0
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
set slew_margin       10
set cap_margin        10

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

set asynchronous_inputs {core_rst_n ring_rst_n}
set macro_orientations  {R0 MX}
set utilization_tolerance  0.02
set placed_utilization_max 0.62
