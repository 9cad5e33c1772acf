// -----------------------------------------------------------------------------
// search_tb.sv  Root search unit bench against the model's records
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module search_tb #(
    parameter int EVALUATORS = rsdec_pkg::N_EVAL
);

    localparam int RECORD_WORDS = 240;
    localparam int RESULT_WORDS = 6;
    localparam int MAX_WORDS    = 1 << 16;
    localparam int MAX_RECORDS  = 1024;
    localparam int FIRST_LEAF   = 15;

    // last scanned position to res_valid, whatever the number of roots
    localparam int RESULT_LATENCY = 67;

    // last leaf write to the scan start
    localparam int SCAN_OFFSET = 56;

    // -------------------------------------------------------------------------
    // Clock, reset and run settings
    // -------------------------------------------------------------------------

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5 clk = ~clk;

    int cycle = 0;

    always_ff @(posedge clk) begin
        cycle <= cycle + 1;
    end

    string       case_file;
    int          corrupt_record;
    int          busy_percent;
    int          long_busy_percent;
    int          ready_percent;
    int          gap_limit;
    int          hold;
    int          passes;
    int          length_filter;
    int          lead;
    int          unloadable;
    bit          last_passes;
    bit          full_rate;
    bit          late_load;

    initial begin
        if (!$value$plusargs("cases=%s", case_file)) case_file = "tests/cases/search.hex";
        if (!$value$plusargs("corrupt=%d", corrupt_record)) corrupt_record = -1;
        if (!$value$plusargs("busy=%d", busy_percent)) busy_percent = 40;
        if (!$value$plusargs("long_busy=%d", long_busy_percent)) long_busy_percent = 2;
        if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 70;
        if (!$value$plusargs("gap=%d", gap_limit)) gap_limit = 300;
        if (!$value$plusargs("hold=%d", hold)) hold = 3;
        if (!$value$plusargs("passes=%d", passes)) passes = 1;
        if (!$value$plusargs("length=%d", length_filter)) length_filter = 0;
        if (!$value$plusargs("lead=%d", lead)) lead = 0;
        if (!$value$plusargs("unloadable=%d", unloadable)) unloadable = 0;
        last_passes = $test$plusargs("last_passes");
        full_rate = $test$plusargs("full_rate");
        late_load = $test$plusargs("late_load");
    end

    // -------------------------------------------------------------------------
    // Device under test
    // -------------------------------------------------------------------------

    logic [1:0]      bank_full;
    logic [1:0]      bank_release;
    logic            sd_bank;
    logic            search_rd_req;
    logic [5:0]      search_rd_addr;
    logic            search_rd_grant;
    logic [383:0]    node_rdata;
    logic            res_valid;
    logic            res_ready;
    logic [3:0]      res_chan;
    logic [7:0]      res_length;
    logic            res_enable;
    logic [1:0]      res_buffer;
    logic            res_fail;
    logic [3:0]      res_tv;
    logic [4*8-1:0]  res_tree_pos;
    logic [3:0]      res_count;
    logic [8*8-1:0]  res_pos;
    logic [8*8-1:0]  res_value;

    // one descriptor per bank, as the engine keeps them
    logic [3:0]      bank_chan [2];
    logic [7:0]      bank_length [2];
    logic            bank_enable [2];
    logic [1:0]      bank_buffer [2];
    logic [4*8-1:0]  bank_tree_pos [2];
    logic [4*6-1:0]  bank_tree_rel [2];
    logic [4*8-1:0]  bank_tree_y_second [2];
    logic [16*8-1:0] bank_u_pos [2];
    logic [16*8-1:0] bank_u_y_hard [2];
    logic [16*8-1:0] bank_lambda_x [2];
    logic [15:0]     bank_leaf_q1 [2];
    logic [383:0]    node_memory [64];

    rsdec_search #(
        .N_EVAL (EVALUATORS)
    ) u_dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .bank_full        (bank_full),
        .bank_release     (bank_release),
        .sd_bank          (sd_bank),
        .sd_chan          (bank_chan[sd_bank]),
        .sd_length        (bank_length[sd_bank]),
        .sd_enable        (bank_enable[sd_bank]),
        .sd_buffer        (bank_buffer[sd_bank]),
        .sd_tree_pos      (bank_tree_pos[sd_bank]),
        .sd_tree_rel      (bank_tree_rel[sd_bank]),
        .sd_tree_y_second (bank_tree_y_second[sd_bank]),
        .sd_u_pos         (bank_u_pos[sd_bank]),
        .sd_u_y_hard      (bank_u_y_hard[sd_bank]),
        .sd_lambda_x      (bank_lambda_x[sd_bank]),
        .sd_leaf_q1       (bank_leaf_q1[sd_bank]),
        .search_rd_req    (search_rd_req),
        .search_rd_addr   (search_rd_addr),
        .search_rd_grant  (search_rd_grant),
        .node_rdata       (node_rdata),
        .res_valid        (res_valid),
        .res_ready        (res_ready),
        .res_chan         (res_chan),
        .res_length       (res_length),
        .res_enable       (res_enable),
        .res_buffer       (res_buffer),
        .res_fail         (res_fail),
        .res_tv           (res_tv),
        .res_tree_pos     (res_tree_pos),
        .res_count        (res_count),
        .res_pos          (res_pos),
        .res_value        (res_value)
    );

    // -------------------------------------------------------------------------
    // Records
    // -------------------------------------------------------------------------

    logic [31:0] words [MAX_WORDS];
    int          record_base [MAX_RECORDS];
    int          record_count;
    int          errors = 0;

    function automatic logic [127:0] four_words(input int index);
        return {words[index + 3], words[index + 2], words[index + 1], words[index]};
    endfunction

    task automatic read_records();
        int index;
        int length;
        for (int i = 0; i < MAX_WORDS; i++) begin
            words[i] = 32'hffffffff;
        end
        $readmemh(case_file, words);
        index = 0;
        record_count = 0;
        while (words[index] != 32'hffffffff) begin
            if (words[index][31:24] != 8'hd5) begin
                $display("ERROR record %0d at word %0d has tag %h", record_count, index, words[index][31:24]);
                errors++;
                return;
            end
            length = int'(words[index][23:16]);
            if (length_filter == 0 || length == length_filter) begin
                record_base[record_count] = index;
                record_count++;
            end
            index += RECORD_WORDS;
        end
    endtask

    // -------------------------------------------------------------------------
    // Engine side: banks, registered grant and read data
    // -------------------------------------------------------------------------

    logic       engine_busy;
    logic       search_take;
    logic [5:0] taken_addr;
    int         long_busy_left;
    int         short_busy_left;
    int         reads;
    int         busy_cycles;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            long_busy_left <= 0;
        end else if (long_busy_left > 0) begin
            long_busy_left <= long_busy_left - 1;
        end else if ($urandom_range(999) < 10 * long_busy_percent) begin
            long_busy_left <= $urandom_range(150, 20);
        end
    end

    // Drawn at the falling edge, so that every process sees one value per
    // cycle. A short hold-off lasts at least 3 cycles, because after one of
    // 1 or 2 cycles a read can be taken as root search withdraws its request,
    // and its data then arrive after the load has ended. The engine holds the
    // port only for whole windows of 94 cycles.
    always @(negedge clk) begin
        if (short_busy_left > 0) begin
            short_busy_left <= short_busy_left - 1;
            engine_busy     <= 1'b1;
        end else if ($urandom_range(99) < busy_percent) begin
            short_busy_left <= hold - 1;
            engine_busy     <= 1'b1;
        end else begin
            engine_busy <= long_busy_left > 0;
        end
    end

    // As in the engine, a request is taken while the port is free and not in
    // a grant cycle, the grant follows in the next cycle, and the capture
    // registers load in the grant cycle.
    assign search_take = search_rd_req && !engine_busy && !search_rd_grant;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            search_rd_grant <= 1'b0;
        end else begin
            search_rd_grant <= search_take;
        end
        if (search_take) begin
            taken_addr <= search_rd_addr;
        end
    end

    // read data changes every cycle, so a late or early capture sees another word
    always_ff @(posedge clk) begin
        if (search_rd_grant) begin
            node_rdata <= node_memory[taken_addr];
        end else begin
            for (int k = 0; k < 12; k++) begin
                node_rdata[32*k +: 32] <= $urandom;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reads       <= 0;
            busy_cycles <= 0;
        end else begin
            reads       <= reads + int'(search_rd_grant);
            busy_cycles <= busy_cycles + int'(search_rd_req && engine_busy && !search_rd_grant);
        end
    end

    always @(posedge clk) begin
        if (rst_n && search_take) begin
            if (!bank_full[search_rd_addr[5]]) begin
                $display("ERROR read of bank %0d, which is not full", search_rd_addr[5]);
                errors++;
            end
            if (search_rd_addr[4:0] < 5'(FIRST_LEAF)) begin
                $display("ERROR read of node %0d, which is not a leaf", search_rd_addr[4:0]);
                errors++;
            end
        end
        for (int b = 0; b < 2; b++) begin
            if (rst_n && bank_release[b] && !bank_full[b]) begin
                $display("ERROR release of bank %0d, which is not full", b);
                errors++;
            end
        end
    end

    // A released bank is overwritten at once with noise, as the engine may
    // begin the next codeword of that bank.
    task automatic scramble_bank(input int bank);
        bank_chan[bank]          = 4'($urandom);
        bank_length[bank]        = 8'($urandom);
        bank_enable[bank]        = 1'($urandom);
        bank_buffer[bank]        = 2'($urandom);
        bank_tree_pos[bank]      = $urandom;
        bank_tree_rel[bank]      = 24'($urandom);
        bank_tree_y_second[bank] = $urandom;
        bank_u_pos[bank]         = {$urandom, $urandom, $urandom, $urandom};
        bank_u_y_hard[bank]      = {$urandom, $urandom, $urandom, $urandom};
        bank_lambda_x[bank]      = {$urandom, $urandom, $urandom, $urandom};
        bank_leaf_q1[bank]       = 16'($urandom);
        for (int t = 0; t < 16; t++) begin
            for (int k = 0; k < 12; k++) begin
                node_memory[32 * bank + FIRST_LEAF + t][32*k +: 32] = $urandom;
            end
        end
    endtask

    function automatic bit is_unloadable(input int codeword);
        return unloadable != 0 && codeword % unloadable == unloadable - 1;
    endfunction

    // Test vector t takes the second choice at tree level l when bit 3 - l of
    // t is set. Rank is by ascending cost, ties by ascending t, so the last
    // ranked vector is the highest t of the highest cost.
    function automatic int last_ranked(input logic [23:0] tree_rel);
        int cost;
        int highest;
        int last;
        highest = -1;
        last    = 0;
        for (int t = 0; t < 16; t++) begin
            cost = 0;
            for (int level = 0; level < 4; level++) begin
                if (t[3 - level]) begin
                    cost += int'(tree_rel[6*level +: 6]);
                end
            end
            if (cost >= highest) begin
                highest = cost;
                last    = t;
            end
        end
        return last;
    endfunction

    // With last_passes, the last ranked leaf of a codeword with no candidate
    // gets q0 = 0 and q1 = 1 in both rows. It passes the degree test at
    // degree 0 and is valid with no roots, so the codeword takes its test
    // vector uncorrected after all 16 reads.
    task automatic fill_bank(input int bank, input int record, input bit no_candidate);
        int base;
        int keep;
        base = record_base[record];
        keep = (no_candidate && last_passes) ? last_ranked(words[base + 2][23:0]) : -1;
        bank_chan[bank]          = words[base][3:0];
        bank_length[bank]        = words[base][23:16];
        bank_enable[bank]        = words[base][7];
        bank_buffer[bank]        = words[base][5:4];
        bank_tree_pos[bank]      = words[base + 1];
        bank_tree_rel[bank]      = words[base + 2][23:0];
        bank_tree_y_second[bank] = words[base + 3];
        bank_u_pos[bank]         = four_words(base + 4);
        bank_u_y_hard[bank]      = four_words(base + 8);
        bank_lambda_x[bank]      = four_words(base + 12);
        bank_leaf_q1[bank]       = words[base + 16][15:0];
        for (int t = 0; t < 16; t++) begin
            for (int k = 0; k < 12; k++) begin
                node_memory[32 * bank + FIRST_LEAF + t][32*k +: 32] = words[base + 17 + 12 * t + k];
                if (t == keep) begin
                    node_memory[32 * bank + FIRST_LEAF + t][32*k +: 32] = (k == 0) ? 32'h01000100 : 32'h0;
                end else if (no_candidate) begin
                    node_memory[32 * bank + FIRST_LEAF + t][32*k + 8 +: 8]  = 8'h00;
                    node_memory[32 * bank + FIRST_LEAF + t][32*k + 24 +: 8] = 8'h00;
                end
            end
        end
    endtask

    always @(posedge clk) begin
        for (int b = 0; b < 2; b++) begin
            if (bank_release[b]) begin
                bank_full[b] <= 1'b0;
                scramble_bank(b);
            end
        end
    end

    // Codeword k goes to bank k mod 2, as the engine alternates. With a lead,
    // each bank turns full that many cycles minus one before the scan slot of
    // its codeword, as after the engine's last leaf write.
    int     issued;
    int     starts;
    longint fill_cycle;
    longint leaf_written [$];
    longint bank_written [2];
    int     bank_written_length [2];
    int     filled_length [$];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            starts <= 0;
        end else if (u_dut.start) begin
            starts     <= starts + 1;
            fill_cycle <= cycle + int'(u_dut.shadow_length) - lead + 1;
        end
    end

    initial begin
        int bank;
        int delay;
        bank_full = 2'b00;
        issued    = 0;
        scramble_bank(0);
        scramble_bank(1);
        while (rst_n !== 1'b1) begin
            @(posedge clk);
        end
        for (int pass = 0; pass < passes; pass++) begin
            for (int r = 0; r < record_count; r++) begin
                bank = issued % 2;
                while (bank_full[bank] !== 1'b0) begin
                    @(posedge clk);
                end
                delay = (gap_limit == 0) ? 0 : $urandom_range(gap_limit);
                repeat (delay) @(posedge clk);
                @(negedge clk);
                if (lead > 0 && issued > 0) begin
                    while (starts < issued || cycle < fill_cycle) begin
                        @(negedge clk);
                    end
                end
                // one codeword at a time, so the front and result stage are free
                if (late_load) begin
                    while (checked < issued) begin
                        @(negedge clk);
                    end
                end
                fill_bank(bank, r, is_unloadable(issued));
                bank_full[bank] = 1'b1;
                leaf_written.push_back(cycle - 1);
                bank_written[bank] = cycle - 1;
                bank_written_length[bank] = int'(bank_length[bank]);
                filled_length.push_back(int'(bank_length[bank]));
                issued++;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Result check, every field against the model
    // -------------------------------------------------------------------------

    int checked;

    always_ff @(posedge clk) begin
        res_ready <= $urandom_range(99) < ready_percent;
    end

    task automatic check_field(input string name, input logic [63:0] actual, input logic [63:0] expected);
        if (actual !== expected) begin
            $display("ERROR result %0d (record %0d) %s: %h, model %h",
                     checked, checked % record_count, name, actual, expected);
            errors++;
        end
    endtask

    always @(posedge clk) begin
        if (!rst_n) begin
            checked <= 0;
        end else if (res_valid && res_ready) begin
            int          base;
            logic [31:0] head;
            logic [63:0] expected_value;
            logic [63:0] expected_position;
            base = record_base[checked % record_count] + 210 + RESULT_WORDS * (EVALUATORS - 2);
            head = words[base];
            expected_value = {words[base + 5], words[base + 4]};
            expected_position = {words[base + 3], words[base + 2]};

            // no leaf passes the degree test, so the codeword fails
            if (is_unloadable(checked) && !last_passes) begin
                head              = {head[31:16], 8'h00, head[7], 1'b1, head[5:0]};
                expected_value    = '0;
                expected_position = '0;
            end

            // only the last ranked leaf passes, valid with no roots
            if (is_unloadable(checked) && last_passes) begin
                head              = {head[31:16], 4'h0, 4'(last_ranked(words[record_base[checked % record_count] + 2][23:0])),
                                     head[7], 1'b0, head[5:0]};
                expected_value    = '0;
                expected_position = '0;
            end
            if (checked % record_count == corrupt_record) begin
                expected_value[0] = ~expected_value[0];
            end
            check_field("tag", 64'(8'hd6), 64'(head[31:24]));
            check_field("res_length", 64'(res_length), 64'(head[23:16]));
            check_field("res_count", 64'(res_count), 64'(head[15:12]));
            check_field("res_tv", 64'(res_tv), 64'(head[11:8]));
            check_field("res_enable", 64'(res_enable), 64'(head[7]));
            check_field("res_fail", 64'(res_fail), 64'(head[6]));
            check_field("res_buffer", 64'(res_buffer), 64'(head[5:4]));
            check_field("res_chan", 64'(res_chan), 64'(head[3:0]));
            check_field("res_tree_pos", 64'(res_tree_pos), 64'(words[base + 1]));
            check_field("res_pos", res_pos, expected_position);
            check_field("res_value", res_value, expected_value);
            checked <= checked + 1;
        end
    end

    // -------------------------------------------------------------------------
    // Handover: a scan begins right after the last position when its shadow
    // set was loaded in time
    // -------------------------------------------------------------------------

    int scan_cycles;
    int handover_gaps;
    int ready_handovers;
    logic shadow_ready_at_last;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            scan_cycles          <= 0;
            handover_gaps        <= 0;
            ready_handovers      <= 0;
            shadow_ready_at_last <= 1'b0;
        end else begin
            scan_cycles          <= scan_cycles + int'(u_dut.front_valid);
            shadow_ready_at_last <= u_dut.front_valid && u_dut.front_last && u_dut.shadow_full && u_dut.load_free
                                    && u_dut.shadow_countdown == 6'd0;
            if (u_dut.front_valid && u_dut.front_last && u_dut.shadow_full && u_dut.load_free
                    && u_dut.shadow_countdown == 6'd0) begin
                ready_handovers <= ready_handovers + 1;
            end
            if (!u_dut.front_valid && shadow_ready_at_last) begin
                $display("ERROR idle cycle at a handover in cycle %0d", cycle);
                handover_gaps <= handover_gaps + 1;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Scan schedule from the ports: a ranking begins when the bank is full and
    // the loader has released the bank before, and its scan starts at the
    // latest of the offset from there, the release of its own bank and the
    // last position of the scan before
    // -------------------------------------------------------------------------

    longint release_cycles [$];
    longint previous_release;
    longint scan_end;
    int     previous_length;
    int     scan_lead_least;
    int     scan_lead_most;
    int     schedule_errors;

    always @(posedge clk) begin
        if (!rst_n) begin
            release_cycles.delete();
            previous_release = 0;
            scan_end         = 0;
            previous_length  = 0;
            scan_lead_least  = 1 << 30;
            scan_lead_most   = 0;
            schedule_errors  = 0;
        end else begin
            if (bank_release != 2'b00) begin
                release_cycles.push_back(cycle);
            end
            if (u_dut.start) begin
                longint written;
                longint released;
                longint ranked;
                longint expected;
                int     length;
                int     scan_lead;
                if (leaf_written.size() == 0 || release_cycles.size() == 0) begin
                    $display("ERROR scan start in cycle %0d with no bank filled and released", cycle);
                    schedule_errors++;
                end else begin
                    written  = leaf_written.pop_front();
                    length   = filled_length.pop_front();
                    released = release_cycles.pop_front();
                    ranked   = (written + 1 > previous_release) ? written + 1 : previous_release;
                    expected = ranked - 1 + SCAN_OFFSET;
                    expected = (released > expected) ? released : expected;
                    expected = (scan_end > expected) ? scan_end : expected;
                    scan_lead = int'(cycle - written);
                    scan_lead_least = (scan_lead < scan_lead_least) ? scan_lead : scan_lead_least;
                    scan_lead_most  = (scan_lead > scan_lead_most) ? scan_lead : scan_lead_most;
                    // A result still waiting for its pick can hold the next
                    // start after a scan shorter than the result latency, by
                    // a rule that the bench does not model, so only the
                    // earliest start is checked there.
                    if (cycle < expected || (cycle != expected && previous_length >= RESULT_LATENCY)) begin
                        $display("ERROR scan %0d started in cycle %0d, %0d cycles after its last leaf write, expected in cycle %0d",
                                 starts, cycle, scan_lead, expected);
                        schedule_errors++;
                    end
                    previous_release = released;
                    previous_length  = length;
                    scan_end         = cycle + length;
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // Leaf loads: reads of each load and the cycles from the last leaf write,
    // one cycle before the bank turns full, to the earliest scan start
    // -------------------------------------------------------------------------

    int load_from;
    int load_reads;
    int load_reads_least;
    int load_reads_most;
    int load_need_least;
    int load_need_most;
    int need_at_most_reads;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            load_reads_least   <= 1 << 30;
            load_reads_most    <= 0;
            load_need_least    <= 1 << 30;
            load_need_most     <= 0;
            need_at_most_reads <= 0;
        end else begin
            int need;
            if (u_dut.rank_start) begin
                load_from <= cycle - 1;
            end
            if (u_dut.read_begin) begin
                load_reads <= 0;
            end else if (search_rd_grant) begin
                load_reads <= load_reads + 1;
            end
            if (u_dut.read_done) begin
                need = cycle + 1 - load_from;
                load_reads_least <= (load_reads < load_reads_least) ? load_reads : load_reads_least;
                load_need_least  <= (need < load_need_least) ? need : load_need_least;
                load_need_most   <= (need > load_need_most) ? need : load_need_most;
                if (load_reads > load_reads_most) begin
                    load_reads_most    <= load_reads;
                    need_at_most_reads <= need;
                end else if (load_reads == load_reads_most && need > need_at_most_reads) begin
                    need_at_most_reads <= need;
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // Result timing: never before the fixed latency, and at full rate exactly
    // at it, so consecutive results are n cycles apart
    // -------------------------------------------------------------------------

    // With a lead, each bank turns full lead cycles after the last leaf write
    // before the scan slot, so a lead short of the offset spaces every scan
    // by the difference.
    function automatic int result_spacing(input int length);
        return (lead > 0 && lead < SCAN_OFFSET) ? length + SCAN_OFFSET - lead : length;
    endfunction

    int   last_positions[$];
    int   presented;
    int   presented_cycle;
    int   latency_least;
    int   latency_most;
    int   intervals;
    int   timing_errors;
    logic result_held;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            presented     <= 0;
            intervals     <= 0;
            timing_errors <= 0;
            latency_least <= 1 << 30;
            latency_most  <= 0;
            result_held   <= 1'b0;
        end else begin
            int latency;
            int found;
            found = 0;

            if (u_dut.front_valid && u_dut.front_last) begin
                last_positions.push_back(cycle);
            end
            result_held <= res_valid && !res_ready;

            if (res_valid && !result_held) begin
                if (last_positions.size() == 0) begin
                    $display("ERROR result %0d presented in cycle %0d with no scan ended", presented, cycle);
                    found++;
                end else begin
                    latency = cycle - last_positions.pop_front();
                    latency_least <= (latency < latency_least) ? latency : latency_least;
                    latency_most  <= (latency > latency_most) ? latency : latency_most;
                    if (latency < RESULT_LATENCY || (full_rate && latency != RESULT_LATENCY)) begin
                        $display("ERROR result %0d presented %0d cycles after its last position, expected %0d",
                                 presented, latency, RESULT_LATENCY);
                        found++;
                    end
                end
                if (full_rate && presented > 0) begin
                    if (cycle - presented_cycle != result_spacing(int'(res_length))) begin
                        $display("ERROR result %0d presented %0d cycles after the one before, expected %0d",
                                 presented, cycle - presented_cycle, result_spacing(int'(res_length)));
                        found++;
                    end
                    intervals <= intervals + 1;
                end
                presented       <= presented + 1;
                presented_cycle <= cycle;
            end
            timing_errors <= timing_errors + found;
        end
    end

    // -------------------------------------------------------------------------
    // Late loads: with one codeword at a time, a load held past its slot
    // starts its scan in the first cycle after the load ends
    // -------------------------------------------------------------------------

    // The data of a read stand in the capture registers in the cycle after
    // its grant and are tested there. The load ends in the next cycle, or one
    // cycle later when the leaf passes, since a passing leaf is marked loaded
    // then.
    localparam int TESTED_FAIL = 2;
    localparam int TESTED_PASS = 3;

    function automatic int degree(input logic [12*8-1:0] polynomial);
        int found;
        found = -1;
        for (int k = 0; k < 12; k++) begin
            if (polynomial[8*k +: 8] != 8'h00) begin
                found = k;
            end
        end
        return found;
    endfunction

    function automatic bit degree_test(input logic [383:0] leaf, input bit use_q1);
        logic [12*8-1:0] q0c;
        logic [12*8-1:0] q1c;
        for (int k = 0; k < 12; k++) begin
            q0c[8*k +: 8] = leaf[32*k + (use_q1 ? 16 : 0) +: 8];
            q1c[8*k +: 8] = leaf[32*k + (use_q1 ? 24 : 8) +: 8];
        end
        return degree(q1c) >= 0 && degree(q1c) <= 8 && degree(q0c) < degree(q1c);
    endfunction

    longint last_grant [2];
    bit     last_grant_passes [2];
    longint late_results [$];
    int     late_checked;
    int     late_failing;
    int     late_errors;

    always @(posedge clk) begin
        if (!rst_n) begin
            late_results.delete();
            late_checked = 0;
            late_failing = 0;
            late_errors  = 0;
        end else begin
            if (search_rd_grant) begin
                last_grant[taken_addr[5]]        = cycle;
                last_grant_passes[taken_addr[5]] = degree_test(node_memory[taken_addr],
                                                               bank_leaf_q1[taken_addr[5]][taken_addr[4:0] - 5'(FIRST_LEAF)]);
            end

            if (late_load && u_dut.start) begin
                int     bank;
                longint slot;
                longint load_end;
                longint expected;
                bank     = (starts % 2);
                slot     = bank_written[bank] + SCAN_OFFSET;
                load_end = last_grant[bank] + (last_grant_passes[bank] ? TESTED_PASS : TESTED_FAIL);
                expected = (load_end + 1 > slot) ? load_end + 1 : slot;
                if (load_end + 1 > slot) begin
                    late_checked++;
                    late_failing += int'(!last_grant_passes[bank]);
                end
                if (cycle != expected) begin
                    $display("ERROR scan %0d started in cycle %0d, expected in cycle %0d (slot %0d, last leaf granted in cycle %0d and %0s)",
                             starts, cycle, expected, slot, last_grant[bank],
                             last_grant_passes[bank] ? "passed" : "failed");
                    late_errors++;
                end
                late_results.push_back(expected + bank_written_length[bank] + RESULT_LATENCY);
            end

            if (late_load && res_valid && !result_held) begin
                if (late_results.size() == 0) begin
                    $display("ERROR result in cycle %0d with no scan started", cycle);
                    late_errors++;
                end else begin
                    longint expected;
                    expected = late_results.pop_front();
                    if (cycle != expected) begin
                        $display("ERROR result %0d presented in cycle %0d, expected in cycle %0d",
                                 presented, cycle, expected);
                        late_errors++;
                    end
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // Run
    // -------------------------------------------------------------------------

    initial begin
        int    limit;
        string last_note;
        string late_note;
        last_note = last_passes ? ", last ranked leaf passes" : "";
        late_note = late_load ? ", one codeword at a time" : "";
        read_records();
        $display("search_tb: %0d records from %s, N_EVAL %0d, busy %0d%% for %0d cycles, ready %0d%%, gap %0d, length %0d, lead %0d, unloadable %0d%s%s",
                 record_count, case_file, EVALUATORS, busy_percent, hold, ready_percent, gap_limit, length_filter,
                 lead, unloadable, last_note, late_note);
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;

        limit = 2000 * record_count * passes + 10000;
        while (checked < record_count * passes && cycle < limit) begin
            @(posedge clk);
        end
        repeat (20) @(posedge clk);

        if (record_count == 0) begin
            $display("ERROR no records read");
            errors++;
        end
        if (checked != record_count * passes) begin
            $display("ERROR %0d results of %0d after %0d cycles", checked, record_count * passes, cycle);
            errors++;
        end
        if (res_valid) begin
            $display("ERROR a result beyond the last record");
            errors++;
        end
        errors += handover_gaps;
        errors += timing_errors;
        errors += schedule_errors;
        errors += late_errors;
        if (late_load && (late_checked == 0 || (unloadable != 0 && late_failing == 0))) begin
            $display("ERROR %0d loads ended past their slot, %0d with a failing last leaf", late_checked, late_failing);
            errors++;
        end
        // A lead keeps the shadow set free for each load, so with no
        // hold-offs every load ends within the offset.
        if (lead > 0 && busy_percent == 0 && long_busy_percent == 0 && load_need_most > SCAN_OFFSET) begin
            $display("ERROR a load with no hold-off took %0d cycles from the last leaf write, over the offset %0d",
                     load_need_most, SCAN_OFFSET);
            errors++;
        end
        if (last_passes && lead > 0 && busy_percent == 0 && long_busy_percent == 0
                && (load_reads_most != 16 || need_at_most_reads != SCAN_OFFSET)) begin
            $display("ERROR the longest load took %0d reads and %0d cycles, expected 16 reads and %0d cycles",
                     load_reads_most, need_at_most_reads, SCAN_OFFSET);
            errors++;
        end
        if (full_rate && intervals != record_count * passes - 1) begin
            $display("ERROR %0d result intervals checked at full rate, expected %0d", intervals, record_count * passes - 1);
            errors++;
        end
        $display("search_tb: %0d results checked, %0d leaf reads, %0d request cycles held off",
                 checked, reads, busy_cycles);
        $display("search_tb: %0d handovers with the next set ready, %0d idle, %0d scan cycles in %0d",
                 ready_handovers, handover_gaps, scan_cycles, cycle);
        $display("search_tb: result latency %0d to %0d cycles, %0d intervals checked at full rate",
                 latency_least, latency_most, intervals);
        $display("search_tb: leaf reads per load %0d to %0d", load_reads_least, load_reads_most);
        $display("search_tb: last leaf write to earliest scan start %0d to %0d cycles, %0d at %0d reads",
                 load_need_least, load_need_most, need_at_most_reads, load_reads_most);
        $display("search_tb: last leaf write to scan start %0d to %0d cycles, %0d scans off schedule",
                 scan_lead_least, scan_lead_most, schedule_errors);
        if (late_load) begin
            $display("search_tb: %0d loads past their slot, %0d with a failing last leaf, %0d scans or results off the late-load rule",
                     late_checked, late_failing, late_errors);
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
