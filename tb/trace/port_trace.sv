// -----------------------------------------------------------------------------
// port_trace.sv  Records every port of rsdec once per core cycle
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module port_trace (
    input logic       core_clk,
    input logic       ring_clk,
    input logic       core_rst_n,
    input logic       ring_rst_n,
    input logic       in_valid,
    input logic       in_ready,
    input logic [7:0] in_hard,
    input logic [7:0] in_second,
    input logic [5:0] in_rel,
    input logic [3:0] in_chan,
    input logic       in_start,
    input logic       in_end,
    input logic       out_valid,
    input logic       out_ready,
    input logic [7:0] out_byte,
    input logic [3:0] out_chan,
    input logic       out_start,
    input logic       out_end,
    input logic       out_fail,
    input logic       ring_in_valid,
    input logic [7:0] ring_in_data,
    input logic       ring_out_valid,
    input logic [7:0] ring_out_data,
    input logic       scan_en,
    input logic       test_mode,
    input logic [7:0] scan_in,
    input logic [7:0] scan_out
);

    int    handle = 0;
    int    cycle  = 0;
    string path;

    initial begin
        if ($value$plusargs("trace_file=%s", path)) begin
            handle = $fopen(path, "w");
            if (handle == 0) begin
                $display("BENCH FAIL: trace file %s cannot be written", path);
                $finish;
            end
            $fwrite(handle, "cycle core_clk ring_clk core_rst_n ring_rst_n in_valid in_ready in_hard in_second");
            $fwrite(handle, " in_rel in_chan in_start in_end out_valid out_ready out_byte out_chan out_start");
            $fwrite(handle, " out_end out_fail ring_in_valid ring_in_data ring_out_valid ring_out_data scan_en");
            $fwrite(handle, " test_mode scan_in scan_out\n");
        end
    end

    // Sampled at the rising core edge, as the design's own registers see them
    always @(posedge core_clk) begin
        if (handle != 0) begin
            $fwrite(handle, "%0d %b %b %b %b %b %b %h %h %h %h %b %b %b %b %h %h %b %b %b %b %h %b %h %b %b %h %h\n",
                    cycle, core_clk, ring_clk, core_rst_n, ring_rst_n, in_valid, in_ready, in_hard, in_second,
                    in_rel, in_chan, in_start, in_end, out_valid, out_ready, out_byte, out_chan, out_start,
                    out_end, out_fail, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data, scan_en,
                    test_mode, scan_in, scan_out);
        end
        cycle++;
    end

    final begin
        if (handle != 0) begin
            $fclose(handle);
        end
    end

endmodule
