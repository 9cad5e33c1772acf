// -----------------------------------------------------------------------------
// output_tb.sv  Output stage unit bench against its own model
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module output_tb;

    localparam int MIN_LENGTH = 17;
    localparam int MAX_LENGTH = 255;
    localparam int RELEASED   = 256;

    // result take to out_start, out_ready high
    localparam int START_LATENCY = 4;

    localparam int STALL_LIMIT = 5000;

    // -------------------------------------------------------------------------
    // Clock, reset and run settings
    // -------------------------------------------------------------------------

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #3.65 clk = ~clk;

    int  ready_percent;
    int  hold_limit;
    int  gap_limit;
    bit  full_rate;
    bit  lone;

    initial begin
        if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 100;
        if (!$value$plusargs("hold=%d", hold_limit)) hold_limit = 0;
        if (!$value$plusargs("gap=%d", gap_limit)) gap_limit = 0;
        full_rate = $test$plusargs("full_rate");
        lone = $test$plusargs("lone");
    end

    // -------------------------------------------------------------------------
    // Device under test
    // -------------------------------------------------------------------------

    logic            res_valid = 1'b0;
    logic            res_ready;
    logic [3:0]      res_chan = '0;
    logic [7:0]      res_length = '0;
    logic            res_enable = 1'b0;
    logic [1:0]      res_buffer = '0;
    logic            res_fail = 1'b0;
    logic [3:0]      res_tv = '0;
    logic [4*8-1:0]  res_tree_pos = '0;
    logic [3:0]      res_count = '0;
    logic [8*8-1:0]  res_pos = '0;
    logic [8*8-1:0]  res_value = '0;
    logic [3:0]      sym_rd_en;
    logic [7:0]      sym_rd_addr;
    logic [4*16-1:0] sym_rd_data;
    logic [4*9-1:0]  read_count;
    logic            out_valid;
    logic            out_ready = 1'b0;
    logic [7:0]      out_byte;
    logic [3:0]      out_chan;
    logic            out_start;
    logic            out_end;
    logic            out_fail;
    logic            cnt_valid;
    logic [3:0]      cnt_chan;
    logic [3:0]      cnt_corrected;
    logic            cnt_failed;

    rsdec_output u_output (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .res_valid     (res_valid),
        .res_ready     (res_ready),
        .res_chan      (res_chan),
        .res_length    (res_length),
        .res_enable    (res_enable),
        .res_buffer    (res_buffer),
        .res_fail      (res_fail),
        .res_tv        (res_tv),
        .res_tree_pos  (res_tree_pos),
        .res_count     (res_count),
        .res_pos       (res_pos),
        .res_value     (res_value),
        .sym_rd_en     (sym_rd_en),
        .sym_rd_addr   (sym_rd_addr),
        .sym_rd_data   (sym_rd_data),
        .read_count    (read_count),
        .out_valid     (out_valid),
        .out_ready     (out_ready),
        .out_byte      (out_byte),
        .out_chan      (out_chan),
        .out_start     (out_start),
        .out_end       (out_end),
        .out_fail      (out_fail),
        .cnt_valid     (cnt_valid),
        .cnt_chan      (cnt_chan),
        .cnt_corrected (cnt_corrected),
        .cnt_failed    (cnt_failed)
    );

    // -------------------------------------------------------------------------
    // Symbol buffers
    // -------------------------------------------------------------------------

    // Read data is valid in the cycle after the read only. Other cycles carry
    // random data, so that a late or early capture shows as a wrong byte.
    logic [15:0] buffer [4][256];

    always_ff @(posedge clk) begin
        for (int b = 0; b < 4; b++) begin
            if (sym_rd_en[b]) begin
                sym_rd_data[16*b +: 16] <= buffer[b][sym_rd_addr];
            end else begin
                sym_rd_data[16*b +: 16] <= 16'($urandom);
            end
        end
    end

    // -------------------------------------------------------------------------
    // Codewords and the reference model
    // -------------------------------------------------------------------------

    typedef enum int {FAILED, FAILED_BIT7, CORRECTED, CLEAN, DISABLED, DISABLED_FAIL} kind_t;

    localparam int KINDS = 6;

    class Codeword;
        int         number;
        kind_t      kind;
        int         length;
        logic [3:0] chan;
        logic       enable;
        logic [1:0] buffer;
        logic       fail;
        logic [3:0] tv;
        logic [7:0] tree_pos [4];
        logic [3:0] count;
        logic [7:0] pos [8];
        logic [7:0] value [8];
        logic [7:0] hard [256];
        logic [7:0] second [256];
        int         taken_at = -1;
        bit         second_held;

        function string name();
            return $sformatf("codeword %0d (%s, n=%0d, channel %0d)", number, kind.name(), length, chan);
        endfunction

        // Decoded symbol at arrival index a, before the indicator
        function logic [7:0] decoded(int a);
            int         j;
            logic [7:0] symbol;
            j = length - 1 - a;
            if (!enable || fail) begin
                return hard[a];
            end
            symbol = hard[a];
            for (int l = 0; l < 4; l++) begin
                if (tv[3-l] && tree_pos[l] == 8'(j)) begin
                    symbol = second[a];
                end
            end
            for (int i = 0; i < 8; i++) begin
                if (i < int'(count) && pos[i] == 8'(j)) begin
                    symbol = symbol ^ value[i];
                end
            end
            return symbol;
        endfunction

        function logic [7:0] expected_byte(int a);
            logic [7:0] symbol;
            symbol = decoded(a);
            if (enable && fail && a == 1) begin
                symbol[7] = 1'b1;
            end
            return symbol;
        endfunction

        function int corrected_count();
            int total = 0;
            for (int a = 0; a < length; a++) begin
                if (decoded(a) != hard[a]) total++;
            end
            return total;
        endfunction
    endclass

    int numbered = 0;

    // Distinct random positions below the length
    function automatic void pick_positions(int length, int total, ref logic [7:0] chosen [8]);
        for (int i = 0; i < total; i++) begin
            bit fresh;
            do begin
                chosen[i] = 8'($urandom_range(length - 1));
                fresh = 1'b1;
                for (int k = 0; k < i; k++) begin
                    if (chosen[k] == chosen[i]) fresh = 1'b0;
                end
            end while (!fresh);
        end
    endfunction

    function automatic Codeword make_codeword(int length, kind_t kind);
        Codeword    word = new;
        logic [7:0] tree [8];
        word.number = numbered++;
        word.kind   = kind;
        word.length = length;
        word.chan   = 4'($urandom);
        for (int a = 0; a < length; a++) begin
            word.hard[a]   = 8'($urandom);
            word.second[a] = 8'($urandom);
        end

        // Fields that a failed or disabled codeword must not use are random
        word.tv    = 4'($urandom);
        word.count = 4'($urandom_range(8));
        pick_positions(length, 4, tree);
        for (int l = 0; l < 4; l++) word.tree_pos[l] = tree[l];
        pick_positions(length, 8, word.pos);
        for (int i = 0; i < 8; i++) word.value[i] = 8'($urandom_range(255, 1));

        case (kind)
            FAILED, FAILED_BIT7: begin
                word.enable = 1'b1;
                word.fail   = 1'b1;
                word.hard[1][7] = kind == FAILED_BIT7;
                word.hard[0][7] = kind != FAILED_BIT7;
            end
            CORRECTED: begin
                word.enable = 1'b1;
                word.fail   = 1'b0;
                if (word.tv == 4'd0 && word.count == 4'd0) word.count = 4'd1;

                // The second byte (position n-2) is often corrected
                if (word.count > 0 && $urandom_range(1) == 1) begin
                    bit taken = 1'b0;
                    for (int i = 0; i < int'(word.count); i++) begin
                        if (word.pos[i] == 8'(length - 2)) taken = 1'b1;
                    end
                    if (!taken) word.pos[0] = 8'(length - 2);
                end
                if ($urandom_range(3) == 0 && word.tree_pos[1] != 8'(length - 2) &&
                    word.tree_pos[2] != 8'(length - 2) && word.tree_pos[3] != 8'(length - 2)) begin
                    word.tree_pos[0] = 8'(length - 2);
                    word.tv[3] = 1'b1;
                end
            end
            CLEAN: begin
                word.enable = 1'b1;
                word.fail   = 1'b0;
                word.tv     = 4'd0;
                word.count  = 4'd0;
            end
            DISABLED: begin
                word.enable = 1'b0;
                word.fail   = 1'b0;
            end
            DISABLED_FAIL: begin
                word.enable = 1'b0;
                word.fail   = 1'b1;
                word.hard[1][7] = 1'b0;
            end
        endcase
        return word;
    endfunction

    // -------------------------------------------------------------------------
    // Checks and records
    // -------------------------------------------------------------------------

    int errors = 0;
    int cycle = 0;

    task automatic mismatch(string what);
        errors++;
        if (errors <= 20) $display("MISMATCH at cycle %0d: %s", cycle, what);
    endtask

    Codeword pending [$];
    Codeword expected [$];
    Codeword presented;
    int      next_buffer = 0;
    int      gap_left = 0;
    int      byte_index = 0;

    bit      in_reset = 1'b0;
    bit      ready_forced_low = 1'b0;
    int      hold_left = 0;

    // Read model
    bit      reading = 1'b0;
    int      read_buffer;
    int      reads_done;
    int      read_length;

    // Count update expected in this cycle
    bit         count_due = 1'b0;
    logic [3:0] count_chan;
    int         count_corrected;
    logic       count_failed;

    // Previous cycle's output, for the hold rule
    bit         held = 1'b0;
    logic [7:0] held_byte;
    logic [3:0] held_chan;
    logic       held_start;
    logic       held_end;
    logic       held_fail;

    // Figures and coverage
    bit      seen [KINDS][256];
    int      codewords_done = 0;
    int      bytes_done = 0;
    int      held_second [2];
    int      first_start_cycle = -1;
    int      last_end_cycle = 0;
    int      idle_cycles = 0;
    int      latency_checked = 0;
    int      count_updates = 0;

    // -------------------------------------------------------------------------
    // One cycle, at the falling edge
    // -------------------------------------------------------------------------

    // Everything is sampled and driven here in a fixed order: the checks of the
    // state after the last rising edge, then the new inputs, then the
    // transfers that the next rising edge will make.
    task automatic step();
        bit transfer;
        bit take;

        @(negedge clk);
        cycle++;

        if (in_reset) begin
            if (out_valid) mismatch("out_valid high in reset");
            if (cnt_valid) mismatch("cnt_valid high in reset");
            return;
        end

        // Count update, one cycle after the last byte
        if (cnt_valid !== count_due) begin
            mismatch($sformatf("cnt_valid %0b, expected %0b", cnt_valid, count_due));
        end else if (count_due) begin
            count_updates++;
            if (cnt_chan !== count_chan) mismatch($sformatf("cnt_chan %0d, expected %0d", cnt_chan, count_chan));
            if (int'(cnt_corrected) != count_corrected) mismatch($sformatf("cnt_corrected %0d, expected %0d", cnt_corrected, count_corrected));
            if (cnt_failed !== count_failed) mismatch($sformatf("cnt_failed %0b, expected %0b", cnt_failed, count_failed));
        end
        count_due = 1'b0;

        // Read counts and reads
        for (int b = 0; b < 4; b++) begin
            int count_expected;
            count_expected = (reading && read_buffer == b) ? reads_done : RELEASED;
            if (int'(read_count[9*b +: 9]) != count_expected) begin
                mismatch($sformatf("read_count of buffer %0d is %0d, expected %0d", b, read_count[9*b +: 9], count_expected));
            end
        end
        for (int b = 0; b < 4; b++) begin
            if (sym_rd_en[b]) begin
                if (!reading || read_buffer != b) begin
                    mismatch($sformatf("read of buffer %0d, which is not being read", b));
                end else if (int'(sym_rd_addr) != reads_done) begin
                    mismatch($sformatf("read of address %0d of buffer %0d, expected %0d", sym_rd_addr, b, reads_done));
                end
            end
        end
        if (reading && sym_rd_en[read_buffer]) begin
            reads_done++;
            if (reads_done == read_length) reading = 1'b0;
        end

        // Held byte stays unchanged
        if (held) begin
            if (!out_valid) begin
                mismatch("out_valid fell before the transfer");
            end else if (out_byte !== held_byte || out_chan !== held_chan || out_start !== held_start ||
                         out_end !== held_end || out_fail !== held_fail) begin
                mismatch($sformatf("held byte changed from 0x%02x to out_byte 0x%02x", held_byte, out_byte));
            end
        end

        // Output rate at full rate
        if (full_rate && first_start_cycle >= 0 && expected.size() > 0 && !out_valid) idle_cycles++;

        // out_ready
        if (ready_forced_low) begin
            out_ready = 1'b0;
        end else if (hold_left > 0) begin
            out_ready = 1'b0;
            hold_left--;
        end else begin
            out_ready = $urandom_range(99) < ready_percent;
        end

        // Result descriptor, taken at the last rising edge or still offered
        if (presented != null && presented.taken_at >= 0) begin
            presented = null;
            res_valid = 1'b0;
        end
        if (presented == null && pending.size() > 0) begin
            if (gap_left > 0) begin
                gap_left--;
            end else if (!lone || (expected.size() == 0 && !out_valid)) begin
                presented = pending.pop_front();
                presented.buffer = 2'(next_buffer);
                next_buffer = (next_buffer + 1) % 4;
                if (reading && read_buffer == int'(presented.buffer)) begin
                    mismatch("bench error: a buffer in use is loaded");
                end
                for (int a = 0; a < presented.length; a++) begin
                    buffer[presented.buffer][a] = {presented.second[a], presented.hard[a]};
                end
                res_valid    = 1'b1;
                res_chan     = presented.chan;
                res_length   = 8'(presented.length);
                res_enable   = presented.enable;
                res_buffer   = presented.buffer;
                res_fail     = presented.fail;
                res_tv       = presented.tv;
                res_count    = presented.count;
                for (int l = 0; l < 4; l++) res_tree_pos[8*l +: 8] = presented.tree_pos[l];
                for (int i = 0; i < 8; i++) res_pos[8*i +: 8] = presented.pos[i];
                for (int i = 0; i < 8; i++) res_value[8*i +: 8] = presented.value[i];
            end
        end

        take = res_valid && res_ready;
        if (take) begin
            if (reading) mismatch("result taken while the previous one is still being read");
            presented.taken_at = cycle;
            expected.push_back(presented);
            reading     = 1'b1;
            read_buffer = int'(presented.buffer);
            reads_done  = 0;
            read_length = presented.length;
            gap_left    = gap_limit > 0 ? $urandom_range(gap_limit) : 0;
        end

        // Output transfer
        transfer = out_valid && out_ready;
        if (out_valid && !out_ready && expected.size() > 0 && byte_index == 1 && expected[0].enable && expected[0].fail) begin
            if (!expected[0].second_held) held_second[expected[0].hard[1][7]]++;
            expected[0].second_held = 1'b1;
        end
        held       = out_valid && !out_ready;
        held_byte  = out_byte;
        held_chan  = out_chan;
        held_start = out_start;
        held_end   = out_end;
        held_fail  = out_fail;

        if (transfer) begin
            if (expected.size() == 0) begin
                mismatch($sformatf("out_byte 0x%02x sent with no codeword expected", out_byte));
            end else begin
                Codeword    word;
                logic [7:0] byte_expected;
                word = expected[0];
                byte_expected = word.expected_byte(byte_index);
                if (out_byte !== byte_expected) begin
                    mismatch($sformatf("%s byte %0d: out_byte 0x%02x, expected 0x%02x", word.name(), byte_index, out_byte, byte_expected));
                end
                if (out_chan !== word.chan) begin
                    mismatch($sformatf("%s byte %0d: out_chan %0d, expected %0d", word.name(), byte_index, out_chan, word.chan));
                end
                if (out_start !== (byte_index == 0)) begin
                    mismatch($sformatf("%s byte %0d: out_start %0b", word.name(), byte_index, out_start));
                end
                if (out_end !== (byte_index == word.length - 1)) begin
                    mismatch($sformatf("%s byte %0d: out_end %0b", word.name(), byte_index, out_end));
                end
                if (out_fail !== (word.enable && word.fail)) begin
                    mismatch($sformatf("%s byte %0d: out_fail %0b, expected %0b", word.name(), byte_index, out_fail, word.enable && word.fail));
                end
                bytes_done++;

                if (byte_index == 0) begin
                    if (first_start_cycle < 0) first_start_cycle = cycle;
                    if (lone && ready_percent == 100) begin
                        latency_checked++;
                        if (cycle - word.taken_at != START_LATENCY) begin
                            mismatch($sformatf("%s: out_start %0d cycles after the take, expected %0d", word.name(), cycle - word.taken_at, START_LATENCY));
                        end
                    end
                    if (hold_limit > 0 && $urandom_range(3) != 0) hold_left = 1 + $urandom_range(hold_limit - 1);
                end

                if (byte_index == word.length - 1) begin
                    if (word.enable) begin
                        count_due       = 1'b1;
                        count_chan      = word.chan;
                        count_corrected = word.corrected_count();
                        count_failed    = word.fail;
                    end
                    seen[word.kind][word.length] = 1'b1;
                    codewords_done++;
                    last_end_cycle = cycle;
                    void'(expected.pop_front());
                    byte_index = 0;
                end else begin
                    byte_index++;
                end
            end
        end
    endtask

    // Steps until every codeword has left, or no byte has come for too long
    task automatic drain();
        int quiet = 0;
        int sent = bytes_done;
        while ((pending.size() > 0 || presented != null || expected.size() > 0) && quiet < STALL_LIMIT) begin
            step();
            if (bytes_done != sent) begin
                sent = bytes_done;
                quiet = 0;
            end else begin
                quiet++;
            end
        end
        if (quiet >= STALL_LIMIT) mismatch($sformatf("no byte for %0d cycles, %0d codewords left", STALL_LIMIT, expected.size() + pending.size()));
        step();
    endtask

    task automatic core_reset(int cycles);
        @(negedge clk);
        rst_n = 1'b0;
        in_reset = 1'b1;
        res_valid = 1'b0;
        out_ready = 1'b0;
        repeat (cycles) step();
        @(negedge clk);
        rst_n = 1'b1;
        in_reset = 1'b0;
        pending.delete();
        expected.delete();
        presented = null;
        reading = 1'b0;
        byte_index = 0;
        held = 1'b0;
        hold_left = 0;
        count_due = 1'b0;
        first_start_cycle = -1;
    endtask

    // -------------------------------------------------------------------------
    // Runs
    // -------------------------------------------------------------------------

    initial begin
        kind_t order [KINDS];

        core_reset(3);

        // Every length, each kind once, in a random order per length
        for (int length = MIN_LENGTH; length <= MAX_LENGTH; length++) begin
            for (int k = 0; k < KINDS; k++) order[k] = kind_t'(k);
            for (int k = KINDS - 1; k > 0; k--) begin
                int    other;
                kind_t swap;
                other = $urandom_range(k);
                swap = order[k];
                order[k] = order[other];
                order[other] = swap;
            end
            for (int k = 0; k < KINDS; k++) pending.push_back(make_codeword(length, order[k]));
        end
        drain();

        if (full_rate) begin
            $display("output_tb: full rate: %0d bytes in %0d cycles from the first out_start, %0d idle cycles",
                     bytes_done, last_end_cycle - first_start_cycle + 1, idle_cycles);
            if (idle_cycles != 0) mismatch($sformatf("%0d idle cycles at full rate", idle_cycles));
        end

        // Reset while a failed codeword's second byte is held, then failed
        // codewords whose first byte has bit 7 clear
        ready_forced_low = 1'b0;
        pending.push_back(make_codeword(MIN_LENGTH + $urandom_range(20), FAILED));
        for (int i = 0; i < STALL_LIMIT && !(out_valid && byte_index == 1); i++) step();
        if (!(out_valid && byte_index == 1)) mismatch("second byte of the reset case never came");
        ready_forced_low = 1'b1;
        repeat (3) step();
        ready_forced_low = 1'b0;
        core_reset(2);
        for (int a = 0; a < 4; a++) begin
            if (int'(read_count[9*a +: 9]) != RELEASED) mismatch($sformatf("read_count of buffer %0d not released after reset", a));
        end
        pending.push_back(make_codeword(MIN_LENGTH, FAILED_BIT7));
        pending.push_back(make_codeword(MAX_LENGTH, FAILED_BIT7));
        pending.push_back(make_codeword(204, DISABLED_FAIL));
        pending.push_back(make_codeword(204, FAILED));
        pending.push_back(make_codeword(204, CORRECTED));
        drain();

        // Coverage of the run
        for (int k = 0; k < KINDS; k++) begin
            kind_t kind;
            kind = kind_t'(k);
            for (int length = MIN_LENGTH; length <= MAX_LENGTH; length++) begin
                if (!seen[k][length]) mismatch($sformatf("no %s codeword of length %0d completed", kind.name(), length));
            end
        end
        if (hold_limit > 0 && (held_second[0] == 0 || held_second[1] == 0)) begin
            mismatch($sformatf("held second bytes of failed codewords: %0d with bit 7 clear, %0d set", held_second[0], held_second[1]));
        end
        if (lone && ready_percent == 100 && latency_checked == 0) mismatch("no start latency checked");

        $display("output_tb: %0d codewords, %0d bytes, %0d count updates, %0d cycles", codewords_done, bytes_done, count_updates, cycle);
        $display("output_tb: held second bytes of failed codewords: %0d with hard bit 7 clear, %0d set", held_second[0], held_second[1]);
        if (lone) $display("output_tb: start latency checked on %0d codewords", latency_checked);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
