// -----------------------------------------------------------------------------
// scan_shift_tb.sv  Shift through every scan chain of a netlist
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int  CHAINS       = 8;
    localparam int  RING_CHAIN   = 7;
    localparam int  MAX_CYCLES   = 8192;
    localparam int  WINDOW       = 256;
    localparam real SHIFT_PERIOD = 50.0;

    // =========================================================================
    // Design in shift mode
    // =========================================================================

    logic       core_clk = 1'b0;
    logic       ring_clk = 1'b0;
    logic [7:0] scan_in  = 8'h00;
    logic [7:0] scan_out;

    logic       in_ready;
    logic       out_valid;
    logic [7:0] out_byte;
    logic [3:0] out_chan;
    logic       out_start;
    logic       out_end;
    logic       out_fail;
    logic       ring_out_valid;
    logic [7:0] ring_out_data;

    // Test mode takes both resets straight from their pins, which stay high.
    rsdec dut (
        .core_clk       (core_clk),
        .ring_clk       (ring_clk),
        .core_rst_n     (1'b1),
        .ring_rst_n     (1'b1),
        .in_valid       (1'b0),
        .in_ready       (in_ready),
        .in_hard        (8'h00),
        .in_second      (8'h00),
        .in_rel         (6'h00),
        .in_chan        (4'h0),
        .in_start       (1'b0),
        .in_end         (1'b0),
        .out_valid      (out_valid),
        .out_ready      (1'b0),
        .out_byte       (out_byte),
        .out_chan       (out_chan),
        .out_start      (out_start),
        .out_end        (out_end),
        .out_fail       (out_fail),
        .ring_in_valid  (1'b0),
        .ring_in_data   (8'h00),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b1),
        .test_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // =========================================================================
    // Settings
    // =========================================================================

    int   shift_cycles = 0;
    int   seed         = 1;
    int   expected_length   [CHAINS];
    bit   expected_inverted [CHAINS];
    logic sent [CHAINS][MAX_CYCLES];
    logic seen [CHAINS][MAX_CYCLES];
    bit   pattern_ready = 1'b0;
    bit   core_done = 1'b0;
    bit   ring_done = 1'b0;

    // =========================================================================
    // Shift
    // =========================================================================

    // Each cycle the chain input changes and the output is sampled a quarter
    // period before the rising edge, so a bit sent in cycle t is seen in
    // cycle t + length.
    task automatic shift_cycle(input int cycle, input bit ring);
        int first;
        int last;

        first = ring ? RING_CHAIN : 0;
        last  = ring ? RING_CHAIN : RING_CHAIN - 1;
        #(SHIFT_PERIOD * 0.25);
        for (int chain = first; chain <= last; chain++) begin
            seen[chain][cycle] = scan_out[chain];
            scan_in[chain]     = sent[chain][cycle];
        end
        #(SHIFT_PERIOD * 0.25);
        if (ring) begin
            ring_clk = 1'b1;
        end else begin
            core_clk = 1'b1;
        end
        #(SHIFT_PERIOD * 0.5);
        if (ring) begin
            ring_clk = 1'b0;
        end else begin
            core_clk = 1'b0;
        end
    endtask

    initial begin : core_shift
        wait (pattern_ready);
        for (int cycle = 0; cycle < shift_cycles; cycle++) begin
            shift_cycle(cycle, 1'b0);
        end
        core_done = 1'b1;
    end

    // The ring clock runs a quarter period behind the core clock.
    initial begin : ring_shift
        wait (pattern_ready);
        #(SHIFT_PERIOD * 0.25);
        for (int cycle = 0; cycle < shift_cycles; cycle++) begin
            shift_cycle(cycle, 1'b1);
        end
        ring_done = 1'b1;
    end

    // =========================================================================
    // Length of each chain
    // =========================================================================

    // The lag is the smallest shift at which every sample from then on equals
    // the sent bit, inverted or not.
    function automatic bit carries(input int chain, input int lag, input bit inverted);
        for (int cycle = lag; cycle < shift_cycles; cycle++) begin
            if (seen[chain][cycle] !== (sent[chain][cycle - lag] ^ inverted)) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    function automatic string polarity(input bit inverted);
        return inverted ? " inverted" : "";
    endfunction

    initial begin : run
        int  failures;
        int  measured;
        bit  inverted;
        int  longest;

        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            expected_length[chain]   = -1;
            expected_inverted[chain] = 1'b0;
            void'($value$plusargs($sformatf("length%0d=%%d", chain), expected_length[chain]));
            void'($value$plusargs($sformatf("inverted%0d=%%d", chain), expected_inverted[chain]));
            if (expected_length[chain] > longest) begin
                longest = expected_length[chain];
            end
        end
        if (longest + 2 * WINDOW > MAX_CYCLES) begin
            $display("BENCH FAIL: chain of %0d flops is longer than the bench holds", longest);
            $finish;
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
                sent[chain][cycle] = 1'($urandom_range(1, 0));
            end
        end
        shift_cycles = longest + 2 * WINDOW;
        pattern_ready = 1'b1;
        $display("run: %0d shift cycles of %0.1f ns, seed %0d", shift_cycles, SHIFT_PERIOD, seed);

        wait (core_done && ring_done);

        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            measured = -1;
            inverted = 1'b0;
            for (int lag = 1; lag <= shift_cycles - WINDOW && measured < 0; lag++) begin
                if (carries(chain, lag, 1'b0)) begin
                    measured = lag;
                end else if (carries(chain, lag, 1'b1)) begin
                    measured = lag;
                    inverted = 1'b1;
                end
            end

            if (expected_length[chain] < 0) begin
                $display("chain %0d: no expected length given", chain);
                failures++;
            end else if (measured < 0) begin
                $display("chain %0d: no length up to %0d shifts carries the pattern, expected %0d",
                         chain, shift_cycles - WINDOW, expected_length[chain]);
                failures++;
            end else if (measured != expected_length[chain] || inverted != expected_inverted[chain]) begin
                $display("chain %0d: length %0d%s, expected %0d%s", chain, measured, polarity(inverted),
                         expected_length[chain], polarity(expected_inverted[chain]));
                failures++;
            end else begin
                $display("chain %0d: length %0d%s", chain, measured, polarity(inverted));
            end
        end

        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d chains", failures);
        end
        $finish;
    end

endmodule
