// -----------------------------------------------------------------------------
// ring_tb.sv  Unit bench of the ring node and the register file
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module ring_tb;

    // -------------------------------------------------------------------------
    // Clocks and resets
    // -------------------------------------------------------------------------

    localparam real CORE_HALF_NS = 3.65;
    localparam real RING_HALF_NS = 20.0;

    logic core_clk = 1'b0;
    logic ring_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic ring_rst_n = 1'b0;

    // One test slows the core clock below the ring clock
    real core_half_ns = CORE_HALF_NS;

    always #(core_half_ns) core_clk = ~core_clk;

    initial begin
        #(11.3);
        forever #(RING_HALF_NS) ring_clk = ~ring_clk;
    end

    // -------------------------------------------------------------------------
    // Design
    // -------------------------------------------------------------------------

    logic        core_reset_n;
    logic        ring_reset_n;
    logic        ring_in_valid = 1'b0;
    logic [7:0]  ring_in_data = 8'd0;
    logic        ring_out_valid;
    logic [7:0]  ring_out_data;
    logic        cnt_valid = 1'b0;
    logic [3:0]  cnt_chan = 4'd0;
    logic [3:0]  cnt_corrected = 4'd0;
    logic        cnt_failed = 1'b0;
    logic [16*8-1:0] cfg_length;
    logic [15:0] cfg_enable;
    logic        xfer_req;
    logic        xfer_write;
    logic [7:0]  xfer_addr;
    logic [15:0] xfer_wdata;
    logic        xfer_ack;
    logic [15:0] xfer_rdata;
    logic [1:0]  xfer_status;

    rsdec_reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (1'b0),
        .rst_n_out (core_reset_n)
    );

    rsdec_reset_sync u_ring_reset_sync (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .test_mode (1'b0),
        .rst_n_out (ring_reset_n)
    );

    rsdec_regs u_regs (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .scan_en       (1'b0),
        .cnt_valid     (cnt_valid),
        .cnt_chan      (cnt_chan),
        .cnt_corrected (cnt_corrected),
        .cnt_failed    (cnt_failed),
        .cfg_length    (cfg_length),
        .cfg_enable    (cfg_enable),
        .xfer_req      (xfer_req),
        .xfer_write    (xfer_write),
        .xfer_addr     (xfer_addr),
        .xfer_wdata    (xfer_wdata),
        .xfer_ack      (xfer_ack),
        .xfer_rdata    (xfer_rdata),
        .xfer_status   (xfer_status)
    );

    rsdec_ring u_ring (
        .clk               (ring_clk),
        .rst_n             (ring_reset_n),
        .scan_en           (1'b0),
        .ring_in_valid     (ring_in_valid),
        .ring_in_data      (ring_in_data),
        .ring_out_valid    (ring_out_valid),
        .ring_out_data     (ring_out_data),
        .core_reset_active (~core_reset_n),
        .xfer_req          (xfer_req),
        .xfer_write        (xfer_write),
        .xfer_addr         (xfer_addr),
        .xfer_wdata        (xfer_wdata),
        .xfer_ack          (xfer_ack),
        .xfer_rdata        (xfer_rdata),
        .xfer_status       (xfer_status)
    );

    // -------------------------------------------------------------------------
    // Checks
    // -------------------------------------------------------------------------

    int passed = 0;
    int failed = 0;

    task automatic check(bit condition, string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("CHECK FAIL at %0t ns: %s", $time, what);
        end
    endtask

    // -------------------------------------------------------------------------
    // Ring output monitor
    // -------------------------------------------------------------------------

    typedef byte unsigned frame_t[$];

    int     ring_cycle = 0;
    frame_t received[$];
    int     received_at[$];
    frame_t current;
    int     current_start;

    always @(posedge ring_clk) begin
        ring_cycle <= ring_cycle + 1;
    end

    always @(negedge ring_clk) begin
        if (ring_out_valid) begin
            if (current.size() == 0) begin
                current_start = ring_cycle;
            end
            current.push_back(ring_out_data);
        end else if (current.size() > 0) begin
            received.push_back(current);
            received_at.push_back(current_start);
            current = {};
        end
    end

    // -------------------------------------------------------------------------
    // Node states reached only with an acknowledge still high
    // -------------------------------------------------------------------------

    int wait_held = 0;
    int drop_held = 0;
    int short_resets = 0;
    int short_refused = 0;
    int short_kept = 0;

    always @(posedge ring_clk) begin
        if (u_ring.state == u_ring.ACCESS_WAIT && !u_ring.core_in_reset && u_ring.acknowledge) begin
            wait_held++;
        end
        if (u_ring.state == u_ring.ACCESS_DROP && u_ring.acknowledge) begin
            drop_held++;
        end
    end

    // -------------------------------------------------------------------------
    // Fields held at a frame's first byte
    // -------------------------------------------------------------------------

    // The byte count still holds the previous frame's count at a first byte,
    // and must not select a field there. A command or data byte taken from a
    // first byte is always overwritten before a well-formed frame ends, so
    // only these checks of the node's own fields can see it.
    logic        first_absorbed = 1'b0;
    logic [2:0]  length_before;
    logic [1:0]  command_before;
    logic [15:0] data_before;

    always @(posedge ring_clk) begin
        first_absorbed <= u_ring.absorb && u_ring.first_byte;
        length_before  <= u_ring.length;
        command_before <= {u_ring.command_ok, u_ring.frame_write};
        data_before    <= u_ring.frame_data;
    end

    always @(negedge ring_clk) begin
        if (first_absorbed) begin
            check({u_ring.command_ok, u_ring.frame_write} === command_before,
                  $sformatf("command field held at a first byte, byte count %0d", length_before));
            check(u_ring.frame_data[15:8] === data_before[15:8],
                  $sformatf("data bits 15:8 held at a first byte, byte count %0d", length_before));
            check(u_ring.frame_data[7:0] === data_before[7:0],
                  $sformatf("data bits 7:0 held at a first byte, byte count %0d", length_before));
        end
    end

    // -------------------------------------------------------------------------
    // Ring controller
    // -------------------------------------------------------------------------

    int sent_at;
    int sent_end;

    task automatic send_frame(frame_t frame, bit at_once = 1'b0);
        if (!at_once) begin
            @(negedge ring_clk);
        end
        sent_at = ring_cycle;
        foreach (frame[i]) begin
            ring_in_valid = 1'b1;
            ring_in_data  = frame[i];
            @(negedge ring_clk);
        end
        sent_end = ring_cycle;
        ring_in_valid = 1'b0;
        ring_in_data  = 8'd0;
    endtask

    task automatic idle_ring(int cycles);
        repeat (cycles) @(negedge ring_clk);
    endtask

    task automatic wait_frame(output frame_t frame, output int start, input int limit, output bit timed_out);
        timed_out = 1'b0;
        for (int i = 0; i < limit && received.size() == 0; i++) begin
            @(negedge ring_clk);
        end
        if (received.size() == 0) begin
            timed_out = 1'b1;
            frame = {};
            start = 0;
        end else begin
            frame = received.pop_front();
            start = received_at.pop_front();
        end
    endtask

    // One access with its response checked for format and time
    task automatic access(input byte unsigned command, input byte unsigned address, input logic [15:0] data,
                          output byte unsigned status, output logic [15:0] value);
        frame_t response;
        int     start;
        bit     timed_out;
        send_frame('{8'h5a, command, address, data[15:8], data[7:0]});
        wait_frame(response, start, 80, timed_out);
        check(!timed_out, $sformatf("response to access at 0x%02x arrives", address));
        if (timed_out) begin
            status = 8'hff;
            value  = 16'hxxxx;
            return;
        end
        check(start - sent_end <= 64, $sformatf("response starts %0d ring cycles after the request", start - sent_end));
        check(response.size() == 5, $sformatf("response has %0d bytes", response.size()));
        check(response[0] == 8'h00, "response goes to the controller");
        check(response[2] == address, "response carries the register address");
        status = response[1];
        value  = {response[3], response[4]};
    endtask

    task automatic expect_access(input byte unsigned command, input byte unsigned address, input logic [15:0] data,
                                 input byte unsigned expected_status, input logic [15:0] expected_value,
                                 input string what);
        byte unsigned status;
        logic [15:0]  value;
        access(command, address, data, status, value);
        check(status == expected_status, $sformatf("%s: status 0x%02x, expected 0x%02x", what, status, expected_status));
        if (expected_status == 8'h00) begin
            check(value == expected_value, $sformatf("%s: data 0x%04x, expected 0x%04x", what, value, expected_value));
        end
    endtask

    task automatic expect_read(byte unsigned address, logic [15:0] expected, string what);
        expect_access(8'h00, address, 16'h0000, 8'h00, expected, what);
    endtask

    task automatic expect_write(byte unsigned address, logic [15:0] data, byte unsigned expected_status, string what);
        expect_access(8'h01, address, data, expected_status, data, what);
    endtask

    task automatic expect_malformed(frame_t request, byte unsigned expected_address, string what);
        frame_t response;
        int     start;
        bit     timed_out;
        send_frame(request);
        wait_frame(response, start, 80, timed_out);
        check(!timed_out && response.size() == 5, $sformatf("%s: response of 5 bytes", what));
        if (timed_out || response.size() != 5) begin
            return;
        end
        check(response[1] == 8'h04, $sformatf("%s: status 0x%02x, expected 0x04", what, response[1]));
        check(response[2] == expected_address,
              $sformatf("%s: register address 0x%02x, expected 0x%02x", what, response[2], expected_address));
    endtask

    task automatic expect_silence(int cycles, string what);
        frame_t frame;
        int     start;
        bit     timed_out;
        wait_frame(frame, start, cycles, timed_out);
        check(timed_out, what);
    endtask

    // -------------------------------------------------------------------------
    // Counter updates
    // -------------------------------------------------------------------------

    task automatic count(logic [3:0] channel, logic [3:0] corrected, logic failure);
        @(negedge core_clk);
        cnt_valid     = 1'b1;
        cnt_chan      = channel;
        cnt_corrected = corrected;
        cnt_failed    = failure;
        @(negedge core_clk);
        cnt_valid = 1'b0;
    endtask

    function automatic logic [15:0] counter_value(int group, int channel);
        return group == 1 ? u_regs.corrected[16*channel +: 16] : u_regs.failed[16*channel +: 16];
    endfunction

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------

    task automatic core_reset(real length_ns);
        core_rst_n = 1'b0;
        #(length_ns);
        core_rst_n = 1'b1;
    endtask

    task automatic expect_defaults(string what);
        bit ok = 1'b1;
        for (int ch = 0; ch < 16; ch++) begin
            ok &= cfg_length[8*ch +: 8] == 8'd204;
        end
        ok &= cfg_enable == 16'hffff;
        check(ok, $sformatf("%s: channel settings at their defaults", what));
    endtask

    // -------------------------------------------------------------------------
    // Test sequence
    // -------------------------------------------------------------------------

    initial begin
        byte unsigned status;
        logic [15:0]  value;
        frame_t       frame;
        int           start;
        bit           timed_out;

        #(200);
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        idle_ring(6);

        // Defaults
        for (int ch = 0; ch < 16; ch++) begin
            expect_read(8'h00 + ch, 16'h80cc, $sformatf("CTRL[%0d] default", ch));
            expect_read(8'h10 + ch, 16'h0000, $sformatf("CORRECTED[%0d] default", ch));
            expect_read(8'h20 + ch, 16'h0000, $sformatf("FAILED[%0d] default", ch));
        end

        // CTRL write and read
        expect_write(8'h05, 16'h00bc, 8'h00, "CTRL[5] write");
        expect_read(8'h05, 16'h00bc, "CTRL[5] after write");
        check(cfg_length[8*5 +: 8] == 8'd188 && !cfg_enable[5], "CTRL[5] reaches the input stage");
        expect_write(8'h0f, 16'hff11, 8'h00, "CTRL[15] write with bits 14:8 set");
        expect_read(8'h0f, 16'h8011, "CTRL[15] bits 14:8 read 0");
        expect_write(8'h00, 16'h80ff, 8'h00, "CTRL[0] length 255");
        expect_read(8'h00, 16'h80ff, "CTRL[0] after write");

        // Length range
        expect_write(8'h03, 16'h8010, 8'h02, "CTRL[3] length 16");
        expect_write(8'h03, 16'h0000, 8'h02, "CTRL[3] length 0");
        expect_read(8'h03, 16'h80cc, "CTRL[3] unchanged by refused writes");
        expect_write(8'h03, 16'h0011, 8'h00, "CTRL[3] length 17");
        expect_read(8'h03, 16'h0011, "CTRL[3] after write");

        // Counters
        count(4'd2, 4'd5, 1'b1);
        count(4'd2, 4'd7, 1'b0);
        count(4'd2, 4'd12, 1'b1);
        count(4'd9, 4'd1, 1'b0);
        expect_read(8'h12, 16'd24, "CORRECTED[2] counts");
        expect_read(8'h22, 16'd2, "FAILED[2] counts");
        expect_read(8'h19, 16'd1, "CORRECTED[9] counts");
        expect_read(8'h29, 16'd0, "FAILED[9] counts");
        expect_write(8'h12, 16'h1234, 8'h00, "CORRECTED[2] clear");
        expect_read(8'h12, 16'd0, "CORRECTED[2] after clear");
        expect_read(8'h22, 16'd2, "FAILED[2] kept");
        expect_write(8'h22, 16'hffff, 8'h00, "FAILED[2] clear");
        expect_read(8'h22, 16'd0, "FAILED[2] after clear");

        // Saturation
        @(negedge core_clk);
        cnt_valid     = 1'b1;
        cnt_chan      = 4'd11;
        cnt_corrected = 4'd12;
        cnt_failed    = 1'b1;
        repeat (65540) @(negedge core_clk);
        cnt_valid = 1'b0;
        expect_read(8'h1b, 16'hffff, "CORRECTED[11] saturates");
        expect_read(8'h2b, 16'hffff, "FAILED[11] saturates");

        // Clear against a count update in the same cycle
        for (int group = 1; group <= 2; group++) begin
            int updates_after;
            fork
                expect_write(8'(16 * group + 6), 16'h0000, 8'h00, $sformatf("counter 0x%02x clear under updates", 16 * group + 6));
                begin
                    @(negedge core_clk);
                    cnt_valid     = 1'b1;
                    cnt_chan      = 4'd6;
                    cnt_corrected = 4'd1;
                    cnt_failed    = 1'b1;
                    while (!u_regs.access) begin
                        @(negedge core_clk);
                    end
                    check(counter_value(group, 6) > 0, "the clear meets running updates");

                    // The clear is sampled at the next rising edge, and the
                    // updates sampled at the four edges after it count again.
                    updates_after = 4;
                    repeat (5) begin
                        @(negedge core_clk);
                    end
                    cnt_valid = 1'b0;
                    @(negedge core_clk);
                    check(counter_value(group, 6) == 16'(updates_after),
                          $sformatf("counter 0x%02x is %0d after a clear and %0d later updates",
                                    16 * group + 6, counter_value(group, 6), updates_after));
                end
            join
        end

        // Read against a count update in the same cycle
        begin
            logic [15:0] value_before;
            logic [15:0] returned;
            fork
                access(8'h00, 8'h16, 16'h0000, status, returned);
                begin
                    @(negedge core_clk);
                    cnt_valid     = 1'b1;
                    cnt_chan      = 4'd6;
                    cnt_corrected = 4'd1;
                    cnt_failed    = 1'b0;
                    while (!u_regs.access) begin
                        @(negedge core_clk);
                    end
                    value_before = u_regs.corrected[16*6 +: 16];
                    @(negedge core_clk);
                    cnt_valid = 1'b0;
                    check(u_regs.corrected[16*6 +: 16] == value_before + 16'd1, "the update in the read's cycle is counted");
                end
            join
            check(status == 8'h00 && returned == value_before,
                  $sformatf("read under update returns 0x%04x, value before the update 0x%04x", returned, value_before));
        end

        // Unknown addresses
        expect_access(8'h00, 8'h30, 16'h0000, 8'h01, 16'h0000, "read 0x30");
        expect_access(8'h00, 8'h4f, 16'h0000, 8'h01, 16'h0000, "read 0x4f");
        expect_access(8'h00, 8'hff, 16'h0000, 8'h01, 16'h0000, "read 0xff");
        expect_access(8'h01, 8'h35, 16'h80cc, 8'h01, 16'h0000, "write 0x35");
        expect_access(8'h01, 8'hc5, 16'h0011, 8'h01, 16'h0000, "write 0xc5");
        expect_read(8'h05, 16'h00bc, "CTRL[5] unchanged by unknown writes");

        // Malformed frames
        send_frame('{8'h5a, 8'h01, 8'h07, 8'h00});
        wait_frame(frame, start, 80, timed_out);
        check(!timed_out && frame.size() == 5 && frame[1] == 8'h04 && frame[2] == 8'h07, "4-byte frame is malformed");
        send_frame('{8'h5a, 8'h01, 8'h07, 8'h00, 8'h11, 8'h22});
        wait_frame(frame, start, 80, timed_out);
        check(!timed_out && frame.size() == 5 && frame[1] == 8'h04 && frame[2] == 8'h07, "6-byte frame is malformed");
        send_frame('{8'h5a});
        wait_frame(frame, start, 80, timed_out);
        check(!timed_out && frame.size() == 5 && frame[1] == 8'h04 && frame[2] == 8'h00, "1-byte frame is malformed");
        send_frame('{8'h5a, 8'h02, 8'h07, 8'h00, 8'h11});
        wait_frame(frame, start, 80, timed_out);
        check(!timed_out && frame.size() == 5 && frame[1] == 8'h04 && frame[2] == 8'h07, "command 0x02 is malformed");
        send_frame('{8'h5a, 8'h81, 8'h07, 8'h00, 8'h11});
        wait_frame(frame, start, 80, timed_out);
        check(!timed_out && frame.size() == 5 && frame[1] == 8'h04, "command 0x81 is malformed");
        expect_read(8'h07, 16'h80cc, "CTRL[7] unchanged by malformed frames");

        // Frames after a short frame
        expect_malformed('{8'h5a, 8'h00}, 8'h00, "2-byte frame");
        expect_malformed('{8'h5a, 8'h01}, 8'h00, "2-byte frame after a 2-byte frame");
        expect_malformed('{8'h5a}, 8'h00, "1-byte frame after a 2-byte frame");
        expect_write(8'h0d, 16'h0034, 8'h00, "CTRL[13] write after a 1-byte frame");
        expect_read(8'h0d, 16'h0034, "CTRL[13] after a write that followed a 1-byte frame");
        expect_malformed('{8'h5a, 8'h01, 8'h0d}, 8'h0d, "3-byte frame");
        expect_write(8'h0d, 16'h8056, 8'h00, "CTRL[13] write after a 3-byte frame");
        expect_read(8'h0d, 16'h8056, "CTRL[13] after a write that followed a 3-byte frame");
        expect_malformed('{8'h5a, 8'h01, 8'h0d, 8'h00}, 8'h0d, "4-byte frame");
        expect_write(8'h0d, 16'h0077, 8'h00, "CTRL[13] write after a 4-byte frame");
        expect_malformed('{8'h5a, 8'h01, 8'h0d, 8'h00}, 8'h0d, "4-byte frame after a 5-byte frame");
        expect_malformed('{8'h5a, 8'h01, 8'h0d, 8'h80}, 8'h0d, "4-byte frame after a 4-byte frame");
        expect_read(8'h0d, 16'h0077, "CTRL[13] after a write that followed a 4-byte frame");
        expect_write(8'h0d, 16'h80cc, 8'h00, "CTRL[13] restored");

        // Pass-through
        begin
            frame_t other = '{8'h11, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06};
            frame_t short_other = '{8'h00};
            frame_t controller = '{8'h00, 8'h00, 8'h05, 8'h80, 8'hcc};
            send_frame(other);
            wait_frame(frame, start, 20, timed_out);
            check(!timed_out && frame == other && start == sent_at + 1, "7-byte frame to 0x11 passes in one cycle");
            send_frame(short_other);
            wait_frame(frame, start, 20, timed_out);
            check(!timed_out && frame == short_other && start == sent_at + 1, "1-byte frame passes in one cycle");
            send_frame(controller);
            wait_frame(frame, start, 20, timed_out);
            check(!timed_out && frame == controller && start == sent_at + 1, "frame to 0x00 passes in one cycle");
            expect_silence(20, "a forwarded frame gets no response");
        end

        // Second request before the response
        send_frame('{8'h5a, 8'h00, 8'h05, 8'h00, 8'h00});
        send_frame('{8'h5a, 8'h01, 8'h05, 8'h80, 8'hcc});
        wait_frame(frame, start, 80, timed_out);
        check(!timed_out && frame[1] == 8'h00 && {frame[3], frame[4]} == 16'h00bc, "first request answered");
        expect_silence(40, "second request discarded without a response");
        expect_read(8'h05, 16'h00bc, "discarded write did nothing");

        // A frame that begins while the response is sent is discarded
        begin
            frame_t other = '{8'h33, 8'h44, 8'h55};
            send_frame('{8'h5a, 8'h00, 8'h05, 8'h00, 8'h00});
            while (!(ring_out_valid && u_ring.out_is_response)) begin
                @(negedge ring_clk);
            end
            send_frame(other);
            wait_frame(frame, start, 80, timed_out);
            check(!timed_out && frame.size() == 5 && frame[0] == 8'h00, "response sent whole");
            expect_silence(20, "frame colliding with the response is discarded");
            send_frame(other);
            wait_frame(frame, start, 20, timed_out);
            check(!timed_out && frame == other, "next frame passes again");
        end

        // A frame that begins in the cycle after the last response byte is
        // discarded, and one a cycle later passes
        for (int late = 0; late < 2; late++) begin
            frame_t other = '{8'h35, 8'h46};
            send_frame('{8'h5a, 8'h00, 8'h05, 8'h00, 8'h00});
            while (!(ring_out_valid && u_ring.out_is_response && !u_ring.sending)) begin
                @(negedge ring_clk);
            end
            if (late == 1) begin
                @(negedge ring_clk);
            end
            send_frame(other, 1'b1);
            wait_frame(frame, start, 80, timed_out);
            check(!timed_out && frame.size() == 5 && frame[0] == 8'h00, "response sent whole");
            wait_frame(frame, start, 20, timed_out);
            if (late == 0) begin
                check(timed_out, "frame beginning right after the response is discarded");
            end else begin
                check(!timed_out && frame == other, "frame beginning a cycle later passes");
            end
        end

        // A response waits for forwarding to end
        begin
            frame_t long_other;
            for (int i = 0; i < 30; i++) begin
                long_other.push_back(8'h60 + i);
            end
            long_other[0] = 8'h44;
            send_frame('{8'h5a, 8'h00, 8'h05, 8'h00, 8'h00});
            send_frame(long_other);
            wait_frame(frame, start, 80, timed_out);
            check(!timed_out && frame == long_other, "forwarded frame first");
            wait_frame(frame, start, 80, timed_out);
            check(!timed_out && frame.size() == 5 && frame[1] == 8'h00, "then the response");
        end

        // Core held in reset: status 0x03 at once
        core_rst_n = 1'b0;
        idle_ring(4);
        expect_access(8'h01, 8'h08, 16'h00aa, 8'h03, 16'h0000, "write while the core is in reset");
        expect_access(8'h00, 8'h08, 16'h0000, 8'h03, 16'h0000, "read while the core is in reset");
        check(!xfer_req, "no request raised while the core is in reset");
        core_rst_n = 1'b1;
        idle_ring(4);
        expect_defaults("core reset");
        expect_read(8'h05, 16'h80cc, "CTRL[5] back to default after core reset");
        expect_read(8'h08, 16'h80cc, "CTRL[8] untouched by refused write");

        // Core reset at each point of a write access
        for (int delay = 0; delay < 60; delay += 3) begin
            fork
                access(8'h01, 8'h09, 16'h0077, status, value);
                begin
                    @(posedge xfer_req);
                    #(delay * 2.0 + 0.7);
                    core_reset(160.0);
                end
            join
            check(status == 8'h00 || status == 8'h03, $sformatf("core reset %0d ns into a write: status 0x%02x", delay * 2, status));
            idle_ring(4);
            expect_read(8'h09, 16'h80cc, $sformatf("CTRL[9] at default after core reset %0d ns into a write", delay * 2));
        end

        // Requests ending around the core reset release
        for (int offset = 0; offset < 8; offset++) begin
            core_rst_n = 1'b0;
            fork
                access(8'h00, 8'h00, 16'h0000, status, value);
                begin
                    idle_ring(2 + offset);
                    core_rst_n = 1'b1;
                end
            join
            check(status == 8'h00 || status == 8'h03,
                  $sformatf("request ending %0d ring cycles before the core reset release: status 0x%02x", 4 - offset, status));
            expect_read(8'h00, 16'h80cc, "the next request is performed");
        end

        // Ring reset in the middle of a write access
        for (int delay = 0; delay < 14; delay++) begin
            frame_t request = '{8'h5a, 8'h01, 8'h0a, 8'h00, 8'h00};
            request[4] = 8'h20 + delay;
            send_frame(request);
            idle_ring(delay);
            ring_rst_n = 1'b0;
            idle_ring(3);
            ring_rst_n = 1'b1;
            idle_ring(4);
            wait_frame(frame, start, 30, timed_out);
            check(timed_out || (frame[0] == 8'h00 && frame.size() <= 5),
                  $sformatf("ring reset %0d cycles into an access leaves no other frame", delay));
            access(8'h00, 8'h0a, 16'h0000, status, value);
            check(status == 8'h00 && (value == 16'h80cc || value == {8'h00, request[4]}),
                  $sformatf("CTRL[10] is 0x%04x after ring reset %0d cycles into a write", value, delay));
            expect_write(8'h0a, 16'h80cc, 8'h00, "CTRL[10] restored");
        end

        // Frame in progress when the ring reset ends is ignored
        fork
            begin
                ring_rst_n = 1'b0;
                idle_ring(3);
                ring_rst_n = 1'b1;
            end
            begin
                idle_ring(2);
                send_frame('{8'h77, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07});
            end
        join
        expect_silence(20, "frame across a ring reset is ignored");
        expect_read(8'h00, 16'h80cc, "node works after ring reset");

        // Both resets together
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        idle_ring(4);
        ring_rst_n = 1'b1;
        idle_ring(2);
        core_rst_n = 1'b1;
        idle_ring(6);
        expect_read(8'h10, 16'h0000, "node works after both resets");

        // Core clock far slower than the ring clock, outside the specified
        // clocks. The acknowledge of each access is still high when the next
        // request is complete, and the node must wait for it to fall.
        core_half_ns = 150.0;
        idle_ring(40);
        for (int i = 0; i < 8; i++) begin
            logic [15:0] written;
            written = 16'h0040 + 16'(9 * i);
            expect_write(8'h0c, written, 8'h00, $sformatf("CTRL[12] write %0d with a slow core clock", i));
            expect_read(8'h0c, written, $sformatf("CTRL[12] read back %0d with a slow core clock", i));
        end
        core_half_ns = CORE_HALF_NS;
        idle_ring(40);
        expect_write(8'h0c, 16'h80cc, 8'h00, "CTRL[12] restored");
        check(wait_held > 0, $sformatf("a request waited %0d ring cycles on the acknowledge before it", wait_held));

        // Core reset shorter than its minimum, inside a write. The core can
        // take the request again after the node has seen the reset and
        // dropped it, and the node then waits for that acknowledge to fall.
        for (int length = 20; length <= 40; length += 10) begin
            for (int delay = 0; delay < 160; delay += 4) begin
                fork
                    access(8'h01, 8'h0b, 16'h0055, status, value);
                    begin
                        @(posedge xfer_req);
                        #(delay + 0.3);
                        core_reset(length);
                    end
                join
                check(status == 8'h00 || status == 8'h03,
                      $sformatf("core reset of %0d ns, %0d ns into a write: status 0x%02x", length, delay, status));
                short_resets++;
                short_refused += int'(status == 8'h03);
                idle_ring(4);
                access(8'h00, 8'h0b, 16'h0000, status, value);
                short_kept += int'(value == 16'h0055);
                check(status == 8'h00 && (value == 16'h80cc || value == 16'h0055),
                      $sformatf("CTRL[11] is 0x%04x after a core reset of %0d ns, %0d ns into a write", value, length, delay));
                expect_write(8'h0b, 16'h80cc, 8'h00, "CTRL[11] restored");
            end
        end
        check(drop_held > 0, $sformatf("a dropped request waited %0d ring cycles on the acknowledge", drop_held));

        $display("ring_tb: %0d ring cycles held on an earlier acknowledge, %0d on the acknowledge of a dropped request",
                 wait_held, drop_held);
        $display("ring_tb: %0d writes met a short core reset, %0d answered 0x03, %0d kept after the reset",
                 short_resets, short_refused, short_kept);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        #(40ms);
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
