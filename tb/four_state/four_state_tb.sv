// -----------------------------------------------------------------------------
// four_state_tb.sv  Unknown outputs after reset, under traffic
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module four_state_tb;

    localparam real CORE_PERIOD     = 7.30;
    localparam real RING_PERIOD     = 40.0;
    localparam int  LENGTH          = 204;
    localparam int  MESSAGE         = 188;
    localparam int  PARITY          = 16;
    localparam int  CODEWORDS       = 10;
    localparam int  RESET_CODEWORD  = 6;
    localparam int  DRAIN_CYCLES    = 1500;
    localparam real WATCHDOG_NS     = 100000.0;
    localparam logic [7:0] NODE     = 8'h5a;

    // =========================================================================
    // Design
    // =========================================================================

    logic       core_clk      = 1'b0;
    logic       ring_clk      = 1'b0;
    logic       core_rst_n    = 1'b0;
    logic       ring_rst_n    = 1'b0;
    logic       in_valid      = 1'b0;
    logic [7:0] in_hard       = 8'h00;
    logic [7:0] in_second     = 8'h00;
    logic [5:0] in_rel        = 6'h00;
    logic [3:0] in_chan       = 4'h0;
    logic       in_start      = 1'b0;
    logic       in_end        = 1'b0;
    logic       out_ready     = 1'b0;
    logic       ring_in_valid = 1'b0;
    logic [7:0] ring_in_data  = 8'h00;

    logic       in_ready;
    logic       out_valid;
    logic [7:0] out_byte;
    logic [3:0] out_chan;
    logic       out_start;
    logic       out_end;
    logic       out_fail;
    logic       ring_out_valid;
    logic [7:0] ring_out_data;
    logic [7:0] scan_out;

    rsdec dut (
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
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (8'h00),
        .scan_out       (scan_out)
    );

    // =========================================================================
    // Clocks
    // =========================================================================

    initial begin
        forever begin
            #(CORE_PERIOD * 0.5);
            core_clk = ~core_clk;
        end
    end

    initial begin
        #(1.3);
        forever begin
            ring_clk = ~ring_clk;
            #(RING_PERIOD * 0.5);
        end
    end

    // =========================================================================
    // Unknown outputs
    // =========================================================================

    localparam int OUTPUTS = 17;

    bit    judging  = 1'b0;
    int    samples  = 0;
    int    unknowns = 0;
    int    errors   = 0;
    string output_name   [OUTPUTS];
    int    unknown_count [OUTPUTS];
    real   first_unknown [OUTPUTS];
    real   last_unknown  [OUTPUTS];

    function automatic void fail(input string message);
        errors++;
        $display("BENCH FAIL: %s at %0.3f ns", message, $realtime);
        $error("%s", message);
    endfunction

    function automatic logic [OUTPUTS-1:0] unknown_outputs();
        logic [OUTPUTS-1:0] unknown;

        unknown[0]  = $isunknown(in_ready);
        unknown[1]  = $isunknown(out_valid);
        unknown[2]  = $isunknown(ring_out_valid);
        for (int i = 0; i < 8; i++) begin
            unknown[3 + i] = $isunknown(scan_out[i]);
        end
        unknown[11] = $isunknown(out_byte);
        unknown[12] = $isunknown(out_chan);
        unknown[13] = $isunknown(out_start);
        unknown[14] = $isunknown(out_end);
        unknown[15] = $isunknown(out_fail);
        unknown[16] = $isunknown(ring_out_data);
        return unknown;
    endfunction

    initial begin
        output_name = '{"in_ready", "out_valid", "ring_out_valid", "scan_out[0]", "scan_out[1]", "scan_out[2]",
                        "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]", "out_byte",
                        "out_chan", "out_start", "out_end", "out_fail", "ring_out_data"};
        for (int i = 0; i < OUTPUTS; i++) begin
            unknown_count[i] = 0;
        end
    end

    // Every output is sampled at both edges of both clocks, where any receiver
    // in either domain could take it.
    always @(core_clk or ring_clk) begin
        logic [OUTPUTS-1:0] unknown;
        string              names;

        if (judging) begin
            unknown = unknown_outputs();
            names = "";
            for (int i = 0; i < OUTPUTS; i++) begin
                if (unknown[i]) begin
                    if (unknown_count[i] == 0) begin
                        first_unknown[i] = $realtime;
                    end
                    unknown_count[i]++;
                    last_unknown[i] = $realtime;
                    names = {names, " ", output_name[i]};
                end
            end
            samples++;
            if (unknown != '0) begin
                unknowns++;
                if (unknowns <= 5) begin
                    fail($sformatf("unknown output:%s", names));
                end
            end
        end
    end

    // =========================================================================
    // Codewords
    // =========================================================================

    function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
        logic [7:0] product;
        logic [7:0] shifted;

        product = 8'h00;
        shifted = a;
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            if (b[bit_index]) begin
                product ^= shifted;
            end
            shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1d : 8'h00);
        end
        return product;
    endfunction

    logic [7:0] generator [PARITY + 1];

    // Roots alpha^0 to alpha^15
    function automatic void make_generator();
        logic [7:0] root;

        generator[0] = 8'h01;
        for (int i = 1; i <= PARITY; i++) begin
            generator[i] = 8'h00;
        end
        root = 8'h01;
        for (int i = 0; i < PARITY; i++) begin
            for (int j = PARITY; j > 0; j--) begin
                generator[j] = generator[j - 1] ^ gf_multiply(generator[j], root);
            end
            generator[0] = gf_multiply(generator[0], root);
            root = gf_multiply(root, 8'h02);
        end
    endfunction

    // Systematic codeword in the order sent, highest position first
    function automatic void encode(ref logic [7:0] symbols [LENGTH]);
        logic [7:0] remainder [PARITY];
        logic [7:0] feedback;

        for (int j = 0; j < PARITY; j++) begin
            remainder[j] = 8'h00;
        end
        for (int i = 0; i < MESSAGE; i++) begin
            symbols[i] = 8'($urandom);
            feedback = symbols[i] ^ remainder[PARITY - 1];
            for (int j = PARITY - 1; j > 0; j--) begin
                remainder[j] = remainder[j - 1] ^ gf_multiply(feedback, generator[j]);
            end
            remainder[0] = gf_multiply(feedback, generator[0]);
        end
        for (int j = 0; j < PARITY; j++) begin
            symbols[MESSAGE + j] = remainder[PARITY - 1 - j];
        end
    endfunction

    // =========================================================================
    // Input stream
    // =========================================================================

    int         sent_codewords = 0;
    bit         input_done     = 1'b0;
    logic [7:0] sent_clean [16][LENGTH];

    task automatic send_codeword(input int index);
        logic [7:0] clean [LENGTH];
        logic [7:0] hard  [LENGTH];
        logic [5:0] rel   [LENGTH];
        int         errors_in;
        int         position;

        encode(clean);
        sent_clean[index % 16] = clean;
        for (int i = 0; i < LENGTH; i++) begin
            hard[i] = clean[i];
            rel[i]  = 6'(20 + $urandom_range(43, 0));
        end

        // Up to 8 errors, half of them on weak symbols
        errors_in = index % 9;
        for (int e = 0; e < errors_in; e++) begin
            position = $urandom_range(LENGTH - 1, 0);
            hard[position] = clean[position] ^ 8'($urandom_range(255, 1));
            if (e % 2 == 0) begin
                rel[position] = 6'($urandom_range(5, 0));
            end
        end

        for (int i = 0; i < LENGTH; i++) begin
            in_valid  <= 1'b1;
            in_hard   <= hard[i];
            in_second <= (hard[i] != clean[i]) ? clean[i] : 8'($urandom);
            in_rel    <= rel[i];
            in_chan   <= 4'(index % 16);
            in_start  <= (i == 0);
            in_end    <= (i == LENGTH - 1);
            do begin
                @(posedge core_clk);
            end while (in_ready !== 1'b1);
        end
        in_valid <= 1'b0;
        in_start <= 1'b0;
        in_end   <= 1'b0;
    endtask

    initial begin : input_stream
        make_generator();
        wait (judging);
        repeat (8) @(posedge core_clk);
        for (int index = 0; index < CODEWORDS; index++) begin
            send_codeword(index);
            sent_codewords++;
            repeat ($urandom_range(6, 0)) @(posedge core_clk);
        end
        input_done = 1'b1;
    end

    // =========================================================================
    // Output stream
    // =========================================================================

    int output_bytes     = 0;
    int output_codewords = 0;
    int failed_codewords = 0;
    int exact_codewords  = 0;
    int byte_index       = 0;
    int differences      = 0;

    always @(posedge core_clk) begin
        if (out_valid === 1'b1 && out_ready === 1'b1) begin
            output_bytes++;
            if (out_start === 1'b1) begin
                byte_index  = 0;
                differences = 0;
            end
            if (byte_index < LENGTH && out_byte !== sent_clean[out_chan][byte_index]) begin
                differences++;
            end
            byte_index++;
            if (out_end === 1'b1) begin
                output_codewords++;
                failed_codewords += (out_fail === 1'b1);
                exact_codewords  += (differences == 0);
                $display("output: channel %0d, %0d bytes, fail %b, %0d bytes differ from the codeword sent, %0.1f ns",
                         out_chan, byte_index, out_fail, differences, $realtime);
            end
        end
        out_ready <= ($urandom_range(99, 0) < 85);
    end

    // =========================================================================
    // Register ring
    // =========================================================================

    int responses      = 0;
    int forwarded      = 0;
    bit ring_done      = 1'b0;
    bit previous_valid = 1'b0;

    // The first byte of each frame on the output tells a response from a
    // forwarded frame.
    always @(posedge ring_clk) begin
        if (ring_out_valid === 1'b1 && !previous_valid) begin
            if (ring_out_data === 8'h00) begin
                responses++;
            end else begin
                forwarded++;
            end
        end
        previous_valid = (ring_out_valid === 1'b1);
    end

    task automatic send_frame(input logic [7:0] bytes [5], input int count);
        for (int i = 0; i < count; i++) begin
            @(posedge ring_clk);
            ring_in_valid <= 1'b1;
            ring_in_data  <= bytes[i];
        end
        @(posedge ring_clk);
        ring_in_valid <= 1'b0;
        ring_in_data  <= 8'h00;
        repeat (20) @(posedge ring_clk);
    endtask

    initial begin : ring_traffic
        logic [7:0] frame [5];

        wait (judging);
        repeat (6) @(posedge ring_clk);
        while (!input_done) begin
            frame = '{NODE, 8'h01, 8'h03, 8'h80, 8'hcc};
            send_frame(frame, 5);
            frame = '{NODE, 8'h00, 8'h13, 8'h00, 8'h00};
            send_frame(frame, 5);
            frame = '{8'h33, 8'ha5, 8'h5a, 8'h0f, 8'hf0};
            send_frame(frame, 5);
            frame = '{NODE, 8'h00, 8'h23, 8'h00, 8'h00};
            send_frame(frame, 5);
        end
        ring_done = 1'b1;
    end

    // =========================================================================
    // Resets and run
    // =========================================================================

    // Both resets are released in the middle of a core cycle, after at least
    // their minimum length of 4 and 3 ring cycles.
    initial begin : run
        $display("run: %0d codewords of %0d symbols, core reset after codeword %0d", CODEWORDS, LENGTH,
                 RESET_CODEWORD);
        repeat (2) @(posedge ring_clk);
        repeat (2) @(posedge core_clk);
        judging = 1'b1;
        repeat (4) @(posedge ring_clk);
        @(posedge core_clk);
        #(CORE_PERIOD * 0.5);
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;

        // A core reset alone in mid-traffic
        wait (sent_codewords == RESET_CODEWORD);
        repeat (100) @(posedge core_clk);
        #(CORE_PERIOD * 0.5);
        core_rst_n = 1'b0;
        repeat (5) @(posedge ring_clk);
        @(posedge core_clk);
        #(CORE_PERIOD * 0.5);
        core_rst_n = 1'b1;

        wait (input_done && ring_done);
        repeat (DRAIN_CYCLES) @(posedge core_clk);
        finish_run();
    end

    initial begin : watchdog
        #(WATCHDOG_NS);
        fail("watchdog: traffic did not finish");
        finish_run();
    end

    function automatic void finish_run();
        $display("run: %0d codewords sent, %0d out (%0d failed, %0d as sent), %0d bytes, %0d ring responses, %0d frames forwarded",
                 sent_codewords, output_codewords, failed_codewords, exact_codewords, output_bytes, responses, forwarded);
        $display("run: %0d output samples, %0d with an unknown output", samples, unknowns);
        for (int i = 0; i < OUTPUTS; i++) begin
            if (unknown_count[i] > 0) begin
                fail($sformatf("%s unknown in %0d samples from %0.1f ns to %0.1f ns", output_name[i],
                               unknown_count[i], first_unknown[i], last_unknown[i]));
            end
        end
        if (output_codewords < CODEWORDS / 2 || responses < 4 || forwarded < 2) begin
            fail("too little traffic reached the outputs");
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    endfunction

endmodule
