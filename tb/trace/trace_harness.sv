// -----------------------------------------------------------------------------
// trace_harness.sv  Top-level bench with a port trace of its design
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module trace_harness;

    rsdec_tb bench ();

    bind rsdec port_trace u_port_trace (
        .core_clk       (core_clk),
        .ring_clk       (ring_clk),
        .core_rst_n     (core_rst_n),
        .ring_rst_n     (ring_rst_n),
        .in_valid       (in_valid),
        .in_ready       (in_ready),
        .in_hard        (in_hard),
        .in_second      (in_second),
        .in_rel         (in_rel),
        .in_chan        (in_chan),
        .in_start       (in_start),
        .in_end         (in_end),
        .out_valid      (out_valid),
        .out_ready      (out_ready),
        .out_byte       (out_byte),
        .out_chan       (out_chan),
        .out_start      (out_start),
        .out_end        (out_end),
        .out_fail       (out_fail),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

endmodule
