// -----------------------------------------------------------------------------
// bank_reset_tb.sv  Core resets across the node memory bank handover
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module bank_reset_tb;

    localparam real CORE_PERIOD     = 7.30;
    localparam real RING_PERIOD     = 40.0;
    localparam real RESET_LENGTH    = 160.0;
    localparam int  LENGTH          = 204;
    localparam int  LONGEST         = 255;
    localparam int  SHORT           = 17;
    localparam int  PARITY          = 16;
    localparam int  RISE_LIMIT      = 4;
    localparam int  IDLE_LATENCY    = 2 * LENGTH + 294;
    localparam int  LATE_LOAD       = 100;
    localparam int  QUIET_CYCLES    = 4 * LENGTH;
    localparam int  TRAFFIC         = 4;
    localparam int  DRAIN_CYCLES    = IDLE_LATENCY + LATE_LOAD + TRAFFIC * LENGTH + 200;
    localparam int  TAIL_CYCLES     = LENGTH;
    localparam int  STALL_CYCLES    = 3 * LENGTH;
    localparam int  SETUP_PATIENCE  = 20 * LENGTH;
    localparam int  TABLE_SIZE      = 64;
    localparam int  LONG_CHANNEL    = 9;
    localparam int  SHORT_CHANNEL   = 4;
    localparam int  FAIL_LIMIT      = 12;
    localparam real WATCHDOG_CYCLES = 300000.0;

    // Offsets of the handover sweep, in core cycles after the first of three
    // last symbols. The first four follow it at once, the next ones fall
    // before, while and after the first bank is full and loaded, then while
    // the second one is, and the last ones while the output streams.
    localparam int  SWEEP_OFFSETS [14] = '{0, 1, 2, 3, 166, 170, 178, 190, 215, 372, 390, 500, 560, 640};

    // Assertion phases after a rising core edge. A reset of 160 ns ends 0.6 ns
    // earlier in the cycle than it began, so every release is at least
    // 0.75 ns from a core edge.
    localparam real PHASES [3] = '{1.50, 5.00, 6.50};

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
    logic       out_ready     = 1'b1;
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
    // Failures
    // =========================================================================

    int    errors = 0;
    string label  = "c, power-up";

    // The run stops at the limit, since the first failures tell the cause.
    function automatic void fail(input string message);
        errors++;
        $display("BENCH FAIL: %s: %s at %0.2f ns", label, message, $realtime);
        if (errors == FAIL_LIMIT) begin
            finish_run();
        end
    endfunction

    // =========================================================================
    // Codewords
    // =========================================================================

    function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
        logic [7:0] product;
        logic [7:0] shifted;

        product = 8'h00;
        shifted = a;
        for (int i = 0; i < 8; i++) begin
            if (b[i]) begin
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

    // Random message and parity, in the order sent
    function automatic void encode(input int length, output logic [7:0] symbols [LONGEST]);
        logic [7:0] remainder [PARITY];
        logic [7:0] feedback;

        for (int j = 0; j < PARITY; j++) begin
            remainder[j] = 8'h00;
        end
        for (int i = 0; i < length - PARITY; i++) begin
            symbols[i] = 8'($urandom);
            feedback = symbols[i] ^ remainder[PARITY - 1];
            for (int j = PARITY - 1; j > 0; j--) begin
                remainder[j] = remainder[j - 1] ^ gf_multiply(feedback, generator[j]);
            end
            remainder[0] = gf_multiply(feedback, generator[0]);
        end
        for (int j = 0; j < PARITY; j++) begin
            symbols[length - PARITY + j] = remainder[PARITY - 1 - j];
        end
    endfunction

    // =========================================================================
    // Input stream
    // =========================================================================

    // The sender stops at the next core edge once a reset has cut its
    // codeword, and leaves the input to the reset.
    bit         cut           = 1'b0;
    bit         sending       = 1'b0;
    bit         streaming     = 1'b0;
    int         cycle         = 0;
    int         release_cycle = 0;
    int         offered       = 0;
    int         offer_slot    = 0;
    int         offer_tag     = -1;
    int         patience      = SETUP_PATIENCE;
    bit         stalled       = 1'b0;
    logic [7:0] codeword_table [TABLE_SIZE][LONGEST];
    int         codeword_chan   [TABLE_SIZE];
    int         codeword_length [TABLE_SIZE];
    int         codeword_start  [TABLE_SIZE];

    // A symbol that waits longer than the patience ends the stream.
    task automatic send_codeword(input int channel, input int error_count, input int length = LENGTH);
        logic [7:0] clean [LONGEST];
        logic [7:0] hard  [LONGEST];
        logic [5:0] rel   [LONGEST];
        int         position;
        int         waited;

        encode(length, clean);
        offer_slot = (offer_slot + 1) % TABLE_SIZE;
        codeword_table[offer_slot]  = clean;
        codeword_chan[offer_slot]   = channel;
        codeword_length[offer_slot] = length;
        for (int i = 0; i < length; i++) begin
            hard[i] = clean[i];
            rel[i]  = 6'(20 + $urandom_range(43, 0));
        end

        // Correctable errors, every other one on a weak symbol
        for (int e = 0; e < error_count; e++) begin
            position = $urandom_range(length - 1, 0);
            hard[position] = clean[position] ^ 8'($urandom_range(255, 1));
            if (e % 2 == 0) begin
                rel[position] = 6'($urandom_range(5, 0));
            end
        end

        sending = 1'b1;
        offered++;
        for (int i = 0; i < length; i++) begin
            in_valid  <= 1'b1;
            in_hard   <= hard[i];
            in_second <= (hard[i] != clean[i]) ? clean[i] : 8'($urandom);
            in_rel    <= rel[i];
            in_chan   <= 4'(channel);
            in_start  <= (i == 0);
            in_end    <= (i == length - 1);
            offer_tag <= offer_slot;
            waited = 0;
            do begin
                @(posedge core_clk);
                waited++;
            end while (in_ready !== 1'b1 && !cut && waited < patience);
            if (cut) begin
                sending = 1'b0;
                return;
            end
            if (in_ready !== 1'b1) begin
                fail($sformatf("symbol %0d of a codeword on channel %0d not taken in %0d cycles, %0d cycles after the release",
                               i, channel, waited, cycle - release_cycle));
                stalled = 1'b1;
                break;
            end
        end
        in_valid  <= 1'b0;
        in_start  <= 1'b0;
        in_end    <= 1'b0;
        offer_tag <= -1;
        sending = 1'b0;
    endtask

    // Codewords on spread channels with 0 to 8 errors
    task automatic send_stream(input int count, input int first_channel);
        streaming = 1'b1;
        for (int k = 0; k < count && !cut && !stalled; k++) begin
            send_codeword((first_channel + 5 * k) % 16, (offered * 7) % 9);
        end
        streaming = 1'b0;
    endtask

    // =========================================================================
    // Port monitor
    // =========================================================================

    bit          watching       = 1'b0;
    bit          in_reset       = 1'b1;
    bit          quiet          = 1'b0;
    bit          quiet_failed   = 1'b0;
    int          rise_edge      = 0;
    int          first_take     = 0;
    int          stall_count    = 0;
    int          last_end_cycle = 0;

    int          expected [$];
    bit          open_codeword  = 1'b0;
    bit          ghost          = 1'b0;
    int          current        = 0;
    int          byte_index     = 0;
    int          differences    = 0;
    int          delivered      = 0;
    int          first_latency  = 0;
    int          latency_seen   = 0;

    logic        previous_ready    = 1'b0;
    bit          previous_transfer = 1'b0;
    bit          previous_held     = 1'b0;
    logic [14:0] previous_payload  = '0;

    // Every port is sampled at the core edge, as the neighbours see it.
    always @(posedge core_clk) begin
        logic [14:0] payload;
        bit          transfer;

        cycle++;
        payload  = {out_byte, out_chan, out_start, out_end, out_fail};
        transfer = in_valid === 1'b1 && in_ready === 1'b1;

        if (watching) begin
            if ($isunknown(in_ready) || $isunknown(out_valid)) begin
                fail($sformatf("in_ready %b, out_valid %b, edge %0d after the release", in_ready, out_valid,
                               cycle - release_cycle));
            end

            // Nothing moves in reset
            if (in_reset) begin
                if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
                    fail($sformatf("in_ready %b, out_valid %b during the reset", in_ready, out_valid));
                end
            end else begin

                // Complete codewords, in the order of their start
                if (transfer) begin
                    if (first_take == 0) begin
                        first_take = cycle - release_cycle;
                    end
                    if (offer_tag >= 0 && in_start === 1'b1) begin
                        codeword_start[offer_tag] = cycle;
                    end
                    if (offer_tag >= 0 && in_end === 1'b1) begin
                        expected.push_back(offer_tag);
                        last_end_cycle = cycle;
                    end
                end

                // Rise of in_ready after the release
                if (rise_edge == 0) begin
                    if (in_ready === 1'b1) begin
                        rise_edge = cycle - release_cycle;
                        if (rise_edge > RISE_LIMIT) begin
                            fail($sformatf("in_ready rose %0d edges after the release", rise_edge));
                        end
                    end else if (cycle - release_cycle == RISE_LIMIT) begin
                        fail($sformatf("in_ready still low %0d edges after the release", RISE_LIMIT));
                    end
                end else if (previous_ready === 1'b1 && in_ready !== 1'b1 && !previous_transfer) begin
                    fail($sformatf("in_ready fell %0d cycles after the release with no transfer before",
                                   cycle - release_cycle));
                end

                // Quiet window
                if (quiet && out_valid !== 1'b0 && !quiet_failed) begin
                    quiet_failed = 1'b1;
                    fail($sformatf("out_valid %b %0d cycles after the release, before any codeword was sent",
                                   out_valid, cycle - release_cycle));
                end

                // A held byte keeps its payload
                if (previous_held && (out_valid !== 1'b1 || payload !== previous_payload)) begin
                    fail("output byte changed while waiting on out_ready");
                end

                if (out_valid === 1'b1 && out_ready === 1'b1) begin
                    check_byte();
                end
            end
        end

        previous_ready    = in_ready;
        previous_transfer = transfer;
        previous_held     = !in_reset && out_valid === 1'b1 && out_ready !== 1'b1;
        previous_payload  = payload;

        if (in_valid === 1'b1 && in_ready !== 1'b1) begin
            stall_count++;
        end else begin
            stall_count = 0;
        end
    end

    task automatic check_byte();
        if ($isunknown({out_byte, out_chan, out_start, out_end, out_fail})) begin
            fail($sformatf("unknown output byte: %h chan %h start %b end %b fail %b", out_byte, out_chan,
                           out_start, out_end, out_fail));
            return;
        end

        if (out_start) begin
            if (open_codeword) begin
                fail($sformatf("out_start after %0d bytes of the codeword before", byte_index));
            end
            open_codeword = 1'b1;
            byte_index    = 0;
            differences   = 0;
            if (expected.size() == 0) begin
                ghost = 1'b1;
                fail($sformatf("codeword on channel %0d out %0d cycles after the release with no complete codeword pending",
                               out_chan, cycle - release_cycle));
            end else begin
                ghost   = 1'b0;
                current = expected.pop_front();
                if (out_chan != 4'(codeword_chan[current])) begin
                    fail($sformatf("codeword out on channel %0d, expected channel %0d", out_chan,
                                   codeword_chan[current]));
                end
                if (latency_seen == 0) begin
                    first_latency = cycle - codeword_start[current];
                end
                latency_seen++;
            end
        end else if (!open_codeword) begin
            fail("output byte outside a codeword");
            return;
        end

        if (!ghost) begin
            if (byte_index < LONGEST && out_byte !== codeword_table[current][byte_index]) begin
                differences++;
            end
            if (!out_start && out_chan != 4'(codeword_chan[current])) begin
                fail($sformatf("out_chan %0d on byte %0d of a codeword of channel %0d", out_chan, byte_index,
                               codeword_chan[current]));
            end
            if (out_fail !== 1'b0) begin
                fail($sformatf("out_fail on byte %0d of a correctable codeword", byte_index));
            end
        end
        byte_index++;

        if (out_end) begin
            if (!ghost && byte_index != codeword_length[current]) begin
                fail($sformatf("out_end on byte %0d of a codeword of %0d", byte_index, codeword_length[current]));
            end
            if (!ghost) begin
                if (differences != 0) begin
                    fail($sformatf("codeword of channel %0d out with %0d bytes differing from the codeword sent",
                                   codeword_chan[current], differences));
                end
                delivered++;
            end
            open_codeword = 1'b0;
        end else if (byte_index >= (ghost ? LONGEST : codeword_length[current])) begin
            fail($sformatf("no out_end after %0d bytes", byte_index));
        end
    endtask

    // =========================================================================
    // Register ring
    // =========================================================================

    // The ring carries only the bench's own requests, so every frame on its
    // output must be the response to the one outstanding request.
    localparam logic [7:0] NODE           = 8'h5a;
    localparam int         RESPONSE_LIMIT = 64;

    bit         requesting      = 1'b0;
    int         response_count  = 0;
    int         response_index  = 0;
    logic [7:0] response [5];

    always @(posedge ring_clk) begin
        if (watching && ring_rst_n === 1'b1) begin
            if (ring_out_valid === 1'b1) begin
                if (response_index == 0 && (!requesting || ring_out_data !== 8'h00)) begin
                    fail($sformatf("ring frame %h out with no request outstanding", ring_out_data));
                end
                if (response_index < 5) begin
                    response[response_index] = ring_out_data;
                end
                response_index++;
            end else if (ring_out_valid !== 1'b0) begin
                fail($sformatf("ring_out_valid %b", ring_out_valid));
            end else if (response_index != 0) begin
                if (response_index != 5) begin
                    fail($sformatf("ring response of %0d bytes", response_index));
                end
                response_index = 0;
                response_count++;
            end
        end
    end

    task automatic write_register(input logic [7:0] address, input logic [15:0] value);
        logic [7:0] frame [5];
        int         answered;
        int         waited;

        frame = '{NODE, 8'h01, address, value[15:8], value[7:0]};
        requesting = 1'b1;
        answered   = response_count;
        for (int i = 0; i < 5; i++) begin
            @(posedge ring_clk);
            ring_in_valid <= 1'b1;
            ring_in_data  <= frame[i];
        end
        @(posedge ring_clk);
        ring_in_valid <= 1'b0;
        ring_in_data  <= 8'h00;

        // The count rises at the idle cycle after the response's fifth byte.
        waited = 0;
        while (response_count == answered && waited < RESPONSE_LIMIT + 6) begin
            @(posedge ring_clk);
            waited++;
        end
        requesting = 1'b0;
        if (response_count == answered) begin
            fail($sformatf("no response to the write of register %h", address));
        end else if (response[1] !== 8'h00 || response[2] !== address) begin
            fail($sformatf("write of register %h answered with status %h for register %h", address, response[1],
                           response[2]));
        end
    endtask

    // =========================================================================
    // Resets
    // =========================================================================

    int         resets        = 0;
    int         phase_index   = 0;
    int         sent_after    = 0;
    int         out_after     = 0;
    int         full_both_a   = 0;
    int         one_full_b    = 0;
    int         bank_counts [5] = '{0, 0, 0, 0, 0};
    logic [1:0] bank_state;

    function automatic void count_bank_state();
        if ($isunknown(bank_state)) begin
            bank_counts[4]++;
        end else begin
            bank_counts[bank_state]++;
        end
    endfunction

    // Called at a core edge. The bank flags are read only to show which
    // state each reset met, and the verdict comes from the ports.
    task automatic core_reset();
        real phase;

        phase = PHASES[phase_index % 3];
        phase_index++;
        #(phase);
        bank_state = dut.u_interp.bank_full;
        count_bank_state();
        resets++;
        core_rst_n = 1'b0;
        in_reset   = 1'b1;
        cut        = 1'b1;

        // A start symbol offered through the reset must not be taken.
        in_valid   = 1'b1;
        in_start   = 1'b1;
        in_end     = 1'b0;
        in_chan    = 4'($urandom);
        in_hard    = 8'($urandom);
        offer_tag  = -1;
        out_ready  = 1'b1;
        expected.delete();
        open_codeword = 1'b0;

        #(0.5);
        if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
            fail($sformatf("in_ready %b, out_valid %b 0.5 ns after the assertion", in_ready, out_valid));
        end
        #(RESET_LENGTH - 0.5);

        core_rst_n    = 1'b1;
        in_reset      = 1'b0;
        in_valid      = 1'b0;
        in_start      = 1'b0;
        release_cycle = cycle;
        rise_edge     = 0;
        first_take    = 0;
        latency_seen  = 0;
        wait (!sending && !streaming);
        cut = 1'b0;
    endtask

    function automatic string padded(input string text);
        string result;

        result = {text, ","};
        while (result.len() < 8) begin
            result = {result, " "};
        end
        return result;
    endfunction

    // Quiet window, then codewords on several channels, every one checked
    task automatic check_release(input bit at_once, input string state, input int offset);
        int first_channel;
        int done_before;
        int waited;

        first_channel = resets % 16;
        done_before   = delivered;
        patience      = STALL_CYCLES;
        stalled       = 1'b0;
        if (at_once) begin
            // The first codeword is offered from the release on and must be
            // taken in the first cycle with in_ready high.
            send_stream(TRAFFIC, first_channel);
            if (first_take != rise_edge) begin
                fail($sformatf("first symbol taken %0d edges after the release, in_ready high from edge %0d",
                               first_take, rise_edge));
            end
        end else begin
            quiet        = 1'b1;
            quiet_failed = 1'b0;
            repeat (QUIET_CYCLES) @(posedge core_clk);
            quiet = 1'b0;
            send_stream(TRAFFIC, first_channel);
        end

        waited = 0;
        while (delivered - done_before < TRAFFIC && waited < DRAIN_CYCLES) begin
            @(posedge core_clk);
            waited++;
        end
        repeat (TAIL_CYCLES) @(posedge core_clk);
        patience = SETUP_PATIENCE;

        sent_after += TRAFFIC;
        out_after  += delivered - done_before;
        if (delivered - done_before != TRAFFIC) begin
            fail($sformatf("%0d of %0d codewords out after the release", delivered - done_before, TRAFFIC));
        end
        if (latency_seen > 0 && (first_latency < IDLE_LATENCY || first_latency > IDLE_LATENCY + LATE_LOAD)) begin
            fail($sformatf("first codeword after the release took %0d cycles, idle latency %0d", first_latency,
                           IDLE_LATENCY));
        end
        $display("reset %2d: %s bank_full %b, offset %3d, in_ready high at edge %0d, %s %0d of %0d out, latency %0d",
                 resets, padded(state), bank_state, offset, rise_edge, at_once ? "first cycle, " : "quiet window,",
                 delivered - done_before, TRAFFIC, first_latency);
    endtask

    // =========================================================================
    // Scenarios
    // =========================================================================

    // a: both banks full. The scan of a 255-symbol codeword holds the shadow
    // set, the bank of the second short codeword after it waits for the set,
    // and the engine fills the other bank with the third. Both flags then
    // stand for 10 cycles, from 555 cycles after the long codeword's last
    // symbol.
    task automatic both_banks_full(input int offset, input bit at_once);
        label = $sformatf("a, %0d cycles after the long codeword", offset);
        write_register(8'(LONG_CHANNEL), {8'h80, 8'(LONGEST)});
        write_register(8'(SHORT_CHANNEL), {8'h80, 8'(SHORT)});
        out_ready      = 1'b1;
        last_end_cycle = 0;
        stalled        = 1'b0;
        fork
            begin
                streaming = 1'b1;
                send_codeword(LONG_CHANNEL, 5, LONGEST);
                for (int k = 0; k < 3 && !cut && !stalled; k++) begin
                    send_codeword(SHORT_CHANNEL, k + 2, SHORT);
                end
                streaming = 1'b0;
            end
        join_none
        wait (streaming);
        wait (last_end_cycle != 0 || !streaming);
        if (last_end_cycle == 0) begin
            fail("the long codeword was not taken");
        end
        repeat (offset) @(posedge core_clk);
        core_reset();
        if (bank_state === 2'b11) begin
            full_both_a++;
        end
        check_release(at_once, "a", offset);
    endtask

    // Pipeline full: out_ready low until the input stalls. The output stage,
    // the held result and both candidate sets of root search then hold the
    // four codewords of the symbol buffers, so no bank is full at the reset.
    task automatic pipeline_full(input bit at_once);
        label     = "stall, out_ready low";
        out_ready = 1'b0;
        stalled   = 1'b0;
        fork
            send_stream(16, (3 * resets) % 16);
        join_none
        wait (streaming);
        wait (stall_count >= STALL_CYCLES || !streaming);
        if (stall_count < STALL_CYCLES) begin
            fail("the input did not stall with out_ready low");
        end
        core_reset();
        check_release(at_once, "stall", 0);
    endtask

    // b: reset at an offset from the last symbol of the first of three codewords
    task automatic handover(input int offset, input bit held);
        label          = $sformatf("b, %0d cycles after a last symbol%s", offset, held ? ", out_ready low" : "");
        out_ready      = !held;
        last_end_cycle = 0;
        stalled        = 1'b0;
        fork
            send_stream(3, (7 * resets + 2) % 16);
        join_none
        wait (streaming);
        wait (last_end_cycle != 0 || !streaming);
        if (last_end_cycle == 0) begin
            fail("the first codeword was not taken");
        end
        repeat (offset) @(posedge core_clk);
        core_reset();
        if (bank_state === 2'b01 || bank_state === 2'b10) begin
            one_full_b++;
        end
        check_release(offset % 4 == 1, held ? "b held" : "b", offset);
    endtask

    // =========================================================================
    // Run
    // =========================================================================

    logic [1:0] power_up;
    bit         completed = 1'b0;
    bit         finishing = 1'b0;

    initial begin : run
        make_generator();
        $display("run: core resets of %0.1f ns, %0d-cycle quiet window, %0d codewords after each release",
                 RESET_LENGTH, QUIET_CYCLES, TRAFFIC);

        // c: the first reset from the power-up state. A reset that starts low
        // gives no edge, so the clear waits for the first core edge, and the
        // ports are judged from the second.
        #(1.0);
        bank_state = dut.u_interp.bank_full;
        power_up   = bank_state;
        count_bank_state();
        @(posedge core_clk);
        #(0.5);
        watching = 1'b1;
        #(RESET_LENGTH - $realtime);
        core_rst_n    = 1'b1;
        ring_rst_n    = 1'b1;
        in_reset      = 1'b0;
        release_cycle = cycle;
        resets++;
        check_release(1'b0, "c", 0);

        // a
        both_banks_full(556, 1'b0);
        both_banks_full(559, 1'b1);
        both_banks_full(562, 1'b0);

        // b
        foreach (SWEEP_OFFSETS[i]) begin
            handover(SWEEP_OFFSETS[i], 1'b0);
        end
        handover(170, 1'b1);
        handover(401, 1'b1);

        pipeline_full(1'b1);

        completed = 1'b1;
        finish_run();
    end

    initial begin : watchdog
        #(CORE_PERIOD * WATCHDOG_CYCLES);
        fail("watchdog: the run did not finish");
        finish_run();
    end

    function automatic void finish_run();
        if (finishing) begin
            return;
        end
        finishing = 1'b1;
        label     = "run";
        $display("run: %0d resets, %0d of %0d codewords out, bank_full 11 at %0d resets, 01 or 10 at %0d, %0d cycles",
                 resets, out_after, sent_after, bank_counts[3], bank_counts[1] + bank_counts[2], cycle);
        $display("run: bank_full at power-up %b; at the resets 00 %0d, 01 %0d, 10 %0d, 11 %0d, unknown %0d",
                 power_up, bank_counts[0], bank_counts[1], bank_counts[2], bank_counts[3], bank_counts[4]);
        $display("run: scenario a met both banks full %0d times of 3, scenario b one bank full %0d times",
                 full_both_a, one_full_b);
        if (!completed) begin
            $display("BENCH FAIL: the run stopped after %0d errors", errors);
        end else if (full_both_a == 0) begin
            fail("scenario a never reset with both banks full");
        end else if (one_full_b == 0) begin
            fail("scenario b never reset with one bank full");
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
            $error("%0d errors", errors);
        end
        $finish;
    endfunction

endmodule
