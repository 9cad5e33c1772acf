// -----------------------------------------------------------------------------
// sym_store_tb.sv  Unit bench of the one-macro symbol store
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module sym_store_tb;

    localparam real HALF_NS  = 3.65;
    localparam int  BUFFERS  = 4;
    localparam int  DEPTH    = 256;
    localparam int  RELEASED = 256;
    localparam int  NEVER    = -10;
    localparam int  REPORTED = 20;

    // -------------------------------------------------------------------------
    // Clock and design
    // -------------------------------------------------------------------------

    logic clk = 1'b0;

    always #(HALF_NS) clk = ~clk;

    logic        rst_n = 1'b0;
    logic        scan_en = 1'b0;
    logic [3:0]  wr_en = 4'd0;
    logic [7:0]  wr_addr = 8'd0;
    logic [15:0] wr_data = 16'd0;
    logic [3:0]  rd_en = 4'd0;
    logic [7:0]  rd_addr = 8'd0;
    logic [63:0] rd_data;

    rsdec_sym_store u_dut (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .wr_en   (wr_en),
        .wr_addr (wr_addr),
        .wr_data (wr_data),
        .rd_en   (rd_en),
        .rd_addr (rd_addr),
        .rd_data (rd_data)
    );

    // -------------------------------------------------------------------------
    // Checks
    // -------------------------------------------------------------------------

    int cycle = 0;
    int passed = 0;
    int failed = 0;
    int failed_pins = 0;

    task automatic check(bit condition, string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            if (failed - failed_pins <= REPORTED) $display("CHECK FAIL in cycle %0d: %s", cycle, what);
        end
    endtask

    // Macro pin checks report apart, so that they hide no port failure
    task automatic check_pin(bit condition, string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            failed_pins++;
            if (failed_pins <= REPORTED) $display("CHECK FAIL in cycle %0d: %s", cycle, what);
        end
    endtask

    // -------------------------------------------------------------------------
    // Settings
    // -------------------------------------------------------------------------

    int    cycles;
    string length_set;
    int    latency_limit;
    int    write_gap;
    int    read_gap;
    int    drop_percent;
    int    reread_percent;
    int    resets;
    int    scans;
    bit    scan_after_write;
    bit    scan_garbage;
    bit    bad_collision;
    bit    bad_enables;
    bit    cover_trailing;
    bit    cover_early;
    bit    cover_switch;
    bit    cover_start;

    task automatic read_settings();
        if (!$value$plusargs("cycles=%d", cycles)) cycles = 40000;
        if (!$value$plusargs("lengths=%s", length_set)) length_set = "mixed";
        if (!$value$plusargs("latency=%d", latency_limit)) latency_limit = 0;
        if (!$value$plusargs("write_gap=%d", write_gap)) write_gap = 0;
        if (!$value$plusargs("read_gap=%d", read_gap)) read_gap = 0;
        if (!$value$plusargs("drop=%d", drop_percent)) drop_percent = 0;
        if (!$value$plusargs("reread=%d", reread_percent)) reread_percent = 0;
        if (!$value$plusargs("resets=%d", resets)) resets = 0;
        if (!$value$plusargs("scans=%d", scans)) scans = 0;
        scan_after_write = $test$plusargs("scan_after_write");
        scan_garbage     = $test$plusargs("scan_garbage");
        bad_collision    = $test$plusargs("bad_collision");
        bad_enables      = $test$plusargs("bad_enables");
        cover_trailing   = $test$plusargs("cover_trailing");
        cover_early      = $test$plusargs("cover_early");
        cover_switch     = $test$plusargs("cover_switch");
        cover_start      = $test$plusargs("cover_start");
    endtask

    // -------------------------------------------------------------------------
    // Model of four 256x16 buffers
    // -------------------------------------------------------------------------

    logic [15:0] stored     [BUFFERS][DEPTH];
    bit          valid      [BUFFERS][DEPTH];
    int          written_in [BUFFERS][DEPTH];
    int          read_in    [BUFFERS][DEPTH];

    // Handover state as the input and output stages keep it
    bit unread     [BUFFERS];
    int read_count [BUFFERS];

    typedef struct {
        int buffer;
        int length;
        int last_write;
        int ready;
    } codeword_t;

    codeword_t complete[$];

    function automatic void clear_model();
        for (int b = 0; b < BUFFERS; b++) begin
            unread[b] = 1'b0;
            read_count[b] = RELEASED;
            for (int a = 0; a < DEPTH; a++) begin
                valid[b][a] = 1'b0;
                written_in[b][a] = NEVER;
                read_in[b][a] = NEVER;
            end
        end
        complete.delete();
    endfunction

    function automatic int next_length();
        int pick;
        pick = $urandom_range(99);
        if (length_set == "short") begin
            return (pick < 90) ? 1 + $urandom_range(2) : 4 + $urandom_range(12);
        end
        if (length_set == "long") begin
            return (pick < 50) ? 204 : 255;
        end
        if (pick < 30) return 1 + $urandom_range(2);
        if (pick < 45) return 204;
        if (pick < 55) return 255;
        if (pick < 65) return 17;
        return 4 + $urandom_range(251);
    endfunction

    // -------------------------------------------------------------------------
    // Requests of one cycle
    // -------------------------------------------------------------------------

    typedef struct {
        bit          write;
        int          write_buffer;
        int          write_address;
        logic [15:0] write_word;
        bit          read;
        bit          read_checked;
        int          read_buffer;
        int          read_address;
        logic [15:0] read_expected;
    } request_t;

    request_t current;
    request_t previous;

    // Writer state
    bit writing = 1'b0;
    int writer_buffer = 0;
    int writer_address = 0;
    int writer_length = 0;
    int last_write_end = NEVER;

    // Reader state
    bit reading = 1'b0;
    int reader_buffer = 0;
    int reader_address = 0;
    int reader_length = 0;

    // Coverage
    int writes = 0;
    int reads = 0;
    int codewords_written = 0;
    int codewords_read = 0;
    int trailing = 0;
    int early = 0;
    int switches = 0;
    int next_cycle_starts = 0;
    int rereads = 0;
    int drops = 0;
    int resets_done = 0;
    int long_resets = 0;
    int scans_done = 0;
    int first_after_reset = 0;
    int first_after_scan = 0;
    int waited = 0;

    // -------------------------------------------------------------------------
    // Writer: strict rotation, a write only below the read count
    // -------------------------------------------------------------------------

    task automatic plan_write(bit hold, bit eager);
        bit allowed;

        current.write = 1'b0;
        if (hold) return;

        if (!writing) begin
            writing = 1'b1;
            writer_address = 0;
            writer_length = next_length();
        end

        allowed = !unread[writer_buffer] && writer_address < read_count[writer_buffer];
        if (!allowed) begin
            waited++;
            return;
        end
        if (!eager && $urandom_range(99) < write_gap) return;

        current.write = 1'b1;
        current.write_buffer = writer_buffer;
        current.write_address = writer_address;
        current.write_word = 16'($urandom);
        writes++;

        if (writer_address == 0 && last_write_end == cycle - 1) switches++;
        if (read_in[writer_buffer][writer_address] == cycle - 1) trailing++;
        written_in[writer_buffer][writer_address] = cycle;

        // A dropped codeword starts again in its own buffer
        if (writer_address > 0 && $urandom_range(99) < drop_percent) begin
            drops++;
            writer_address = 0;
            writer_length = next_length();
            return;
        end

        writer_address++;
        if (writer_address == writer_length) begin
            codeword_t done;
            done.buffer = writer_buffer;
            done.length = writer_length;
            done.last_write = cycle;
            done.ready = cycle + 1 + ((latency_limit > 0) ? $urandom_range(latency_limit) : 0);
            complete.push_back(done);
            unread[writer_buffer] = 1'b1;
            codewords_written++;
            last_write_end = cycle;
            writing = 1'b0;
            writer_buffer = (writer_buffer + 1) % BUFFERS;
        end
    endtask

    // -------------------------------------------------------------------------
    // Reader: codewords in order, never in the cycle after a write of the slot
    // -------------------------------------------------------------------------

    task automatic issue_read(int buffer, int address, bit checked);
        current.read = 1'b1;
        current.read_checked = checked;
        current.read_buffer = buffer;
        current.read_address = address;
        current.read_expected = stored[buffer][address];
        reads++;
        if (written_in[buffer][address] == cycle - 2) early++;
        check(!checked || valid[buffer][address],
              $sformatf("bench reads buffer %0d address %0d before any write", buffer, address));
    endtask

    task automatic plan_read(bit hold);
        current.read = 1'b0;
        if (hold) return;

        if (!reading && complete.size() > 0 && cycle >= complete[0].ready) begin
            codeword_t next;
            next = complete.pop_front();
            reading = 1'b1;
            reader_buffer = next.buffer;
            reader_length = next.length;
            reader_address = 0;
            unread[reader_buffer] = 1'b0;
            read_count[reader_buffer] = 0;
            if (next.last_write == cycle - 1) next_cycle_starts++;
        end

        // Read again the slot that the writer writes in this cycle, which
        // must give the word before the write
        if (current.write && valid[current.write_buffer][current.write_address]
                && written_in[current.write_buffer][current.write_address] == cycle
                && $urandom_range(99) < reread_percent) begin
            rereads++;
            issue_read(current.write_buffer, current.write_address, 1'b1);
            return;
        end

        if (!reading) return;
        if (written_in[reader_buffer][reader_address] == cycle - 1) return;
        if ($urandom_range(99) < read_gap) return;

        issue_read(reader_buffer, reader_address, 1'b1);
        read_in[reader_buffer][reader_address] = cycle;
        reader_address++;
        read_count[reader_buffer] = reader_address;
        if (reader_address == reader_length) begin
            reading = 1'b0;
            read_count[reader_buffer] = RELEASED;
            codewords_read++;
        end
    endtask

    // -------------------------------------------------------------------------
    // Drive and check
    // -------------------------------------------------------------------------

    task automatic drive();
        wr_en   = 4'd0;
        rd_en   = 4'd0;
        wr_addr = 8'($urandom);
        wr_data = 16'($urandom);
        rd_addr = 8'($urandom);
        if (current.write) begin
            wr_en[current.write_buffer] = 1'b1;
            wr_addr = 8'(current.write_address);
            wr_data = current.write_word;
        end
        if (current.read) begin
            rd_en[current.read_buffer] = 1'b1;
            rd_addr = 8'(current.read_address);
        end
    endtask

    // The read of the cycle before on its own lane, then the write of the
    // cycle before into the model
    task automatic settle_previous();
        if (previous.read && previous.read_checked) begin
            logic [15:0] lane;
            lane = rd_data[16*previous.read_buffer +: 16];
            check(lane == previous.read_expected,
                  $sformatf("buffer %0d address %0d read 0x%04x on lane %0d, expected 0x%04x",
                            previous.read_buffer, previous.read_address, lane, previous.read_buffer,
                            previous.read_expected));
        end
        if (previous.write) begin
            stored[previous.write_buffer][previous.write_address] = previous.write_word;
            valid[previous.write_buffer][previous.write_address] = 1'b1;
        end
    endtask

    // Macro pins late in the cycle: the write requested in the cycle before
    // at slot address 256*b+a, and this cycle's read
    task automatic check_pins(bit write_expected);
        logic [9:0] slot_address;

        @(negedge clk);
        if (write_expected) begin
            slot_address = {2'(previous.write_buffer), 8'(previous.write_address)};
            check_pin(u_dut.u_macro.A_MEN && u_dut.u_macro.A_WEN
                      && u_dut.u_macro.A_ADDR == slot_address && u_dut.u_macro.A_DIN == previous.write_word,
                      $sformatf("macro port A: write of buffer %0d address %0d is men %b wen %b address %0d data 0x%04x, expected address %0d data 0x%04x",
                                previous.write_buffer, previous.write_address, u_dut.u_macro.A_MEN,
                                u_dut.u_macro.A_WEN, u_dut.u_macro.A_ADDR, u_dut.u_macro.A_DIN,
                                slot_address, previous.write_word));
        end else begin
            check_pin(!u_dut.u_macro.A_MEN,
                      $sformatf("macro port A enabled at address %0d with no write requested in the cycle before",
                                u_dut.u_macro.A_ADDR));
        end
        if (current.read) begin
            slot_address = {2'(current.read_buffer), 8'(current.read_address)};
            check_pin(u_dut.u_macro.B_MEN && u_dut.u_macro.B_REN && u_dut.u_macro.B_ADDR == slot_address,
                      $sformatf("macro port B: read of buffer %0d address %0d is men %b ren %b address %0d, expected address %0d",
                                current.read_buffer, current.read_address, u_dut.u_macro.B_MEN, u_dut.u_macro.B_REN,
                                u_dut.u_macro.B_ADDR, slot_address));
        end else begin
            check_pin(!u_dut.u_macro.B_MEN, "macro port B enabled with no read requested");
        end
    endtask

    // -------------------------------------------------------------------------
    // Reset and scan shift
    // -------------------------------------------------------------------------

    // Half of the resets last the core reset's minimum of 160 ns
    function automatic int reset_length();
        if ($urandom_range(1)) begin
            long_resets++;
            return 22;
        end
        return 2 + $urandom_range(4);
    endfunction

    // Every codeword in flight is dropped, as a core reset does in rsdec. The
    // bench then reads no word written before the reset.
    task automatic reset_pulse(int length);
        rst_n = 1'b0;
        wr_en = 4'd0;
        rd_en = 4'd0;
        current = '{default: 0};
        previous = '{default: 0};
        repeat (length) begin
            @(posedge clk);
            cycle++;
            #1;
            drive();
        end
        @(posedge clk);
        cycle++;
        #1;
        rst_n = 1'b1;
        clear_model();
        writing = 1'b0;
        reading = 1'b0;
        writer_buffer = 0;
        last_write_end = NEVER;
        resets_done++;
    endtask

    // Inputs other than scan_en carry random values and no enable. The write
    // requested in the cycle before still reaches the macro pins.
    task automatic scan_pulse(int length);
        scan_en = 1'b1;
        current = '{default: 0};
        drive();
        shift_enables();
        check_pins(previous.write);
        repeat (length - 1) begin
            @(posedge clk);
            cycle++;
            #1;
            previous = current;
            settle_previous();
            drive();
            shift_enables();
            check_pins(1'b0);
        end
        @(posedge clk);
        cycle++;
        #1;
        previous = current;
        settle_previous();
        scan_en = 1'b0;
        scans_done++;
    endtask

    // Enables as a scan shift leaves them, which the macro must not see. A
    // reset follows each such pulse, as after a scan test.
    task automatic shift_enables();
        if (!scan_garbage) return;
        wr_en = 4'd0;
        rd_en = 4'd0;
        if ($urandom_range(1)) wr_en[$urandom_range(3)] = 1'b1;
        if ($urandom_range(1)) rd_en[$urandom_range(3)] = 1'b1;
    endtask

    // -------------------------------------------------------------------------
    // Main loop
    // -------------------------------------------------------------------------

    int reset_at[$];
    int scan_at[$];

    initial begin
        bit hold_write;
        bit after_reset;
        bit after_scan;
        bit collision_done;

        read_settings();
        clear_model();
        for (int i = 0; i < resets; i++) reset_at.push_back((i + 1) * cycles / (resets + 1) + $urandom_range(97));
        for (int i = 0; i < scans; i++) scan_at.push_back((2 * i + 1) * cycles / (2 * scans + 1) + $urandom_range(89));
        current = '{default: 0};
        previous = '{default: 0};
        after_reset = 1'b0;
        after_scan = 1'b0;
        collision_done = 1'b0;

        repeat (3) @(posedge clk);
        #1;
        rst_n = 1'b1;

        while (cycle < cycles) begin
            @(posedge clk);
            cycle++;
            #1;
            previous = current;
            settle_previous();

            if (reset_at.size() > 0 && cycle >= reset_at[0]) begin
                void'(reset_at.pop_front());
                reset_pulse(reset_length());
                after_reset = 1'b1;
            end

            // No write in the cycle before scan_en rises, unless asked
            hold_write = 1'b0;
            if (scan_at.size() > 0 && cycle >= scan_at[0]
                    && (scan_after_write ? previous.write : !previous.write)) begin
                void'(scan_at.pop_front());
                scan_pulse(1 + $urandom_range(6));
                after_scan = 1'b1;
                if (scan_garbage) begin
                    reset_pulse(reset_length());
                    after_reset = 1'b1;
                end
            end
            if (scan_at.size() > 0 && cycle + 1 >= scan_at[0] && !scan_after_write) hold_write = 1'b1;

            plan_write(hold_write, after_reset || after_scan);
            plan_read(1'b0);

            // A read of the slot written in the cycle before, which the
            // store's assertion must report
            if (bad_collision && !collision_done && cycle > cycles / 4 && previous.write && !current.read) begin
                $display("sym_store_tb: reads buffer %0d address %0d in the cycle after its write",
                         previous.write_buffer, previous.write_address);
                issue_read(previous.write_buffer, previous.write_address, 1'b0);
                collision_done = 1'b1;
            end

            if (after_reset) first_after_reset += int'(current.write);
            if (after_scan) first_after_scan += int'(current.write || current.read);
            after_reset = 1'b0;
            after_scan = 1'b0;

            drive();
            check_pins(previous.write);
        end

        // Last read checked, then idle
        @(posedge clk);
        cycle++;
        #1;
        previous = current;
        settle_previous();
        current = '{default: 0};
        drive();

        // Enables two-hot, which the store's assertion must report
        if (bad_enables) begin
            @(posedge clk);
            cycle++;
            #1;
            $display("sym_store_tb: write enables 0011");
            wr_en = 4'b0011;
            @(posedge clk);
            #1;
            wr_en = 4'd0;
        end

        repeat (4) @(posedge clk);

        // Coverage of the run
        check(writes > 0 && reads > 0, $sformatf("%0d writes and %0d reads", writes, reads));
        check(codewords_read > 0, "no codeword read whole");
        check(resets_done == resets + (scan_garbage ? scans : 0),
              $sformatf("%0d resets of %0d", resets_done, resets + (scan_garbage ? scans : 0)));
        check(scans_done == scans, $sformatf("%0d scan pulses of %0d", scans_done, scans));
        check(first_after_reset == resets_done,
              $sformatf("a write in the first cycle after %0d of %0d resets", first_after_reset, resets_done));
        check(scans == 0 || first_after_scan > 0, "no access in the first cycle after a scan pulse");
        check(reread_percent == 0 || rereads > 0, "no read of a slot in its write cycle");
        check(drop_percent == 0 || drops > 0, "no dropped codeword");
        check(!cover_trailing || trailing > 0, "no write in the cycle after the read of its slot");
        check(!cover_early || early > 0, "no read two cycles after the write of its slot");
        check(!cover_switch || switches > 0, "no codeword begun in the cycle after the one before ended");
        check(!cover_start || next_cycle_starts > 0, "no codeword read from the cycle after its last write");

        $display("sym_store_tb: %0d writes, %0d reads, %0d codewords written, %0d read, %0d dropped, %0d cycles",
                 writes, reads, codewords_written, codewords_read, drops, cycle);
        $display("sym_store_tb: %0d writes one cycle behind the read of their slot, %0d cycles the writer waited",
                 trailing, waited);
        $display("sym_store_tb: %0d reads two cycles after the write of their slot, %0d codewords read from the cycle after their last write",
                 early, next_cycle_starts);
        $display("sym_store_tb: %0d codewords begun in the cycle after the one before ended, %0d reads of a slot in its write cycle",
                 switches, rereads);
        $display("sym_store_tb: %0d resets, %0d of them 22 cycles long, %0d scan pulses",
                 resets_done, long_resets, scans_done);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        #(5ms);
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
