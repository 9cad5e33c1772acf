// -----------------------------------------------------------------------------
// rsdec_tb.sv  Self-checking top-level testbench of the decoder
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module rsdec_tb;

    import rsdec_pkg::*;

    // =========================================================================
    // Specification constants
    // =========================================================================

    localparam logic [7:0]  NODE_ADDRESS       = 8'h5a;
    localparam logic [7:0]  CONTROLLER_ADDRESS = 8'h00;
    localparam logic [7:0]  COMMAND_READ       = 8'h00;
    localparam logic [7:0]  COMMAND_WRITE      = 8'h01;

    localparam int          STATUS_OK          = 0;
    localparam int          STATUS_ADDRESS     = 1;
    localparam int          STATUS_RANGE       = 2;
    localparam int          STATUS_CORE_RESET  = 3;
    localparam int          STATUS_MALFORMED   = 4;

    localparam logic [15:0] CTRL_DEFAULT       = 16'h80cc;
    localparam int          CHANNELS           = 16;
    localparam int          COUNTER_MAX        = 65535;
    localparam int          RESPONSE_LIMIT     = 64;
    localparam int          CORE_RESET_CYCLES  = 4;
    localparam int          RING_RESET_CYCLES  = 3;
    localparam int          SYNC_STAGES        = 2;
    localparam int          THROUGHPUT_LIMIT   = 204;
    localparam int          LATENCY_CYCLES     = 702;
    localparam int          WORKLOAD_MINIMUM   = 64;
    localparam int          MIN_LENGTH         = 17;
    localparam int          STAGE_TWO_CYCLES   = 190;
    localparam int          INDICATOR_INDEX    = 1;
    localparam logic [7:0]  TRANSPORT_ERROR    = 8'h80;

    // =========================================================================
    // Design
    // =========================================================================

    logic       core_clk = 1'b0;
    logic       ring_clk = 1'b0;
    logic       core_rst_n;
    logic       ring_rst_n;

    logic       in_valid = 1'b0;
    logic       in_ready;
    logic [7:0] in_hard = 8'h00;
    logic [7:0] in_second = 8'h00;
    logic [5:0] in_rel = 6'h00;
    logic [3:0] in_chan = 4'h0;
    logic       in_start = 1'b0;
    logic       in_end = 1'b0;

    logic       out_valid;
    logic       out_ready = 1'b0;
    logic [7:0] out_byte;
    logic [3:0] out_chan;
    logic       out_start;
    logic       out_end;
    logic       out_fail;

    logic       ring_in_valid = 1'b0;
    logic [7:0] ring_in_data = 8'h00;
    logic       ring_out_valid;
    logic [7:0] ring_out_data;

    logic       scan_en = 1'b0;
    logic       test_mode = 1'b0;
    logic [7:0] scan_in = 8'h00;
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
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // =========================================================================
    // Run settings and reporting
    // =========================================================================

    string test_name    = "workload";
    string cases        = "tests/cases";
    int    seed         = 1;
    real   core_period  = 7.30;
    real   ring_period  = 40.0;
    real   ring_offset  = 1.3;
    bit    trace_clocks = 1'b0;
    bit    late_scan_first = 1'b0;
    real   core_reset_time = 0.0;
    real   ring_reset_time = 0.0;
    real   watchdog_ns  = 2.0e6;
    bit    settings_ready = 1'b0;

    int    error_count    = 0;
    int    core_cycle     = 0;
    int    ring_cycle     = 0;

    function automatic void fail(input string message);
        error_count++;
        $display("BENCH FAIL: %s [core cycle %0d, ring cycle %0d, %0.3f ns]",
                 message, core_cycle, ring_cycle, $realtime);
        $error("%s", message);
    endfunction

    function automatic int random_below(input int limit);
        if (limit <= 1) begin
            return 0;
        end
        return int'($urandom_range(limit - 1, 0));
    endfunction

    function automatic int saturate(input int value);
        if (value < 0) begin
            return 0;
        end
        if (value > COUNTER_MAX) begin
            return COUNTER_MAX;
        end
        return value;
    endfunction

    // =========================================================================
    // Vectors
    // =========================================================================

    localparam int SET_WORKLOAD = 0;
    localparam int SET_ERRORS   = 1;
    localparam int SET_LENGTHS  = 2;
    localparam int SET_BUILT    = 3;
    localparam int SET_SKEWED   = 4;
    localparam int SET_LATE     = 5;
    localparam int SET_COUNT    = 6;
    localparam int SET_REGION   = 1 << 16;
    localparam logic [31:0] EMPTY_WORD = 32'heeee_eeee;
    localparam logic [31:0] END_WORD   = 32'hffff_ffff;
    localparam logic [15:0] NO_RECORD  = 16'hffff;

    typedef struct packed {
        logic [2:0]  set;
        logic [19:0] base;
        logic [8:0]  length;
        logic        fail;
        logic [7:0]  corrected;
    } record_t;

    logic [31:0] vector_words [0 : SET_COUNT * SET_REGION - 1];
    record_t     records[$];
    int          set_records[SET_COUNT][$];

    function automatic logic [31:0] input_word(input int record, input int index);
        return vector_words[int'(records[record].base) + 1 + index];
    endfunction

    function automatic logic [7:0] expected_byte(input int record, input int index);
        return vector_words[int'(records[record].base) + 1 + int'(records[record].length) + index][7:0];
    endfunction

    function automatic void load_set(input int set, input string name);
        string       path;
        int          handle;
        int          address;
        int          limit;
        int          differing;
        logic [31:0] header;
        logic [31:0] word;
        record_t     record;

        path = $sformatf("%s/%s.e%0d.hex", cases, name, N_EVAL);
        handle = $fopen(path, "r");
        if (handle == 0) begin
            fail($sformatf("vector file %s is missing", path));
            return;
        end
        $fclose(handle);

        for (int i = set * SET_REGION; i < (set + 1) * SET_REGION; i++) begin
            vector_words[i] = EMPTY_WORD;
        end
        $readmemh(path, vector_words, set * SET_REGION);

        address = set * SET_REGION;
        limit = (set + 1) * SET_REGION;
        while (1) begin
            if (address >= limit) begin
                fail($sformatf("%s has no end word within %0d words", path, SET_REGION));
                return;
            end
            header = vector_words[address];
            if (header == END_WORD) begin
                break;
            end
            if (header[31:24] != 8'hc5 || header[15:9] != 7'h00 || header[23:16] < 8'd17) begin
                fail($sformatf("%s: bad record header %08h at word %0d", path, header, address - set * SET_REGION));
                return;
            end
            record.set       = 3'(set);
            record.base      = 20'(address);
            record.length    = {1'b0, header[23:16]};
            record.fail      = header[8];
            record.corrected = header[7:0];
            if (address + 1 + 2 * int'(record.length) >= limit) begin
                fail($sformatf("%s: record at word %0d runs past the region", path, address - set * SET_REGION));
                return;
            end

            // record consistency
            differing = 0;
            for (int i = 0; i < int'(record.length); i++) begin
                word = vector_words[address + 1 + i];
                if (word[31:22] != 10'h000) begin
                    fail($sformatf("%s: bad input word %08h", path, word));
                    return;
                end
                if (vector_words[address + 1 + int'(record.length) + i][31:8] != 24'h000000) begin
                    fail($sformatf("%s: bad output word %08h", path, vector_words[address + 1 + int'(record.length) + i]));
                    return;
                end
                if (record.fail && i == INDICATOR_INDEX) begin
                    if (vector_words[address + 1 + int'(record.length) + i][7:0] != (word[13:6] | TRANSPORT_ERROR)) begin
                        fail($sformatf("%s: failed record at word %0d expects %02h on byte %0d, not the hard symbol %02h with the transport error indicator",
                                       path, address - set * SET_REGION, vector_words[address + 1 + int'(record.length) + i][7:0],
                                       i, word[13:6]));
                        return;
                    end
                end else if (vector_words[address + 1 + int'(record.length) + i][7:0] != word[13:6]) begin
                    differing++;
                end
            end
            if (record.fail && differing != 0) begin
                fail($sformatf("%s: failed record at word %0d changes %0d symbols", path, address - set * SET_REGION, differing));
                return;
            end
            if (int'(record.corrected) != differing) begin
                fail($sformatf("%s: record at word %0d counts %0d corrections but changes %0d symbols",
                               path, address - set * SET_REGION, record.corrected, differing));
                return;
            end

            set_records[set].push_back(records.size());
            records.push_back(record);
            address += 1 + 2 * int'(record.length);
        end
        if (set_records[set].size() == 0) begin
            fail($sformatf("%s holds no record", path));
        end
        $display("vectors: %s, %0d codewords", path, set_records[set].size());
    endfunction

    // first record of a set with a given length
    function automatic int record_of_length(input int set, input int length, input int skip);
        int found;
        found = 0;
        foreach (set_records[set][i]) begin
            if (int'(records[set_records[set][i]].length) == length) begin
                if (found == skip) begin
                    return set_records[set][i];
                end
                found++;
            end
        end
        fail($sformatf("no record of length %0d in set %0d", length, set));
        return set_records[set][0];
    endfunction

    // Words built by the bench from the codeword of a record that does not fail. Up to 8 hard
    // errors are corrected by the hard-decision vector. With level 0 to 3 the word has 9 errors,
    // one of them at tree entry level with the right second choice. Entries 0 to level share the
    // lowest reliability, so that vector ranks second (equal costs go by ascending t) and is
    // among the first two that pass the degree test.
    int built_address = SET_BUILT * SET_REGION;

    function automatic int build_record(input int base, input int level, input int error_count);
        int          length;
        int          total;
        int          slot;
        int          place;
        bit          taken[$];
        logic [7:0]  codeword[$];
        logic [7:0]  hard[$];
        logic [7:0]  second[$];
        logic [5:0]  rel[$];
        record_t     record;

        length = int'(records[base].length);
        if (records[base].fail || built_address + 1 + 2 * length >= (SET_BUILT + 1) * SET_REGION) begin
            fail("bench: no room or no codeword to build a word from");
            return base;
        end
        for (int i = 0; i < length; i++) begin
            codeword.push_back(expected_byte(base, i));
            hard.push_back(expected_byte(base, i));
            second.push_back(expected_byte(base, i) ^ 8'(1 + random_below(255)));
            rel.push_back(6'(8 + random_below(56)));
            taken.push_back(1'b0);
        end

        // tree entries, in arrival order within equal reliability
        total = 0;
        if (level >= 0) begin
            for (int entry = 0; entry < 4; entry++) begin
                do place = random_below(length); while (taken[place]);
                taken[place] = 1'b1;
                rel[place] = (entry <= level) ? 6'd2 : 6'd3;
            end
            slot = -1;
            for (int i = 0; i < length; i++) begin
                if (taken[i] && rel[i] == 6'd2) slot = i;
            end
            hard[slot]   = codeword[slot] ^ 8'(1 + random_below(255));
            second[slot] = codeword[slot];
            total = 1;
        end

        for (int k = 0; k < error_count; k++) begin
            do place = random_below(length); while (taken[place]);
            taken[place] = 1'b1;
            hard[place] = codeword[place] ^ 8'(1 + random_below(255));
            total++;
        end

        record.set       = 3'(SET_BUILT);
        record.base      = 20'(built_address);
        record.length    = 9'(length);
        record.fail      = 1'b0;
        record.corrected = 8'(total);
        vector_words[built_address] = {8'hc5, 8'(length), 7'h00, 1'b0, 8'(total)};
        for (int i = 0; i < length; i++) begin
            vector_words[built_address + 1 + i]          = {10'h000, second[i], hard[i], rel[i]};
            vector_words[built_address + 1 + length + i] = {24'h000000, codeword[i]};
        end
        built_address += 1 + 2 * length;
        set_records[SET_BUILT].push_back(records.size());
        records.push_back(record);
        return records.size() - 1;
    endfunction

    // =========================================================================
    // Register and counter model
    // =========================================================================

    logic [7:0] config_length [CHANNELS];
    logic       config_enable [CHANNELS];
    bit         config_busy   [CHANNELS];

    // counter kind 0 is corrected symbols, 1 is failed codewords
    int counter_total [2][CHANNELS];
    int clear_start   [2][CHANNELS];
    int clear_end     [2][CHANNELS];

    function automatic logic [15:0] ctrl_value(input int chan);
        return {config_enable[chan], 7'h00, config_length[chan]};
    endfunction

    function automatic void reset_register_model();
        for (int chan = 0; chan < CHANNELS; chan++) begin
            config_length[chan] = CTRL_DEFAULT[7:0];
            config_enable[chan] = CTRL_DEFAULT[15];
            for (int kind = 0; kind < 2; kind++) begin
                counter_total[kind][chan] = 0;
                clear_start[kind][chan] = 0;
                clear_end[kind][chan] = 0;
            end
        end
    endfunction

    // =========================================================================
    // Input driver and framing model
    // =========================================================================

    typedef struct packed {
        logic [15:0] record;
        logic [8:0]  index;
        logic [7:0]  gap;
        logic [3:0]  chan;
        logic        start;
        logic        stop;
        logic [7:0]  hard;
        logic [7:0]  second;
        logic [5:0]  rel;
    } symbol_t;

    typedef struct packed {
        logic [31:0] number;
        logic [15:0] record;
        logic [8:0]  length;
        logic [3:0]  chan;
        logic        enable;
        logic        fail;
        logic [7:0]  corrected;
        logic        optional;
        logic        paired;
        logic        setting;
        logic [15:0] race;
        logic [31:0] start_cycle;
    } codeword_t;

    symbol_t    drive_queue[$];
    int         head_gap       = -1;
    bit         flush_request  = 1'b0;
    int         gap_percent    = 0;
    int         gap_longest    = 4;
    int         ready_percent  = 100;
    int         stall_cycles   = 0;

    bit         frame_active   = 1'b0;
    int         frame_chan     = 0;
    int         frame_count    = 0;
    int         frame_record   = 0;
    int         frame_start_cycle = 0;
    bit         frame_match    = 1'b0;
    logic [7:0] frame_hard[$];

    // A codeword whose in_start meets a CTRL write to its channel may take the old setting (0) or
    // the new one (1), so the frame follows both until each is complete or dropped.
    int         frame_settings = 1;
    int         frame_race     = -1;
    int         frame_length   [2];
    bit         frame_enable   [2];
    bit         frame_live     [2];
    bit         frame_whole    [2];

    codeword_t  expect_queue[$];
    logic [7:0] expect_bytes[$];
    codeword_t  alternative_queue[$];
    logic [7:0] alternative_bytes[$];
    int         output_index   = 0;
    bit         primary_match  = 1'b1;
    bit         alternative_match = 1'b1;

    // CTRL writes that may meet an in_start on their channel
    localparam int TAKEN_OPEN    = -1;
    localparam int TAKEN_OLD     = 0;
    localparam int TAKEN_NEW     = 1;
    localparam int TAKEN_EITHER  = 2;
    localparam int TAKEN_NEITHER = 3;

    int         race_chan      = -1;
    int         race_id        = 0;
    logic [7:0] race_length;
    logic       race_enable;
    real        race_start_time[$];
    real        race_request_end[$];
    real        race_response_time[$];
    int         race_taken[$];
    real        start_not_before = 0.0;

    int         accepted_symbols    = 0;
    int         accepted_starts     = 0;
    int         discarded_symbols   = 0;
    int         dropped_codewords   = 0;
    int         completed_codewords = 0;
    int         output_codewords    = 0;
    int         last_progress       = 0;
    int         first_ready_cycle   = -1;

    // throughput measurement
    bit         measuring          = 1'b0;
    int         measured_codewords = 0;
    int         first_start_cycle  = -1;
    int         last_start_cycle   = -1;
    int         last_end_cycle     = -1;
    int         first_output_cycle = -1;
    int         last_output_cycle  = -1;
    int         output_starts      = 0;
    int         valid_gaps         = 0;
    int         measure_target     = 0;
    real        last_start_time    = 0.0;
    codeword_t  last_start_codeword;
    int         output_starts_seen = 0;

    // latency from an accepted in_start to its out_start transfer, while measuring
    bit         latency_exact      = 1'b0;
    int         latency_first      = 0;
    int         latency_min        = 0;
    int         latency_max        = 0;
    int         latency_misses     = 0;
    int         interval_misses    = 0;
    int         output_bytes       = 0;

    // failed codewords checked for the transport error indicator, by hard bit 7 and by length
    int         marked_codewords[2] = '{0, 0};
    int         marked_lengths[int];
    int         unmarked_disabled  = 0;

    // expected output of the frame under one setting, its bytes to the primary or alternative queue
    function automatic codeword_t frame_codeword(input int setting, input bit alternative);
        codeword_t  codeword;
        logic [7:0] value;
        codeword.number    = 32'(completed_codewords);
        codeword.record    = 16'(frame_record);
        codeword.length    = 9'(frame_length[setting]);
        codeword.chan      = 4'(frame_chan);
        codeword.enable    = frame_enable[setting];
        codeword.fail      = 1'b0;
        codeword.corrected = 8'h00;
        codeword.optional  = 1'b0;
        codeword.paired    = 1'b0;
        codeword.setting   = 1'(setting);
        codeword.race      = (frame_race < 0) ? NO_RECORD : 16'(frame_race);
        codeword.start_cycle = 32'(frame_start_cycle);
        if (frame_enable[setting]) begin
            if (!frame_match || int'(records[frame_record].length) != frame_length[setting]) begin
                fail($sformatf("bench built codeword %0d on channel %0d from no whole vector", completed_codewords, frame_chan));
            end
            codeword.fail      = records[frame_record].fail;
            codeword.corrected = records[frame_record].corrected;
        end
        for (int i = 0; i < frame_length[setting]; i++) begin
            value = frame_enable[setting] ? expected_byte(frame_record, i) : frame_hard[i];
            if (alternative) begin
                alternative_bytes.push_back(value);
            end else begin
                expect_bytes.push_back(value);
            end
        end
        return codeword;
    endfunction

    // Called when no setting is live any more. With two whole settings the entry is paired with
    // the new setting's outcome, and with one of two it is optional.
    function automatic void end_frame();
        codeword_t codeword;
        int        whole;
        int        first;

        frame_active = 1'b0;
        whole = int'(frame_whole[0]) + ((frame_settings == 2) ? int'(frame_whole[1]) : 0);
        if (whole == 0) begin
            dropped_codewords++;
            if (frame_race >= 0) begin
                race_taken[frame_race] = TAKEN_NEITHER;
            end
            return;
        end

        first = frame_whole[0] ? 0 : 1;
        codeword = frame_codeword(first, 1'b0);
        codeword.optional = (whole < frame_settings);
        if (whole == 2) begin
            codeword.paired = 1'b1;
            alternative_queue.push_back(frame_codeword(1, 1'b1));
        end
        expect_queue.push_back(codeword);
        completed_codewords++;
        if (measuring) begin
            measured_codewords++;
            last_end_cycle = core_cycle;
        end
    endfunction

    function automatic void accept_symbol(input symbol_t symbol);
        accepted_symbols++;
        if (symbol.start) begin
            if (frame_active) begin
                end_frame();
            end
            if (config_busy[symbol.chan]) begin
                fail($sformatf("bench accepted in_start on channel %0d during its register write", symbol.chan));
            end
            accepted_starts++;
            frame_active = 1'b1;
            frame_chan   = int'(symbol.chan);
            frame_count  = 0;
            frame_record = int'(symbol.record);
            frame_start_cycle = core_cycle;
            frame_match  = (symbol.record != NO_RECORD) && (symbol.index == 9'd0);
            frame_hard.delete();
            frame_settings  = 1;
            frame_race      = -1;
            frame_length[0] = int'(config_length[symbol.chan]);
            frame_enable[0] = config_enable[symbol.chan];
            if (int'(symbol.chan) == race_chan) begin
                frame_settings  = 2;
                frame_race      = race_id;
                frame_length[1] = int'(race_length);
                frame_enable[1] = race_enable;
                race_start_time[race_id] = $realtime;
            end
            frame_live  = '{1'b1, 1'b1};
            frame_whole = '{1'b0, 1'b0};
            if (measuring && first_start_cycle < 0) begin
                first_start_cycle = core_cycle;
            end
            if (measuring) begin
                last_start_cycle = core_cycle;
            end
        end
        if (!frame_active) begin
            discarded_symbols++;
            return;
        end
        frame_count++;
        frame_hard.push_back(symbol.hard);
        if (int'(symbol.record) != frame_record || int'(symbol.index) != frame_count - 1) begin
            frame_match = 1'b0;
        end

        // complete at symbol n with in_end, dropped at symbol n without it or at an early in_end
        for (int setting = 0; setting < frame_settings; setting++) begin
            if (frame_live[setting] && (frame_count == frame_length[setting] || symbol.stop)) begin
                frame_live[setting]  = 1'b0;
                frame_whole[setting] = (frame_count == frame_length[setting]) && symbol.stop;
            end
        end
        if (!frame_live[0] && (frame_settings == 1 || !frame_live[1])) begin
            end_frame();
        end
    endfunction

    function automatic void reset_stream_model();
        frame_active = 1'b0;
        frame_hard.delete();
        expect_queue.delete();
        expect_bytes.delete();
        alternative_queue.delete();
        alternative_bytes.delete();
        output_index = 0;
        race_chan = -1;
    endfunction

    function automatic symbol_t record_symbol(input int record, input int index, input int chan,
                                              input bit start, input bit stop);
        symbol_t     symbol;
        logic [31:0] word;
        word = input_word(record, index);
        symbol.record = 16'(record);
        symbol.index  = 9'(index);
        symbol.gap    = 8'h00;
        symbol.chan   = 4'(chan);
        symbol.start  = start;
        symbol.stop   = stop;
        symbol.hard   = word[13:6];
        symbol.second = word[21:14];
        symbol.rel    = word[5:0];
        return symbol;
    endfunction

    function automatic symbol_t junk_symbol(input int chan, input bit start, input bit stop);
        symbol_t symbol;
        symbol.record = NO_RECORD;
        symbol.index  = 9'h000;
        symbol.gap    = 8'h00;
        symbol.chan   = 4'(chan);
        symbol.start  = start;
        symbol.stop   = stop;
        symbol.hard   = 8'($urandom);
        symbol.second = 8'($urandom);
        symbol.rel    = 6'($urandom);
        return symbol;
    endfunction

    // codewords and parts of codewords
    task automatic send_record(input int record, input int chan);
        int length;
        length = int'(records[record].length);
        for (int i = 0; i < length; i++) begin
            drive_queue.push_back(record_symbol(record, i, chan, i == 0, i == length - 1));
        end
    endtask

    task automatic send_symbols(input int record, input int first, input int last, input int chan,
                                input int start_at, input int stop_at);
        for (int i = first; i <= last; i++) begin
            drive_queue.push_back(record_symbol(record, i, chan, i == start_at, i == stop_at));
        end
    endtask

    task automatic send_junk(input int count, input int chan, input int stop_at);
        for (int i = 0; i < count; i++) begin
            drive_queue.push_back(junk_symbol(chan, 1'b0, i == stop_at));
        end
    endtask

    // =========================================================================
    // Core clock domain: port checks, models and drivers
    // =========================================================================

    bit         core_judging = 1'b0;
    bit         hold_valid   = 1'b0;
    logic [15:0] hold_payload;

    // From a random start the reset synchronizer may already read low, so no reset edge reaches
    // the flops until a clock edge. The first reset is judged from its second clock edge on.
    always @(negedge core_rst_n) begin
        reset_stream_model();
        reset_register_model();
        if (!core_judging) begin
            repeat (2) @(posedge core_clk);
            core_judging = 1'b1;
        end
    end

    always @(posedge core_clk) begin
        symbol_t symbol;
        bit      transfer_in;
        bit      transfer_out;

        core_cycle++;
        transfer_in  = in_valid && in_ready;
        transfer_out = out_valid && out_ready;

        // port checks
        if (core_judging) begin
            if ($isunknown(in_ready) || $isunknown(out_valid)) begin
                fail("in_ready or out_valid unknown after reset");
            end
            // Judged from the first edge after the assertion: at an edge in the same instant the
            // ports may be sampled before the reset has reached the flops.
            if (!core_rst_n && $realtime > core_reset_time && in_ready) begin
                fail("in_ready high during core reset");
            end
            if (!core_rst_n && $realtime > core_reset_time && out_valid) begin
                fail("out_valid high during core reset");
            end
            if (hold_valid && core_rst_n) begin
                if (!out_valid) begin
                    fail("out_valid fell before its transfer");
                end else if ({out_byte, out_chan, out_start, out_end, out_fail} != hold_payload[14:0]) begin
                    fail("output payload changed while out_ready was low");
                end
            end
            if (core_rst_n && in_ready && first_ready_cycle < 0) begin
                first_ready_cycle = core_cycle;
            end
        end
        hold_valid   = core_judging && core_rst_n && out_valid && !out_ready;
        hold_payload = {1'b0, out_byte, out_chan, out_start, out_end, out_fail};

        // input transfer
        if (transfer_in && core_judging && core_rst_n) begin
            if (drive_queue.size() == 0) begin
                fail("bench: input transfer with nothing presented");
            end else begin
                symbol = drive_queue.pop_front();
                head_gap = -1;
                accept_symbol(symbol);
                last_progress = core_cycle;
            end
        end

        // output transfer
        if (transfer_out && core_judging && core_rst_n) begin
            check_output();
            last_progress = core_cycle;
        end

        // measurement and progress
        if (measuring && first_start_cycle >= 0 && measured_codewords < measure_target && !in_valid) begin
            valid_gaps++;
        end
        if (core_judging && core_rst_n && (drive_queue.size() != 0 || expect_queue.size() != 0)
            && core_cycle - last_progress > 8000) begin
            fail($sformatf("no transfer for 8000 cycles with %0d symbols to send and %0d codewords expected (in_valid %0d, in_ready %0d, out_valid %0d)",
                           drive_queue.size(), expect_queue.size(), in_valid, in_ready, out_valid));
            last_progress = core_cycle;
        end
        if (!core_rst_n || (drive_queue.size() == 0 && expect_queue.size() == 0)) begin
            last_progress = core_cycle;
        end

        drive_input(transfer_in);
        drive_ready();
    end

    // An optional codeword that the design dropped is passed over once a byte of another
    // channel begins the next codeword. The bench sends each optional one before a codeword
    // of another channel.
    function automatic void pass_over_codeword();
        codeword_t codeword;
        codeword = expect_queue.pop_front();
        for (int i = 0; i < int'(codeword.length); i++) begin
            void'(expect_bytes.pop_front());
        end
        if (codeword.race != NO_RECORD) begin
            race_taken[codeword.race] = codeword.setting ? TAKEN_OLD : TAKEN_NEW;
        end
    endfunction

    task automatic check_output();
        codeword_t  codeword;
        codeword_t  alternative;
        logic [7:0] expected;
        bit         first;
        bit         last;
        bit         matched;

        while (output_index == 0 && expect_queue.size() != 0 && expect_queue[0].optional
               && out_chan !== expect_queue[0].chan) begin
            pass_over_codeword();
        end
        if (expect_queue.size() == 0) begin
            fail($sformatf("output transfer (byte %02h, channel %0d) with no codeword expected", out_byte, out_chan));
            return;
        end
        codeword = expect_queue[0];
        expected = expect_bytes[0];
        first = (output_index == 0);
        last  = (output_index == int'(codeword.length) - 1);

        // a paired codeword matches the old setting's bytes or the new one's, never a mix
        if (first) begin
            primary_match     = 1'b1;
            alternative_match = codeword.paired;
        end
        if (codeword.paired) begin
            alternative = alternative_queue[0];
            alternative_match &= (out_byte === alternative_bytes[0] && out_fail === alternative.fail);
        end
        // transport error indicator of a failed codeword
        if (output_index == INDICATOR_INDEX && out_fail === 1'b1 && out_byte[7] !== 1'b1) begin
            fail($sformatf("codeword %0d (channel %0d, vector %0d) byte %0d: out_fail high without the transport error indicator, bit 7 of %02h low",
                           codeword.number, codeword.chan, codeword.record, output_index, out_byte));
        end
        primary_match &= (out_byte === expected && out_fail === codeword.fail);
        matched = primary_match || alternative_match;
        if (!matched || out_chan !== codeword.chan || out_start !== first || out_end !== last) begin
            fail($sformatf("codeword %0d (channel %0d, vector %0d, enable %0d) byte %0d: got %02h/%0d/%0d%0d/%0d, expected %02h/%0d/%0d%0d/%0d (byte/chan/start end/fail)%s",
                           codeword.number, codeword.chan, codeword.record, codeword.enable, output_index,
                           out_byte, out_chan, out_start, out_end, out_fail,
                           expected, codeword.chan, first, last, codeword.fail,
                           codeword.paired ? $sformatf(", or %02h/%0d with the new setting", alternative_bytes[0], alternative.fail) : ""));
            primary_match = 1'b1;
        end
        if (first) begin
            last_start_time = $realtime;
            last_start_codeword = codeword;
            output_starts_seen++;
            if (measuring) begin
                if (first_output_cycle < 0) begin
                    first_output_cycle = core_cycle;
                    latency_first = core_cycle - int'(codeword.start_cycle);
                    latency_min = latency_first;
                    latency_max = latency_first;
                end else if (latency_exact && core_cycle - last_output_cycle != int'(expect_queue[0].length)) begin
                    interval_misses++;
                    $display("stream: codeword %0d starts %0d cycles after the one before", codeword.number,
                             core_cycle - last_output_cycle);
                end
                if (core_cycle - int'(codeword.start_cycle) < latency_min) latency_min = core_cycle - int'(codeword.start_cycle);
                if (core_cycle - int'(codeword.start_cycle) > latency_max) latency_max = core_cycle - int'(codeword.start_cycle);
                if (latency_exact && core_cycle - int'(codeword.start_cycle) != LATENCY_CYCLES) begin
                    latency_misses++;
                end
                last_output_cycle = core_cycle;
                output_starts++;
            end
        end

        // No length below 17 is accepted, so no codeword on the output is shorter
        output_bytes = out_start ? 1 : output_bytes + 1;
        if (out_end && output_bytes < MIN_LENGTH) begin
            fail($sformatf("codeword of %0d bytes on the output, shorter than the shortest length %0d", output_bytes, MIN_LENGTH));
        end
        void'(expect_bytes.pop_front());
        if (codeword.paired) begin
            void'(alternative_bytes.pop_front());
        end
        output_index++;
        if (last) begin
            void'(expect_queue.pop_front());
            output_index = 0;
            output_codewords++;
            if (codeword.paired) begin
                void'(alternative_queue.pop_front());
                if (!primary_match) begin
                    codeword = alternative;
                end
            end
            if (codeword.race != NO_RECORD) begin
                race_taken[codeword.race] = (codeword.paired && primary_match && alternative_match) ? TAKEN_EITHER
                                          : codeword.setting ? TAKEN_NEW : TAKEN_OLD;
            end
            if (codeword.enable) begin
                counter_total[0][codeword.chan] += int'(codeword.corrected);
                counter_total[1][codeword.chan] += int'(codeword.fail);
            end
            count_marked(codeword);
        end
    endtask

    function automatic void count_marked(input codeword_t codeword);
        int          record;
        logic [31:0] word;
        record = int'(codeword.record);
        if (codeword.record == NO_RECORD || !records[record].fail) begin
            return;
        end
        if (codeword.enable) begin
            word = input_word(record, INDICATOR_INDEX);
            marked_codewords[word[13]]++;
            marked_lengths[int'(codeword.length)]++;
        end else begin
            unmarked_disabled++;
        end
    endfunction

    function automatic string marked_length_list();
        string text;
        text = "";
        foreach (marked_lengths[length]) begin
            text = {text, $sformatf(" %0d (%0d)", length, marked_lengths[length])};
        end
        return (text == "") ? " none" : text;
    endfunction

    task automatic drive_input(input bit transfer_in);
        symbol_t symbol;
        if (flush_request) begin
            drive_queue.delete();
            head_gap = -1;
            flush_request = 1'b0;
            present_idle();
            return;
        end
        if (in_valid && !transfer_in) begin
            return;
        end
        if (drive_queue.size() == 0) begin
            present_idle();
            return;
        end
        symbol = drive_queue[0];
        if (head_gap < 0) begin
            head_gap = int'(symbol.gap);
            if (gap_percent > 0 && random_below(100) < gap_percent) begin
                head_gap += 1 + random_below(gap_longest);
            end
        end
        if (head_gap > 0) begin
            head_gap--;
            present_idle();
            return;
        end
        if (symbol.start && config_busy[symbol.chan]) begin
            present_idle();
            return;
        end
        if (symbol.start && $realtime + core_period < start_not_before) begin
            present_idle();
            return;
        end
        in_valid  <= 1'b1;
        in_hard   <= symbol.hard;
        in_second <= symbol.second;
        in_rel    <= symbol.rel;
        in_chan   <= symbol.chan;
        in_start  <= symbol.start;
        in_end    <= symbol.stop;
    endtask

    // payload is random while in_valid is low
    task automatic present_idle();
        in_valid  <= 1'b0;
        in_hard   <= 8'($urandom);
        in_second <= 8'($urandom);
        in_rel    <= 6'($urandom);
        in_chan   <= 4'($urandom);
        in_start  <= 1'($urandom);
        in_end    <= 1'($urandom);
    endtask

    task automatic drive_ready();
        if (stall_cycles > 0) begin
            stall_cycles--;
            out_ready <= 1'b0;
        end else begin
            out_ready <= (random_below(100) < ready_percent);
        end
    endtask

    // =========================================================================
    // Ring clock domain: driver and monitor
    // =========================================================================

    typedef logic [7:0] frame_t[$];

    typedef struct packed {
        logic        answered;
        logic [7:0]  first;
        logic [7:0]  status;
        logic [7:0]  address;
        logic [15:0] data;
        logic [31:0] latency;
        logic [31:0] first_latency;
    } response_t;

    localparam int OUT_IDLE     = 0;
    localparam int OUT_FORWARD  = 1;
    localparam int OUT_RESPONSE = 2;

    logic [8:0]  ring_queue[$];
    int          ring_pushed        = 0;
    int          ring_sent          = 0;

    bit          ring_judging       = 1'b0;
    int          release_edges      = 0;
    bit          node_armed         = 1'b0;
    bit          previous_in_valid  = 1'b0;
    logic [7:0]  previous_in_data   = 8'h00;
    bit          previous_foreign   = 1'b0;
    bit          previous_out_valid = 1'b0;
    int          out_mode           = OUT_IDLE;
    logic [7:0]  response_bytes[$];
    response_t   response_queue[$];
    bit          response_expected  = 1'b0;
    bit          request_complete   = 1'b0;
    int          request_end_cycle  = 0;
    real         request_time       = 0.0;
    real         response_launch    = 0.0;
    real         response_first     = 0.0;
    int          timed_responses    = 0;
    int          worst_response     = 0;
    int          forwarded_frames   = 0;
    int          discarded_frames   = 0;
    int          responses_checked  = 0;

    always @(negedge ring_rst_n) begin
        if (!ring_judging) begin
            repeat (2) @(posedge ring_clk);
            ring_judging = 1'b1;
        end
    end

    always @(posedge ring_clk) begin
        bit         sampling;
        bit         start_now;
        logic [8:0] item;

        ring_cycle++;

        // reset and synchronizer tracking
        if (!ring_rst_n) begin
            release_edges = 0;
        end else if (release_edges < SYNC_STAGES + 1) begin
            release_edges++;
        end
        sampling = ring_rst_n && release_edges >= SYNC_STAGES + 1;

        if (ring_judging) begin
            if ($isunknown(ring_out_valid)) begin
                fail("ring_out_valid unknown after reset");
            end
            if (!sampling && $realtime > ring_reset_time && ring_out_valid) begin
                fail("ring_out_valid high while the ring node is in reset");
            end
        end

        if (!sampling || !ring_judging) begin
            node_armed         = 1'b0;
            previous_in_valid  = 1'b0;
            previous_foreign   = 1'b0;
            previous_out_valid = 1'b0;
            out_mode           = OUT_IDLE;
            response_bytes.delete();
        end else begin
            monitor_output();

            // node input framing; a frame that begins while a response byte is out is discarded
            start_now = ring_in_valid && node_armed;
            previous_foreign  = start_now && ring_in_data != NODE_ADDRESS;
            if (previous_foreign && ring_out_valid && out_mode == OUT_RESPONSE) begin
                previous_foreign = 1'b0;
                discarded_frames++;
            end
            previous_in_valid = ring_in_valid;
            previous_in_data  = ring_in_data;
            node_armed        = !ring_in_valid;
        end

        // driver
        if (ring_queue.size() != 0) begin
            item = ring_queue.pop_front();
            ring_sent++;
            ring_in_valid <= item[8];
            ring_in_data  <= item[8] ? item[7:0] : 8'($urandom);
        end else begin
            ring_in_valid <= 1'b0;
            ring_in_data  <= 8'($urandom);
        end
    end

    task automatic monitor_output();
        response_t response;
        if (ring_out_valid) begin
            if (!previous_out_valid) begin
                if (previous_foreign && ring_out_data == previous_in_data) begin
                    out_mode = OUT_FORWARD;
                end else begin
                    if (!response_expected) begin
                        fail($sformatf("ring_out frame starting with %02h is neither a forwarded frame nor an expected response",
                                       ring_out_data));
                    end else if (!request_complete) begin
                        fail("response started before its request frame ended");
                    end
                    if (previous_foreign) begin
                        discarded_frames++;
                    end
                    out_mode = OUT_RESPONSE;
                    response_launch = $realtime - ring_period;
                    response_first = $realtime;
                    response_bytes.delete();
                end
            end else if (out_mode == OUT_FORWARD) begin
                if (!previous_in_valid) begin
                    fail("forwarded frame longer than its input frame");
                end else if (ring_out_data != previous_in_data) begin
                    fail($sformatf("forwarded byte %02h differs from input byte %02h", ring_out_data, previous_in_data));
                end
            end else if (previous_foreign) begin
                discarded_frames++;
            end
            if (out_mode == OUT_RESPONSE) begin
                response_bytes.push_back(ring_out_data);
            end
        end else begin
            if (previous_out_valid && out_mode == OUT_FORWARD) begin
                if (previous_in_valid) begin
                    fail("forwarded frame cut short");
                end
                forwarded_frames++;
            end
            if (previous_out_valid && out_mode == OUT_RESPONSE) begin
                if (response_bytes.size() != 5) begin
                    fail($sformatf("response frame of %0d bytes; another frame may follow it without an idle cycle",
                                   response_bytes.size()));
                end else if (response_bytes[0] != CONTROLLER_ADDRESS) begin
                    fail($sformatf("response frame addressed to %02h", response_bytes[0]));
                end else begin
                    response.answered = 1'b1;
                    response.first    = response_bytes[0];
                    response.status   = response_bytes[1];
                    response.address  = response_bytes[2];
                    response.data     = {response_bytes[3], response_bytes[4]};
                    response.latency  = 32'(ring_cycle - request_end_cycle);
                    response.first_latency = 32'($rtoi((response_first - request_time) / ring_period + 0.5));
                    response_queue.push_back(response);
                end
            end
            if (previous_foreign) begin
                fail($sformatf("frame for node %02h not forwarded", previous_in_data));
            end
            out_mode = OUT_IDLE;
        end
        previous_out_valid = ring_out_valid;
    endtask

    // frame sent on consecutive cycles; returns at the edge that samples its last byte
    task automatic ring_send(input frame_t frame);
        int target;
        foreach (frame[i]) begin
            ring_queue.push_back({1'b1, frame[i]});
        end
        ring_pushed += frame.size();
        target = ring_pushed;
        ring_queue.push_back(9'h000);
        ring_pushed++;
        wait (ring_sent >= target);
        @(posedge ring_clk);
    endtask

    function automatic frame_t request_frame(input bit write, input logic [7:0] address, input logic [15:0] data);
        frame_t frame;
        frame.push_back(NODE_ADDRESS);
        frame.push_back(write ? COMMAND_WRITE : COMMAND_READ);
        frame.push_back(address);
        frame.push_back(data[15:8]);
        frame.push_back(data[7:0]);
        return frame;
    endfunction

    // Counted from the edge that samples the request's last byte to the edge that samples the
    // response's first byte, with no frame forwarded in between.
    function automatic void time_response(input int cycles);
        timed_responses++;
        if (cycles > worst_response) begin
            worst_response = cycles;
        end
        if (cycles > RESPONSE_LIMIT) begin
            fail($sformatf("response began %0d ring cycles after the request's last byte, bound %0d", cycles, RESPONSE_LIMIT));
        end
    endfunction

    // answer: 0 no response allowed, 1 response required, 2 either
    task automatic ring_request(input frame_t frame, input int answer, output response_t response);
        response = '0;
        response_queue.delete();
        response_expected = (answer != 0);
        request_complete = 1'b0;
        ring_send(frame);
        request_complete = 1'b1;
        request_end_cycle = ring_cycle;
        request_time = $realtime;

        // the first byte within the bound, then 5 bytes and the idle cycle that ends the frame
        for (int cycle = 0; cycle < RESPONSE_LIMIT + 6; cycle++) begin
            if (response_queue.size() != 0) begin
                break;
            end
            @(posedge ring_clk);
        end
        if (response_queue.size() != 0) begin
            response = response_queue.pop_front();
            responses_checked++;
            time_response(int'(response.first_latency));
        end else if (answer == 1) begin
            fail($sformatf("no response within %0d ring cycles to a frame for register %02h", RESPONSE_LIMIT,
                           frame.size() > 2 ? frame[2] : 8'h00));
        end
        response_expected = 1'b0;
    endtask

    // =========================================================================
    // Register accesses with model checks
    // =========================================================================

    function automatic int counter_kind(input logic [7:0] address);
        return (address >= 8'h20) ? 1 : 0;
    endfunction

    function automatic bit is_register(input logic [7:0] address);
        return address < 8'h30;
    endfunction

    // read, checked against the model; counters against bounds
    task automatic check_read(input logic [7:0] address);
        response_t   response;
        int          chan;
        int          kind;
        int          low;
        int          high;
        logic [15:0] expected;

        chan = int'(address[3:0]);
        kind = counter_kind(address);
        if (address >= 8'h10 && address < 8'h30) begin
            low = saturate(counter_total[kind][chan] - clear_end[kind][chan]);
        end
        ring_request(request_frame(1'b0, address, 16'h0000), 1, response);
        if (!response.answered) begin
            return;
        end
        if (!is_register(address)) begin
            if (response.status != 8'(STATUS_ADDRESS) || response.address != address) begin
                fail($sformatf("read of unknown address %02h: status %02h address %02h", address, response.status, response.address));
            end
            return;
        end
        if (response.status != 8'(STATUS_OK) || response.address != address) begin
            fail($sformatf("read of register %02h: status %02h address %02h", address, response.status, response.address));
            return;
        end
        if (address < 8'h10) begin
            expected = ctrl_value(chan);
            if (response.data != expected) begin
                fail($sformatf("CTRL[%0d] reads %04h, expected %04h", chan, response.data, expected));
            end
        end else begin
            high = saturate(counter_total[kind][chan] - clear_start[kind][chan]);
            if (int'(response.data) < low || int'(response.data) > high) begin
                fail($sformatf("counter at %02h reads %0d, expected %0d to %0d", address, response.data, low, high));
            end
        end
    endtask

    task automatic check_write(input logic [7:0] address, input logic [15:0] data);
        response_t response;
        int        chan;
        int        kind;
        int        expected;

        chan = int'(address[3:0]);
        kind = counter_kind(address);
        if (!is_register(address)) begin
            expected = STATUS_ADDRESS;
        end else if (address < 8'h10 && data[7:0] < 8'd17) begin
            expected = STATUS_RANGE;
        end else begin
            expected = STATUS_OK;
        end

        if (address < 8'h10) begin
            config_busy[chan] = 1'b1;
            wait (!(in_valid && in_start && in_chan == 4'(chan)));
        end else if (is_register(address)) begin
            clear_start[kind][chan] = counter_total[kind][chan];
        end

        ring_request(request_frame(1'b1, address, data), 1, response);

        if (response.answered) begin
            if (response.status != 8'(expected) || response.address != address) begin
                fail($sformatf("write %04h to %02h: status %02h address %02h, expected status %02h",
                               data, address, response.status, response.address, expected));
            end else if (expected == STATUS_OK && response.data != data
                         && !(address < 8'h10 && response.data == (data & 16'h80ff))) begin
                fail($sformatf("write %04h to %02h answered with data %04h", data, address, response.data));
            end
        end
        if (expected == STATUS_OK) begin
            if (address < 8'h10) begin
                config_length[chan] = data[7:0];
                config_enable[chan] = data[15];
            end else begin
                clear_end[kind][chan] = counter_total[kind][chan];
            end
        end
        if (address < 8'h10) begin
            config_busy[chan] = 1'b0;
        end
    endtask

    task automatic check_all_registers();
        for (int chan = 0; chan < CHANNELS; chan++) begin
            check_read(8'(chan));
            check_read(8'h10 + 8'(chan));
            check_read(8'h20 + 8'(chan));
        end
    endtask

    task automatic set_channel(input int chan, input bit enable, input int length);
        check_write(8'(chan), {enable, 7'h00, 8'(length)});
    endtask

    // =========================================================================
    // Resets
    // =========================================================================

    task automatic wait_core_cycles(input int count);
        repeat (count) @(posedge core_clk);
    endtask

    task automatic wait_ring_cycles(input int count);
        repeat (count) @(posedge ring_clk);
    endtask

    // middle of a core cycle, so that no reset edge meets a clock edge
    task automatic mid_core_cycle();
        @(posedge core_clk);
        #(core_period * 0.5);
    endtask

    // Under the trace clocks a reset edge waits for the next middle of a core cycle, where
    // core_clk falls, 1.825 ns from every rising edge of either clock. A reset edge near a
    // rising edge may act a cycle apart on two netlists.
    function automatic real trace_time(input real time_ns);
        if (!trace_clocks) begin
            return time_ns;
        end
        return $ceil(time_ns / core_period - 1.0e-6) * core_period;
    endfunction

    task automatic trace_align();
        if (trace_time($realtime) > $realtime) begin
            #(trace_time($realtime) - $realtime);
        end
    endtask

    // 3 ring cycles are 16.5 core cycles under the trace clocks, so the ring reset is held
    // for 17 to be released mid-cycle too.
    function automatic real ring_reset_length();
        if (!trace_clocks) begin
            return RING_RESET_CYCLES * ring_period;
        end
        return $ceil(RING_RESET_CYCLES * ring_period / core_period) * core_period;
    endfunction

    task automatic assert_core_reset();
        trace_align();
        core_reset_time = $realtime;
        core_rst_n = 1'b0;
    endtask

    task automatic release_core_reset();
        trace_align();
        core_rst_n = 1'b1;
    endtask

    task automatic pulse_core_reset();
        assert_core_reset();
        #(CORE_RESET_CYCLES * ring_period);
        release_core_reset();
    endtask

    task automatic pulse_ring_reset();
        trace_align();
        ring_reset_time = $realtime;
        ring_rst_n = 1'b0;
        #(ring_reset_length());
        ring_rst_n = 1'b1;
    endtask

    // Trace clock phases
    // Under the trace clocks a reset or test_mode edge must keep 1.8 ns from the rising edges
    // of both clocks, and a ring input change from those of core_clk.
    localparam real TRACE_MARGIN = 1.8;

    function automatic real edge_distance(input real time_ns, input real first_edge, input real period);
        real phase;
        phase = (time_ns - first_edge) / period;
        phase = phase - $floor(phase + 0.5);
        return ((phase < 0.0) ? -phase : phase) * period;
    endfunction

    always @(core_rst_n or ring_rst_n or test_mode) begin
        if (trace_clocks && settings_ready
            && (edge_distance($realtime, 0.5 * core_period, core_period) < TRACE_MARGIN
                || edge_distance($realtime, ring_offset, ring_period) < TRACE_MARGIN)) begin
            fail($sformatf("trace clocks: reset or test_mode edge %0.3f ns from a core edge and %0.3f ns from a ring edge",
                           edge_distance($realtime, 0.5 * core_period, core_period),
                           edge_distance($realtime, ring_offset, ring_period)));
        end
    end

    always @(ring_in_valid or ring_in_data) begin
        if (trace_clocks && settings_ready && edge_distance($realtime, 0.5 * core_period, core_period) < TRACE_MARGIN) begin
            fail($sformatf("trace clocks: ring input change %0.3f ns from a core edge",
                           edge_distance($realtime, 0.5 * core_period, core_period)));
        end
    end

    task automatic wait_idle();
        wait (drive_queue.size() == 0 && expect_queue.size() == 0);
        wait_core_cycles(8);
        wait (drive_queue.size() == 0 && expect_queue.size() == 0);
    endtask

    // =========================================================================
    // Test: workload
    // =========================================================================

    // Codewords sent back to back with out_ready high. The input figure counts from the first
    // accepted in_start to the last accepted in_end, and the output figure from the first
    // out_start transfer to the last, over the intervals between them. The bounds add up the
    // specification's max(n, 190) of each codeword, and of each pair for the output intervals.
    // The specification bounds the rate of a stream of one length only. In a stream of mixed
    // lengths a short codeword held at the output behind long ones keeps its symbol buffer
    // closed, which can hold up a later input, so its output sum is printed and not judged.
    bit output_bounded = 1'b1;

    task automatic measured_stream(input string name, input int stream_records[$], input int stream_chans[$],
                                   input bit exact_latency, output real figure);
        int  count;
        int  input_bound;
        int  output_bound;
        int  length;
        int  next_length;
        real input_rate;
        real output_rate;

        count = stream_records.size();
        input_bound = 0;
        output_bound = 0;
        foreach (stream_records[i]) begin
            length = int'(records[stream_records[i]].length);
            input_bound += (length > STAGE_TWO_CYCLES) ? length : STAGE_TWO_CYCLES;
            if (i + 1 < count) begin
                next_length = int'(records[stream_records[i + 1]].length);
                if (next_length > length) length = next_length;
                output_bound += (length > STAGE_TWO_CYCLES) ? length : STAGE_TWO_CYCLES;
            end
        end

        gap_percent        = 0;
        ready_percent      = 100;
        measured_codewords = 0;
        first_start_cycle  = -1;
        first_output_cycle = -1;
        output_starts      = 0;
        valid_gaps         = 0;
        latency_misses     = 0;
        interval_misses    = 0;
        latency_exact      = exact_latency;
        measure_target     = count;
        measuring          = 1'b1;
        foreach (stream_records[i]) begin
            send_record(stream_records[i], stream_chans[i]);
        end
        wait_idle();
        measuring = 1'b0;

        if (measured_codewords != count || output_starts != count) begin
            fail($sformatf("%s measured %0d codewords in and %0d out of %0d", name, measured_codewords, output_starts, count));
            figure = 0.0;
            return;
        end
        if (valid_gaps != 0) begin
            fail($sformatf("bench left in_valid low for %0d cycles during the %s stream", valid_gaps, name));
        end
        input_rate  = real'(last_end_cycle - first_start_cycle + 1) / real'(count);
        output_rate = (count > 1) ? real'(last_output_cycle - first_output_cycle) / real'(count - 1) : 0.0;
        figure = (input_rate > output_rate) ? input_rate : output_rate;
        $display("%s: %0d codewords, first in_start at cycle %0d, last in_end at cycle %0d, %0.3f cycles per codeword in (bound %0.3f)",
                 name, count, first_start_cycle, last_end_cycle, input_rate, real'(input_bound) / real'(count));
        $display("%s: first out_start at cycle %0d, last at cycle %0d, %0.3f cycles per codeword out (bound %0.3f), latency %0d to %0d cycles",
                 name, first_output_cycle, last_output_cycle, output_rate,
                 (count > 1) ? real'(output_bound) / real'(count - 1) : 0.0, latency_min, latency_max);
        if (last_end_cycle - first_start_cycle + 1 > input_bound) begin
            fail($sformatf("%s took %0d cycles at the input, bound %0d", name, last_end_cycle - first_start_cycle + 1, input_bound));
        end
        if (last_output_cycle - first_output_cycle > output_bound && output_bounded) begin
            fail($sformatf("%s took %0d cycles at the output, bound %0d", name, last_output_cycle - first_output_cycle, output_bound));
        end else if (last_output_cycle - first_output_cycle > output_bound) begin
            $display("%s: %0d cycles at the output, %0d over the sum of max(n, 190) of each pair, which bounds no stream of mixed lengths",
                     name, last_output_cycle - first_output_cycle, last_output_cycle - first_output_cycle - output_bound);
        end
        if (latency_misses != 0 || interval_misses != 0) begin
            fail($sformatf("%s: %0d of %0d codewords missed the latency of %0d cycles, %0d output intervals differ from the length",
                           name, latency_misses, count, LATENCY_CYCLES, interval_misses));
        end
        latency_exact = 1'b0;
    endtask

    // =========================================================================
    // Test: workload
    // =========================================================================

    bit stream_running = 1'b0;

    // register reads while the core decodes on all 16 channels
    task automatic reads_during_stream();
        int reads;
        reads = 0;
        while (stream_running) begin
            check_read(8'(random_below(48)));
            reads++;
            wait_ring_cycles(random_below(8));
        end
        $display("workload: %0d register reads during the stream, worst response %0d ring cycles after the request's last byte",
                 reads, worst_response);
    endtask

    task automatic test_workload();
        int  stream_records[$];
        int  stream_chans[$];
        real figure;

        if (set_records[SET_WORKLOAD].size() < WORKLOAD_MINIMUM) begin
            fail($sformatf("workload set holds %0d codewords, fewer than %0d", set_records[SET_WORKLOAD].size(), WORKLOAD_MINIMUM));
            return;
        end
        foreach (set_records[SET_WORKLOAD][i]) begin
            stream_records.push_back(set_records[SET_WORKLOAD][i]);
            stream_chans.push_back(i % CHANNELS);
        end

        // every codeword's latency is specified as 702 cycles, so the output never drifts
        stream_running = 1'b1;
        fork
            reads_during_stream();
            begin
                measured_stream("workload", stream_records, stream_chans, 1'b1, figure);
                stream_running = 1'b0;
            end
        join
        $display("FIGURE cycles_per_codeword %0.3f", figure);
        if (figure > real'(THROUGHPUT_LIMIT)) begin
            fail($sformatf("throughput %0.3f cycles per codeword exceeds the limit of %0d", figure, THROUGHPUT_LIMIT));
        end
        check_all_registers();
    endtask

    // =========================================================================
    // Test: late scan
    // =========================================================================

    // The workload stream with a codeword of the late set, for which root search reads 4
    // leaves, and later with codewords of the skewed set, for which it reads all 16.
    task automatic test_late_scan();
        int  stream_records[$];
        int  stream_chans[$];
        int  skewed[$];
        real figure;

        foreach (set_records[SET_SKEWED][i]) begin
            if (int'(records[set_records[SET_SKEWED][i]].length) == 204) skewed.push_back(set_records[SET_SKEWED][i]);
        end
        foreach (set_records[SET_WORKLOAD][i]) begin
            if (i == 10) begin
                stream_records.push_back(set_records[SET_LATE][0]);
                stream_chans.push_back((i + 7) % CHANNELS);
            end
            if (i % 20 == 0 && i >= 40 && skewed.size() != 0) begin
                stream_records.push_back(skewed.pop_front());
                stream_chans.push_back((i + 7) % CHANNELS);
            end
            stream_records.push_back(set_records[SET_WORKLOAD][i]);
            stream_chans.push_back(i % CHANNELS);
        end
        measured_stream("late scan", stream_records, stream_chans, 1'b1, figure);
        $display("late scan: %0.3f cycles per codeword", figure);
        if (figure > real'(THROUGHPUT_LIMIT)) begin
            fail($sformatf("late scan: %0.3f cycles per codeword exceeds the limit of %0d", figure, THROUGHPUT_LIMIT));
        end
        check_all_registers();
    endtask

    // =========================================================================
    // Test: lengths
    // =========================================================================

    // Stages 1 and 3 take n cycles each and the rest of the path a fixed time, which the
    // specified latency at n = 204 gives: 702 - 2 * 204 = 294.
    function automatic void check_idle_latency(input int length);
        if (latency_first != 2 * length + LATENCY_CYCLES - 2 * 204) begin
            fail($sformatf("latency %0d cycles for a codeword of n = %0d that met an idle decoder, expected %0d",
                           latency_first, length, 2 * length + LATENCY_CYCLES - 2 * 204));
        end
    endfunction

    // Streams of one length at 17 and 255, lone codewords of 100 and 204, then the lengths
    // mixed over the channels
    task automatic test_lengths();
        int  lengths[4];
        int  by_length[int][$];
        int  stream_records[$];
        int  stream_chans[$];
        int  pick[int];
        real figure;
        int  length;
        int  failing[$];
        int  spare;
        int  chan;

        lengths = '{17, 255, 100, 204};
        foreach (lengths[k]) begin
            for (int chan = 4 * k; chan < 4 * k + 4; chan++) begin
                set_channel(chan, 1'b1, lengths[k]);
            end
            pick[lengths[k]] = 0;
        end
        foreach (set_records[SET_LENGTHS][i]) begin
            by_length[int'(records[set_records[SET_LENGTHS][i]].length)].push_back(set_records[SET_LENGTHS][i]);
        end

        for (int k = 0; k < 2; k++) begin
            stream_records.delete();
            stream_chans.delete();
            for (int i = 0; i < (k == 0 ? 12 : 8); i++) begin
                stream_records.push_back(by_length[lengths[k]][i % by_length[lengths[k]].size()]);
                stream_chans.push_back(4 * k + i % 4);
            end
            measured_stream($sformatf("lengths, n = %0d", lengths[k]), stream_records, stream_chans, 1'b0, figure);
            $display("lengths: n = %0d, %0.3f cycles per codeword, latency of the first codeword %0d cycles",
                     lengths[k], figure, latency_first);
            check_idle_latency(lengths[k]);
        end

        // lone codewords, the default length last
        for (int k = 2; k < 4; k++) begin
            stream_records.delete();
            stream_chans.delete();
            stream_records.push_back(by_length[lengths[k]][0]);
            stream_chans.push_back(4 * k);
            measured_stream($sformatf("lengths, n = %0d", lengths[k]), stream_records, stream_chans, lengths[k] == 204, figure);
            $display("lengths: n = %0d, latency of a lone codeword %0d cycles", lengths[k], latency_first);
            check_idle_latency(lengths[k]);
        end

        stream_records.delete();
        stream_chans.delete();
        for (int i = 0; i < 16; i++) begin
            length = lengths[(i * 3 + i / 4) % 4];
            stream_records.push_back(by_length[length][pick[length] % by_length[length].size()]);
            stream_chans.push_back(4 * ((i * 3 + i / 4) % 4) + pick[length] % 4);
            pick[length]++;
        end
        output_bounded = 1'b0;
        measured_stream("lengths, mixed", stream_records, stream_chans, 1'b0, figure);
        output_bounded = 1'b1;

        // every failing codeword of the length and skewed sets, on a channel of its length
        spare = CHANNELS - 1;
        failing = {set_records[SET_LENGTHS], set_records[SET_SKEWED]};
        foreach (failing[i]) begin
            if (!records[failing[i]].fail) continue;
            length = int'(records[failing[i]].length);
            chan = -1;
            for (int c = 0; c < CHANNELS; c++) begin
                if (int'(config_length[c]) == length) chan = c;
            end
            if (chan < 0) begin
                wait_idle();
                chan = spare--;
                set_channel(chan, 1'b1, length);
            end
            send_record(failing[i], chan);
        end
        wait_idle();
        if (marked_codewords[0] == 0 || marked_codewords[1] == 0) begin
            fail($sformatf("bench: %0d failed codewords with hard bit 7 low and %0d with it high, which cannot tell OR from XOR",
                           marked_codewords[0], marked_codewords[1]));
        end
        check_all_registers();
    endtask

    // =========================================================================
    // Test: counter saturation
    // =========================================================================

    // Both counters of one channel are driven to 65,535 through the ports, held there, then
    // cleared by a write each and counted again from 0.
    task automatic test_saturation();
        int chan;
        int failing;
        int correcting;
        int sent_failed;
        int sent_corrected;
        int corrections;

        chan = 5;
        set_channel(chan, 1'b1, 17);
        failing = -1;
        correcting = -1;
        foreach (set_records[SET_LENGTHS][i]) begin
            if (int'(records[set_records[SET_LENGTHS][i]].length) == 17) begin
                if (records[set_records[SET_LENGTHS][i]].fail) begin
                    failing = set_records[SET_LENGTHS][i];
                end else if (correcting < 0 || records[set_records[SET_LENGTHS][i]].corrected > records[correcting].corrected) begin
                    correcting = set_records[SET_LENGTHS][i];
                end
            end
        end
        if (failing < 0 || correcting < 0 || records[correcting].corrected == 0) begin
            fail("bench: no failing or correcting codeword of n = 17");
            return;
        end
        corrections = int'(records[correcting].corrected);

        // CORRECTED just below its limit, FAILED just below, both across, and on
        sent_failed = 0;
        sent_corrected = 0;
        for (int phase = 0; phase < 4; phase++) begin
            while ((phase == 0) ? (sent_corrected + 1) * corrections < COUNTER_MAX
                   : sent_failed < ((phase == 1) ? COUNTER_MAX - 5 : (phase == 2) ? COUNTER_MAX + 3 : COUNTER_MAX + 40)) begin
                wait (drive_queue.size() < 200);
                send_record(failing, chan);
                sent_failed++;
                if (sent_failed % 8 == 0) begin
                    send_record(correcting, chan);
                    sent_corrected++;
                end
            end
            wait_idle();
            check_read(8'h10 + 8'(chan));
            check_read(8'h20 + 8'(chan));
            $display("saturation: %0d failed and %0d corrected codewords (%0d corrections) sent to channel %0d, counts read %0d and %0d",
                     sent_failed, sent_corrected, sent_corrected * corrections, chan,
                     saturate(counter_total[1][chan] - clear_end[1][chan]), saturate(counter_total[0][chan] - clear_end[0][chan]));
        end

        // a write clears each count, which then counts from 0
        check_write(8'h10 + 8'(chan), 16'h5a5a);
        check_write(8'h20 + 8'(chan), 16'h0000);
        check_read(8'h10 + 8'(chan));
        check_read(8'h20 + 8'(chan));
        send_record(correcting, chan);
        send_record(failing, chan);
        wait_idle();
        check_read(8'h10 + 8'(chan));
        check_read(8'h20 + 8'(chan));
        $display("saturation: cleared by a write each, then counts read %0d and %0d after one more codeword of each kind",
                 saturate(counter_total[1][chan] - clear_end[1][chan]), saturate(counter_total[0][chan] - clear_end[0][chan]));
        check_all_registers();
    endtask

    // =========================================================================
    // Test: errors
    // =========================================================================

    task automatic test_errors();
        int count;
        int bases[$];
        count = set_records[SET_ERRORS].size();
        for (int i = 0; i < count; i++) begin
            send_record(set_records[SET_ERRORS][i], (3 + 5 * i) % CHANNELS);
        end
        wait_idle();
        check_all_registers();

        // words built from the codewords of the sets, 8 errors and 9 with a right second choice
        foreach (set_records[SET_WORKLOAD][i]) begin
            if (!records[set_records[SET_WORKLOAD][i]].fail) bases.push_back(set_records[SET_WORKLOAD][i]);
        end
        foreach (set_records[SET_ERRORS][i]) begin
            if (!records[set_records[SET_ERRORS][i]].fail) bases.push_back(set_records[SET_ERRORS][i]);
        end
        for (int i = 0; i < 72; i++) begin
            send_record(build_record(bases[random_below(bases.size())], (i % 3 == 2) ? (i / 3) % 4 : -1, 8),
                        (7 * i) % CHANNELS);
        end
        wait_idle();
        $display("errors: %0d words built with 8 errors and with 9 and a right second choice at each tree entry",
                 set_records[SET_BUILT].size());
        check_all_registers();
    endtask

    // =========================================================================
    // Test: flow
    // =========================================================================

    bit traffic_done = 1'b0;

    task automatic shake_flow();
        while (!traffic_done) begin
            gap_percent   = random_below(4) == 0 ? 0 : random_below(80);
            gap_longest   = 1 + random_below(12);
            ready_percent = random_below(5) == 0 ? 100 : 10 + random_below(90);
            if (random_below(6) == 0) begin
                stall_cycles = 200 + random_below(1500);
            end
            wait_core_cycles(300 + random_below(1500));
        end
        gap_percent = 0;
        ready_percent = 100;
    endtask

    task automatic test_flow();
        int pool[$];
        int count;
        foreach (set_records[SET_WORKLOAD][i]) pool.push_back(set_records[SET_WORKLOAD][i]);
        foreach (set_records[SET_ERRORS][i]) pool.push_back(set_records[SET_ERRORS][i]);
        count = 48;
        traffic_done = 1'b0;
        fork
            shake_flow();
        join_none
        for (int i = 0; i < count; i++) begin
            send_record(pool[random_below(pool.size())], random_below(CHANNELS));
        end
        wait_idle();
        traffic_done = 1'b1;
        wait_core_cycles(2000);
        check_all_registers();
    endtask

    // =========================================================================
    // Test: framing
    // =========================================================================

    // Core reset once the symbol with the given running number has been accepted. The source
    // goes on presenting the rest of its codeword, as a deinterleaver that sees no reset would.
    task automatic core_reset_at_symbol(input int number);
        wait (accepted_symbols >= number);
        #(core_period * 0.5);
        pulse_core_reset();
    endtask

    // the tail of a codeword cut by a core reset, in several shapes
    task automatic framing_after_core_reset(ref int errors[$], ref int next);
        int mark;
        int record;
        int long_record;
        int discarded;
        int decoded;

        discarded = discarded_symbols;
        decoded = completed_codewords;

        // reset after 100 of 204 symbols, with two codewords still in the decoder
        send_record(errors[next++ % errors.size()], 2);
        send_record(errors[next++ % errors.size()], 4);
        mark = accepted_symbols + drive_queue.size();
        record = errors[next++ % errors.size()];
        send_record(record, 5);
        send_record(errors[next++ % errors.size()], 5);
        core_reset_at_symbol(mark + 100);
        wait_idle();

        // A codeword of 255 cut after 51 symbols leaves a tail of 204 with in_end on its last
        // symbol, a whole default-length codeword to an input stage that counts from the reset.
        set_channel(6, 1'b1, 255);
        long_record = record_of_length(SET_LENGTHS, 255, 1);
        mark = accepted_symbols + drive_queue.size();
        send_record(long_record, 6);
        send_record(errors[next++ % errors.size()], 6);
        core_reset_at_symbol(mark + 51);
        wait_idle();

        // tail cut by in_start in mid-codeword
        mark = accepted_symbols + drive_queue.size();
        record = errors[next++ % errors.size()];
        send_symbols(record, 0, 139, 7, 0, -1);
        send_record(errors[next++ % errors.size()], 7);
        core_reset_at_symbol(mark + 100);
        wait_idle();

        // in_end at an unexpected count in the tail, then more symbols of no codeword
        mark = accepted_symbols + drive_queue.size();
        record = errors[next++ % errors.size()];
        send_symbols(record, 0, 203, 8, 0, 150);
        send_junk(6, 8, 2);
        send_record(errors[next++ % errors.size()], 8);
        core_reset_at_symbol(mark + 100);
        wait_idle();

        // reset after the first symbol and before the last, with gaps and backpressure
        gap_percent = 20;
        ready_percent = 60;
        for (int cut = 0; cut < 2; cut++) begin
            mark = accepted_symbols + drive_queue.size();
            send_record(errors[next++ % errors.size()], 9);
            send_record(errors[next++ % errors.size()], 9);
            core_reset_at_symbol(mark + (cut == 0 ? 1 : 203));
            wait_idle();
        end
        gap_percent = 0;
        ready_percent = 100;

        $display("framing: %0d symbols discarded after core resets, %0d codewords completed at the input around them",
                 discarded_symbols - discarded, completed_codewords - decoded);
    endtask

    task automatic test_framing();
        int errors[$];
        int next;
        int record;
        foreach (set_records[SET_ERRORS][i]) errors.push_back(set_records[SET_ERRORS][i]);
        next = 0;

        // symbols outside any codeword
        send_junk(30, 1, 17);
        send_record(errors[next++ % errors.size()], 1);

        // missing in_start: the whole codeword is discarded
        send_symbols(errors[next++ % errors.size()], 0, 203, 2, -1, 203);
        send_record(errors[next++ % errors.size()], 2);

        // in_end early, then the rest of the codeword is discarded
        send_symbols(errors[next % errors.size()], 0, 99, 3, 0, 99);
        send_symbols(errors[next++ % errors.size()], 100, 203, 3, -1, 203);
        send_record(errors[next++ % errors.size()], 3);

        // in_end missing at symbol n, trailing symbols discarded
        send_symbols(errors[next++ % errors.size()], 0, 203, 4, 0, -1);
        send_junk(10, 4, 9);
        send_record(errors[next++ % errors.size()], 4);

        // in_start in mid-codeword restarts
        send_symbols(errors[next++ % errors.size()], 0, 119, 5, 0, -1);
        send_record(errors[next++ % errors.size()], 6);

        // in_start on symbol n, which lacks in_end
        send_symbols(errors[next++ % errors.size()], 0, 202, 7, 0, -1);
        send_record(errors[next++ % errors.size()], 8);

        // in_start and in_end on one symbol
        send_symbols(errors[next++ % errors.size()], 0, 49, 9, 0, -1);
        drive_queue.push_back(junk_symbol(9, 1'b1, 1'b1));
        send_junk(5, 9, -1);
        send_record(errors[next++ % errors.size()], 9);

        // in_chan is read only at in_start
        record = errors[next++ % errors.size()];
        for (int i = 0; i < 204; i++) begin
            symbol_t symbol;
            symbol = record_symbol(record, i, i == 0 ? 10 : random_below(CHANNELS), i == 0, i == 203);
            drive_queue.push_back(symbol);
        end

        // dropped codewords between whole ones reuse their buffers
        for (int k = 0; k < 6; k++) begin
            send_symbols(errors[next % errors.size()], 0, 60 + 20 * k, 11, 0, (k % 2 == 0) ? 60 + 20 * k : -1);
            send_record(errors[(next + 1) % errors.size()], 12 + k % 4);
            next += 2;
        end
        for (int k = 0; k < 6; k++) begin
            send_symbols(errors[next++ % errors.size()], 0, 150, 11, 0, -1);
        end
        for (int k = 0; k < 6; k++) begin
            send_record(errors[next++ % errors.size()], k);
        end
        send_junk(12, 0, 3);

        // same patterns with gaps and backpressure
        wait_idle();
        gap_percent = 20;
        ready_percent = 60;
        send_symbols(errors[next % errors.size()], 0, 99, 3, 0, 99);
        send_symbols(errors[next++ % errors.size()], 100, 203, 3, -1, 203);
        send_symbols(errors[next++ % errors.size()], 0, 202, 7, 0, -1);
        send_record(errors[next++ % errors.size()], 8);
        send_junk(7, 2, 6);
        send_record(errors[next++ % errors.size()], 2);
        wait_idle();
        gap_percent = 0;
        ready_percent = 100;

        // the rest of a codeword after the core reset that cut it
        framing_after_core_reset(errors, next);

        $display("framing: %0d symbols accepted, %0d discarded, %0d codewords dropped, %0d decoded",
                 accepted_symbols, discarded_symbols, dropped_codewords, completed_codewords);
        check_all_registers();
    endtask

    // =========================================================================
    // Test: channels
    // =========================================================================

    localparam int RACE_LEAD = 2;

    // One CTRL write to chan, and one codeword of chan whose in_start is held until offset core
    // cycles after the edge that samples the write's last byte. A short codeword of another
    // channel follows, so that a dropped optional codeword is seen as such.
    task automatic ctrl_write_race(input int chan, input logic [15:0] value, input int record,
                                   input int stream_length, input int offset, input int separator,
                                   input int separator_chan);
        response_t response;
        real       frame_end;
        int        id;

        wait (drive_queue.size() == 0);
        @(posedge ring_clk);
        frame_end = $realtime + (RACE_LEAD + 6) * ring_period;
        #(0.1);
        id = race_taken.size();
        race_start_time.push_back(-1.0);
        race_request_end.push_back(frame_end);
        race_response_time.push_back(0.0);
        race_taken.push_back(TAKEN_OPEN);
        race_id          = id;
        race_length      = value[7:0];
        race_enable      = value[15];
        race_chan        = chan;
        start_not_before = frame_end + real'(offset) * core_period;
        send_symbols(record, 0, stream_length - 1, chan, 0, stream_length - 1);
        send_record(separator, separator_chan);

        wait_ring_cycles(RACE_LEAD);
        #(0.1);
        ring_request(request_frame(1'b1, 8'(chan), value), 1, response);
        if (request_time - frame_end > 0.01 || frame_end - request_time > 0.01) begin
            fail($sformatf("bench: request ended at %0.3f ns, planned %0.3f ns", request_time, frame_end));
        end
        if (response.answered && (response.status != 8'(STATUS_OK) || response.address != 8'(chan))) begin
            fail($sformatf("write %04h to CTRL[%0d] with an in_start near it: status %02h address %02h",
                           value, chan, response.status, response.address));
        end
        race_response_time[id] = response_launch;
        config_length[chan] = value[7:0];
        config_enable[chan] = value[15];
        race_chan = -1;
        start_not_before = 0.0;
    endtask

    // Each codeword must take one setting whole. Before the request's last byte only the old one
    // is allowed, and after the response's first byte only the new one.
    task automatic judge_ctrl_races();
        int  old_count;
        int  new_count;
        int  either_count;
        int  late_count;
        int  last_old;
        int  first_new;
        real offset;
        old_count = 0;
        new_count = 0;
        either_count = 0;
        late_count = 0;
        last_old = -1000;
        first_new = 1000;
        foreach (race_taken[i]) begin
            offset = (race_start_time[i] - race_request_end[i]) / core_period;
            if (race_start_time[i] < 0.0) begin
                late_count++;
                if (race_taken[i] != TAKEN_OPEN) begin
                    fail($sformatf("bench: CTRL race %0d resolved without an in_start in its window", i));
                end
                continue;
            end
            case (race_taken[i])
                TAKEN_OPEN: begin
                    fail($sformatf("CTRL race %0d: no outcome seen for the codeword %0.1f core cycles from the request's end", i, offset));
                end
                TAKEN_NEITHER: begin
                    fail($sformatf("bench: CTRL race %0d sent a codeword that no setting completes", i));
                end
                TAKEN_OLD: begin
                    old_count++;
                    if (race_start_time[i] > race_response_time[i]) begin
                        fail($sformatf("CTRL race %0d: in_start %0.1f core cycles after the request's end and %0.1f after the response began took the old setting",
                                       i, offset, (race_start_time[i] - race_response_time[i]) / core_period));
                    end
                    if (int'(offset) > last_old) last_old = int'(offset);
                end
                TAKEN_NEW: begin
                    new_count++;
                    if (race_start_time[i] < race_request_end[i]) begin
                        fail($sformatf("CTRL race %0d: in_start %0.1f core cycles before the request's end took the new setting",
                                       i, -offset));
                    end
                    if (int'(offset) < first_new) first_new = int'(offset);
                end
                default: begin
                    either_count++;
                end
            endcase
        end
        $display("channels: %0d CTRL writes met an in_start of their channel: %0d took the old setting, %0d the new, %0d either (same bytes), %0d began after the response",
                 race_taken.size(), old_count, new_count, either_count, late_count);
        $display("channels: the latest in_start with the old setting was %0d core cycles after the request's end, the earliest with the new one %0d",
                 last_old, first_new);
    endtask

    // The channel's setting goes round a cycle of length and enable changes, each met by a
    // stream of 204 or 188 symbols, and the in_start is swept in core cycles across the write.
    task automatic ctrl_race_sweep(input int chan, input int separator_chan);
        int          corrected_records[$];
        int          short_records[$];
        int          separators[$];
        logic [15:0] values[6];
        int          streams[6];
        int          response_cycles;
        int          trial;
        int          record;
        response_t   response;

        foreach (set_records[SET_ERRORS][i]) begin
            if (records[set_records[SET_ERRORS][i]].corrected != 0 && !records[set_records[SET_ERRORS][i]].fail) begin
                corrected_records.push_back(set_records[SET_ERRORS][i]);
            end
        end
        foreach (set_records[SET_LENGTHS][i]) begin
            if (int'(records[set_records[SET_LENGTHS][i]].length) == 188) short_records.push_back(set_records[SET_LENGTHS][i]);
            if (int'(records[set_records[SET_LENGTHS][i]].length) == int'(config_length[separator_chan])) begin
                separators.push_back(set_records[SET_LENGTHS][i]);
            end
        end
        if (corrected_records.size() == 0 || short_records.size() == 0 || separators.size() == 0) begin
            fail("bench: no records for the CTRL races");
            return;
        end

        // from (1, 204), each value's old setting is the one before it
        values  = '{16'h80bc, 16'h80cc, 16'h00cc, 16'h80bc, 16'h00cc, 16'h80cc};
        streams = '{204, 204, 204, 188, 188, 204};
        set_channel(chan, 1'b1, 204);
        ring_request(request_frame(1'b0, 8'(chan), 16'h0000), 1, response);
        response_cycles = int'(real'(response.latency) * ring_period / core_period);

        // Single core-cycle steps cover the first 30 cycles after the request's end, where the
        // outcomes turn from the old setting to the new. Coarse steps reach past the response.
        trial = 0;
        for (int offset = -12; offset <= response_cycles + 12; offset += (offset >= -4 && offset < 30) ? 1 : 8) begin
            for (int step = 0; step < 6; step++) begin
                record = (streams[step] == 188) ? short_records[trial % short_records.size()]
                                                : corrected_records[trial % corrected_records.size()];
                ctrl_write_race(chan, values[step], record, streams[step], offset,
                                separators[trial % separators.size()], separator_chan);
                trial++;
            end
        end
        wait_idle();
        judge_ctrl_races();
    endtask

    task automatic test_channels();
        int errors[$];
        int lengths[$];
        int lengths_channel[int];
        int chan;
        int started;
        int order[$];
        foreach (set_records[SET_ERRORS][i]) errors.push_back(set_records[SET_ERRORS][i]);

        // disabled channels pass hard symbols through
        set_channel(3, 1'b0, 204);
        set_channel(9, 1'b0, 204);
        for (int i = 0; i < 12; i++) begin
            send_record(errors[(7 * i + 20) % errors.size()], (i % 3 == 0) ? 3 : (i % 3 == 1) ? 9 : 4);
        end
        wait_idle();

        // every length of the lengths set, mixed back to back
        lengths = '{17, 18, 100, 188, 204, 254, 255};
        foreach (lengths[i]) begin
            lengths_channel[lengths[i]] = 10 + i - (i >= 6 ? 16 : 0);
            set_channel(lengths_channel[lengths[i]], 1'b1, lengths[i]);
        end
        foreach (set_records[SET_LENGTHS][i]) begin
            order.push_back(set_records[SET_LENGTHS][i]);
        end
        order.shuffle();
        foreach (order[i]) begin
            send_record(order[i], lengths_channel[int'(records[order[i]].length)]);
        end
        wait_idle();

        // disabled channel at length 255 and at 17
        set_channel(9, 1'b0, 255);
        set_channel(3, 1'b0, 17);
        send_record(record_of_length(SET_LENGTHS, 255, 5), 9);
        send_record(record_of_length(SET_LENGTHS, 17, 5), 3);
        send_record(record_of_length(SET_LENGTHS, 255, 2), lengths_channel[255]);
        wait_idle();

        // a codeword longer than its channel's length is dropped at symbol n
        send_record(errors[1], lengths_channel[188]);
        send_record(record_of_length(SET_LENGTHS, 188, 1), lengths_channel[188]);
        wait_idle();

        // length write while a codeword of that channel streams
        chan = 6;
        for (int step = 0; step < 2; step++) begin
            started = accepted_starts;
            send_record(errors[3 + step], chan);
            send_record(errors[5 + step], 1);
            wait (accepted_starts > started);
            set_channel(chan, 1'b1, 188);
            send_record(record_of_length(SET_LENGTHS, 188, 3 + step), chan);
            send_record(errors[8], 2);

            started = accepted_starts;
            wait (accepted_starts > started + 1);
            set_channel(chan, 1'b1, 204);
            send_record(errors[9 + step], chan);
        end

        // enable write while a codeword of that channel streams
        started = accepted_starts;
        send_record(errors[28], chan);
        wait (accepted_starts > started);
        set_channel(chan, 1'b0, 204);
        send_record(errors[29], chan);
        send_record(errors[30], chan);
        started = accepted_starts;
        wait (accepted_starts > started);
        set_channel(chan, 1'b1, 204);
        send_record(errors[31], chan);
        wait_idle();

        // CTRL writes met by an in_start of their channel
        ctrl_race_sweep(chan, lengths_channel[17]);
        wait_idle();

        check_all_registers();
    endtask

    // =========================================================================
    // Test: registers
    // =========================================================================

    task automatic check_foreign(input frame_t frame);
        int forwarded;
        forwarded = forwarded_frames;
        ring_send(frame);
        wait_ring_cycles(3);
        if (forwarded_frames != forwarded + 1) begin
            fail($sformatf("frame for node %02h of %0d bytes was not forwarded whole", frame[0], frame.size()));
        end
    endtask

    task automatic check_malformed(input frame_t frame);
        response_t   response;
        logic [7:0]  address;
        address = frame.size() > 2 ? frame[2] : 8'h00;
        ring_request(frame, 1, response);
        if (response.answered && (response.status != 8'(STATUS_MALFORMED) || response.address != address)) begin
            fail($sformatf("malformed frame of %0d bytes: status %02h address %02h, expected %02h %02h",
                           frame.size(), response.status, response.address, STATUS_MALFORMED, address));
        end
    endtask

    // Each clear is timed so that its frame ends at a swept offset from the count update at the
    // end of a codeword, so that some clears reach the core in the same cycle as an increment.
    task automatic clear_race_sweep(input int trials);
        int        corrected_records[$];
        int        failing_records[$];
        int        kind;
        int        seen;
        int        index;
        int        length;
        real       update_time;
        real       target;
        bit        wanted;

        foreach (set_records[SET_ERRORS][i]) begin
            if (records[set_records[SET_ERRORS][i]].fail) begin
                failing_records.push_back(set_records[SET_ERRORS][i]);
            end else if (records[set_records[SET_ERRORS][i]].corrected != 0) begin
                corrected_records.push_back(set_records[SET_ERRORS][i]);
            end
        end
        if (failing_records.size() == 0 || corrected_records.size() == 0) begin
            fail("errors set lacks failing or corrected codewords");
            return;
        end

        set_channel(0, 1'b1, 204);
        index = 0;
        for (int trial = 0; trial < trials; trial++) begin
            kind = trial % 2;
            while (drive_queue.size() < 1200) begin
                send_record(corrected_records[index % corrected_records.size()], 0);
                send_record(failing_records[index % failing_records.size()], 0);
                index++;
            end

            // next codeword that updates this counter
            wanted = 1'b0;
            while (!wanted) begin
                seen = output_starts_seen;
                wait (output_starts_seen > seen);
                wanted = (kind == 0) ? (last_start_codeword.corrected != 0) : last_start_codeword.fail;
            end
            length = int'(last_start_codeword.length);
            update_time = last_start_time + real'(length - 1) * core_period;
            target = update_time + (real'((trial / 2) % 48) - 40.0) * core_period;
            #(target - 6.0 * ring_period - $realtime);
            @(posedge ring_clk);
            #(0.1);
            check_write(8'h10 + 8'(16 * kind), 16'hffff);
            check_read(8'h10 + 8'(16 * kind));
        end
        wait_idle();
        check_read(8'h10);
        check_read(8'h20);
    endtask

    task automatic test_registers();
        int          errors[$];
        frame_t      frame;
        logic [7:0]  unknown[$];
        logic [7:0]  addresses[$];
        response_t   response;
        foreach (set_records[SET_ERRORS][i]) errors.push_back(set_records[SET_ERRORS][i]);

        // defaults
        check_all_registers();

        // counters after traffic
        for (int i = 0; i < 24; i++) begin
            send_record(errors[i % errors.size()], (5 * i) % CHANNELS);
        end
        wait_idle();
        check_all_registers();

        // CTRL writes and read back
        for (int chan = 0; chan < CHANNELS; chan++) begin
            check_write(8'(chan), {1'($urandom), 7'($urandom), 8'(17 + random_below(239))});
            check_read(8'(chan));
        end
        for (int chan = 0; chan < CHANNELS; chan++) begin
            check_write(8'(chan), (chan % 2) ? 16'h7f11 : 16'hffff);
            check_read(8'(chan));
        end

        // length range
        for (int chan = 0; chan < CHANNELS; chan += 3) begin
            check_write(8'(chan), 16'h8000);
            check_write(8'(chan), 16'h0010);
            check_write(8'(chan), 16'hff01);
            check_read(8'(chan));
            check_write(8'(chan), 16'h8011);
            check_read(8'(chan));
            check_write(8'(chan), 16'h00ff);
            check_read(8'(chan));
        end

        // counters cleared by any write
        for (int chan = 0; chan < CHANNELS; chan++) begin
            check_write(8'h10 + 8'(chan), 16'($urandom));
            check_write(8'h20 + 8'(chan), 16'($urandom));
        end
        check_all_registers();

        // unknown register addresses
        unknown = '{8'h30, 8'h3f, 8'h40, 8'h55, 8'h7f, 8'h80, 8'hc3, 8'hfe, 8'hff};
        foreach (unknown[i]) begin
            check_read(unknown[i]);
            check_write(unknown[i], 16'h8011);
        end

        // malformed frames addressed to the node
        for (int length = 1; length <= 8; length++) begin
            if (length == 5) begin
                continue;
            end
            frame = request_frame(1'b1, 8'h05, 16'h8011);
            while (frame.size() > length) void'(frame.pop_back());
            while (frame.size() < length) frame.push_back(8'($urandom));
            check_malformed(frame);
        end
        addresses = '{8'h02, 8'h03, 8'h10, 8'h80, 8'hff};
        foreach (addresses[i]) begin
            frame = request_frame(1'b1, 8'h06, 16'h8011);
            frame[1] = addresses[i];
            check_malformed(frame);
        end
        frame = request_frame(1'b1, 8'h07, 16'h8011);
        frame.push_back(8'h00);
        frame.push_back(8'h00);
        frame.push_back(8'h00);
        frame.push_back(8'h00);
        frame.push_back(8'h00);
        frame.push_back(8'h00);
        frame.push_back(8'h00);
        check_malformed(frame);
        check_all_registers();

        // frames for other nodes pass through
        addresses = '{8'h00, 8'h01, 8'h59, 8'h5b, 8'ha5, 8'hda, 8'hff};
        foreach (addresses[i]) begin
            for (int length = 1; length <= 41; length += 4 + 6 * i) begin
                frame.delete();
                frame.push_back(addresses[i]);
                for (int k = 1; k < length; k++) begin
                    frame.push_back((k % 3 == 1) ? NODE_ADDRESS : 8'($urandom));
                end
                check_foreign(frame);
            end
        end
        if (responses_checked == 0) begin
            fail("no response checked");
        end

        // another node's frame while a response is outstanding
        for (int delay = 0; delay < 16; delay++) begin
            frame.delete();
            frame.push_back(8'h33);
            for (int k = 1; k < 6; k++) frame.push_back(8'($urandom));
            response_queue.delete();
            response_expected = 1'b1;
            request_complete = 1'b0;
            ring_send(request_frame(1'b0, 8'h00 + 8'(delay), 16'h0000));
            request_complete = 1'b1;
            request_end_cycle = ring_cycle;
            wait_ring_cycles(delay);
            ring_send(frame);
            for (int cycle = 0; cycle < RESPONSE_LIMIT && response_queue.size() == 0; cycle++) begin
                @(posedge ring_clk);
            end
            if (response_queue.size() == 0) begin
                fail("no response when another node's frame followed the request");
            end else begin
                response = response_queue.pop_front();
                if (response.status != 8'(STATUS_OK) || response.address != 8'(delay) || response.data != ctrl_value(delay)) begin
                    fail($sformatf("read of CTRL[%0d] with a frame for another node behind it: %02h %02h %04h",
                                   delay, response.status, response.address, response.data));
                end
            end
            response_expected = 1'b0;
            wait_ring_cycles(4);
        end
        $display("registers: %0d responses checked, %0d frames forwarded, %0d discarded behind a response",
                 responses_checked, forwarded_frames, discarded_frames);

        // clears meeting count updates
        clear_race_sweep(96);

        // every length below 17 is refused and leaves CTRL as it was
        for (int length = 0; length < MIN_LENGTH; length++) begin
            check_write(8'h0e, {1'(length % 2), 7'($urandom), 8'(length)});
            check_read(8'h0e);
        end
        check_all_registers();
    endtask

    // =========================================================================
    // Test: core reset
    // =========================================================================

    task automatic background_traffic(input int set, input int channels);
        int index;
        index = 0;
        while (!traffic_done) begin
            if (drive_queue.size() < 400) begin
                send_record(set_records[set][index % set_records[set].size()], index % channels);
                index++;
            end
            wait_core_cycles(20);
        end
    endtask

    // core reset in mid-traffic; the next codeword is presented from the reset on
    task automatic core_reset_in_traffic(input int next_record);
        int accepted;
        int release_cycle;
        mid_core_cycle();
        assert_core_reset();
        flush_request = 1'b1;
        wait_core_cycles(2);
        #(core_period * 0.25);
        send_record(next_record, 2);
        send_record(next_record + 1, 7);
        #(CORE_RESET_CYCLES * ring_period - 1.75 * core_period);
        release_core_reset();
        release_cycle = core_cycle;
        first_ready_cycle = -1;
        accepted = accepted_symbols;
        wait (accepted_symbols > accepted);
        $display("core reset: in_ready rose %0d cycles after release, first symbol accepted then",
                 first_ready_cycle - release_cycle);
    endtask

    localparam int LEAD_CYCLES = 10;

    int refused_accesses   = 0;
    int completed_accesses = 0;
    int erased_accesses    = 0;

    task automatic core_reset_during_access(input real offset, input real response_time);
        response_t   response;
        response_t   readback;
        real         frame_end;
        real         assert_time;
        real         release_time;
        logic [15:0] written;
        logic [15:0] value;

        written = 16'h8011;
        @(posedge ring_clk);
        frame_end = $realtime + (LEAD_CYCLES + 6) * ring_period;
        assert_time = trace_time(frame_end + offset);
        offset = assert_time - frame_end;
        release_time = assert_time + CORE_RESET_CYCLES * ring_period;
        #(0.1);
        fork
            begin
                #(assert_time - $realtime);
                pulse_core_reset();
            end
            begin
                wait_ring_cycles(LEAD_CYCLES);
                #(0.1);
                ring_request(request_frame(1'b1, 8'h07, written), 1, response);
                if (request_time - frame_end > 0.01 || frame_end - request_time > 0.01) begin
                    fail($sformatf("bench: request ended at %0.3f ns, planned %0.3f ns", request_time, frame_end));
                end
            end
        join
        if ($realtime < release_time) begin
            #(release_time - $realtime);
        end

        // access in the first ring cycle after the release
        ring_request(request_frame(1'b0, 8'h07, 16'h0000), 1, readback);
        if (!response.answered || !readback.answered) begin
            return;
        end
        if (readback.status != 8'(STATUS_OK)) begin
            fail($sformatf("read %0.1f ns after core reset release answered with status %02h",
                           $realtime - release_time, readback.status));
            return;
        end
        value = readback.data;
        if (response.status == 8'(STATUS_CORE_RESET)) begin
            if (value != CTRL_DEFAULT) begin
                fail($sformatf("access answered 0x03 but CTRL[7] reads %04h (reset at %0.1f ns from frame end)", value, offset));
            end
        end else if (response.status == 8'(STATUS_OK)) begin
            if (release_time < frame_end) begin
                if (value != written) begin
                    fail($sformatf("access after the reset answered OK but CTRL[7] reads %04h (reset at %0.1f ns)", value, offset));
                end
            end else if (assert_time < frame_end) begin
                fail($sformatf("access answered OK although the core was in reset when its frame ended (reset at %0.1f ns)", offset));
            end else if (value != CTRL_DEFAULT) begin
                fail($sformatf("write completed before the core reset survived it: CTRL[7] reads %04h (reset at %0.1f ns)", value, offset));
            end
        end else begin
            fail($sformatf("access during core reset answered with status %02h", response.status));
        end
        config_length[7] = value[7:0];
        config_enable[7] = value[15];
        if (response.status == 8'(STATUS_CORE_RESET)) begin
            refused_accesses++;
        end else if (value == written) begin
            completed_accesses++;
        end else begin
            erased_accesses++;
        end
    endtask

    // In test mode the reset pins act on the flops directly. in_ready, a register, then rises at
    // the first core edge after the release, where the synchronizer takes three.
    task automatic resets_in_test_mode();
        response_t response;
        int        release_cycle;

        wait_idle();
        trace_align();
        test_mode = 1'b1;
        mid_core_cycle();
        assert_core_reset();
        #(CORE_RESET_CYCLES * ring_period);
        mid_core_cycle();
        release_core_reset();
        release_cycle = core_cycle;
        first_ready_cycle = -1;
        wait_core_cycles(6);
        if (first_ready_cycle < 0) begin
            fail("in test mode in_ready stayed low for 6 core edges after the core reset's release");
        end else if (first_ready_cycle - release_cycle != 2) begin
            fail($sformatf("in test mode in_ready was first seen high %0d core edges after the core reset's release, expected 2",
                           first_ready_cycle - release_cycle));
        end
        send_record(set_records[SET_WORKLOAD][3], 5);
        wait_idle();

        // a request whose first byte arrives in the second ring cycle after the release
        @(posedge ring_clk);
        #(ring_period * 0.5);
        pulse_ring_reset();
        ring_request(request_frame(1'b0, 8'h05, 16'h0000), 1, response);
        if (response.answered && (response.status != 8'(STATUS_OK) || response.data != ctrl_value(5))) begin
            fail($sformatf("in test mode a read right after the ring reset answered status %02h data %04h",
                           response.status, response.data));
        end
        trace_align();
        test_mode = 1'b0;
        wait_ring_cycles(4);
        $display("core reset: in test mode in_ready rose at the first core edge after the release");
    endtask

    task automatic test_core_reset();
        int        workload[$];
        response_t response;
        real       start;
        real       response_time;
        int        trials;
        int        base;
        foreach (set_records[SET_WORKLOAD][i]) workload.push_back(set_records[SET_WORKLOAD][i]);

        // reset during the first codeword's input
        set_channel(3, 1'b0, 204);
        set_channel(5, 1'b1, 188);
        for (int i = 0; i < 8; i++) begin
            send_record(workload[i], (i % 2) ? 3 : 1);
        end
        wait (accepted_symbols > 100);
        core_reset_in_traffic(workload[10]);
        check_all_registers();

        // reset while output streams under backpressure
        for (int i = 0; i < 10; i++) begin
            send_record(workload[20 + i], i);
        end
        ready_percent = 50;
        base = output_codewords;
        wait (output_codewords > base + 2 && output_index > 50);
        core_reset_in_traffic(workload[40]);
        ready_percent = 100;

        // reset right after a codeword's last symbol
        for (int i = 0; i < 4; i++) begin
            send_record(workload[50 + i], 4 + i);
        end
        base = completed_codewords;
        wait (completed_codewords > base + 2);
        core_reset_in_traffic(workload[60]);
        wait_idle();
        check_all_registers();

        // access during a core reset, in each core cycle of the handshake
        start = $realtime;
        ring_request(request_frame(1'b0, 8'h07, 16'h0000), 1, response);
        response_time = response.latency * ring_period;
        $display("core reset: read answered %0d ring cycles after its last byte, its frame ending %0d cycles after it",
                 response.first_latency, response.latency);
        trials = 0;
        // Under the trace clocks the steps are whole core cycles, because each assertion is
        // moved to the middle of its cycle.
        for (real offset = -(LEAD_CYCLES + 4.0) * ring_period; offset < response_time + 2.0 * ring_period;
             offset += core_period * (trace_clocks ? 1.0 : 1.07)) begin
            core_reset_during_access(offset, response_time);
            trials++;
        end
        $display("core reset: %0d accesses with a core reset at every offset of the handshake", trials);
        $display("core reset: %0d answered 0x03, %0d written after the reset, %0d written and then reset",
                 refused_accesses, completed_accesses, erased_accesses);

        // resets that bypass the synchronizers
        resets_in_test_mode();

        // traffic after all of it
        for (int i = 0; i < 8; i++) begin
            send_record(workload[i], i);
        end
        wait_idle();
        check_all_registers();
    endtask

    // =========================================================================
    // Test: ring reset
    // =========================================================================

    // reset asserted in the middle of the ring cycle that follows the current edge
    task automatic ring_reset_now();
        #(ring_period * 0.5);
        pulse_ring_reset();
    endtask

    int written_accesses  = 0;
    int answered_accesses = 0;

    task automatic ring_reset_during_access(input real offset, input int trial);
        response_t   response;
        response_t   readback;
        logic [15:0] old_value;
        logic [15:0] written;
        logic [15:0] value;
        real         reset_time;
        real         release_time;

        old_value  = ctrl_value(15);
        written = {1'b1, 7'h00, 8'(17 + (trial % 200))};
        if (written == old_value) begin
            written[7:0] = written[7:0] + 8'd1;
        end
        @(posedge ring_clk);
        reset_time = trace_time($realtime + offset);
        offset = reset_time - $realtime;
        release_time = reset_time + ring_reset_length();
        #(0.1);
        fork
            begin
                #(reset_time - $realtime);
                pulse_ring_reset();
            end
            ring_request(request_frame(1'b1, 8'h0f, written), 2, response);
        join
        if ($realtime < release_time) begin
            #(release_time - $realtime);
        end
        ring_queue.delete();
        wait_ring_cycles(SYNC_STAGES + 2);
        ring_request(request_frame(1'b0, 8'h0f, 16'h0000), 1, readback);
        if (!readback.answered) begin
            return;
        end
        value = readback.data;
        if (readback.status != 8'(STATUS_OK) || (value != old_value && value != written)) begin
            fail($sformatf("ring reset %0.1f ns into a write: CTRL[15] reads %04h with status %02h, expected %04h or %04h",
                           offset, value, readback.status, old_value, written));
        end
        if (response.answered && response.status == 8'(STATUS_OK) && value != written) begin
            fail($sformatf("write answered OK before a ring reset did not take effect: CTRL[15] reads %04h", value));
        end
        config_length[15] = value[7:0];
        config_enable[15] = value[15];
        if (value == written) begin
            written_accesses++;
        end
        if (response.answered) begin
            answered_accesses++;
        end

        // no late replay of the cut access
        if (value == old_value) begin
            wait_ring_cycles(24);
            check_read(8'h0f);
        end
    endtask

    // Ring reset released while byte position of the frame is on ring_in_data. The rest of the
    // frame must be ignored whole. A read of CTRL[15] follows after one idle cycle, and no sooner
    // than 4 ring cycles after the release, and must be answered with the value from before.
    task automatic ring_reset_in_frame(input frame_t frame, input int position);
        real release_time;
        int  lead;
        int  idles;

        @(posedge ring_clk);
        lead = (position < RING_RESET_CYCLES) ? RING_RESET_CYCLES - position : 1;
        release_time = trace_time($realtime + (real'(lead + position) + 0.5) * ring_period);
        idles = (position + 5 - frame.size() > 1) ? position + 5 - frame.size() : 1;
        #(0.1);
        fork
            begin
                #(release_time - ring_reset_length() - $realtime);
                pulse_ring_reset();
            end
            begin
                wait_ring_cycles(lead - 1);
                #(0.1);
                foreach (frame[i]) ring_queue.push_back({1'b1, frame[i]});
                repeat (idles) ring_queue.push_back(9'h000);
                ring_pushed += frame.size() + idles;
                check_read(8'h0f);
            end
        join
    endtask

    // Frames for this node and for another one that carry 0x5A as data. Read from a byte after
    // the first, each holds a request frame, malformed or whole, or a frame for another node.
    task automatic ring_reset_in_frames();
        frame_t frames[4];
        int     trials;
        frames[0] = '{8'h5a, 8'h01, 8'h0f, 8'h5a, 8'h5a};
        frames[1] = '{8'h5a, 8'h5a, 8'h5a, 8'h01, 8'h0f, 8'h80, 8'h5a};
        frames[2] = '{8'h21, 8'h5a, 8'h01, 8'h0f, 8'h80, 8'h5a};
        frames[3] = '{8'ha5, 8'h5a, 8'h00, 8'h0f, 8'h00, 8'h5a, 8'h01, 8'h0f, 8'h80, 8'h5a};
        check_write(8'h0f, 16'h80c3);
        trials = 0;
        foreach (frames[k]) begin
            for (int position = 0; position < frames[k].size(); position++) begin
                ring_reset_in_frame(frames[k], position);
                trials++;
            end
        end
        $display("ring reset: released in each byte of %0d frames carrying 0x5a as data, %0d times, no frame acted on",
                 $size(frames), trials);
    endtask

    task automatic test_ring_reset();
        response_t  response;
        frame_t     frame;
        int         forwarded;
        int         trials;
        real        transfer_time;

        traffic_done = 1'b0;
        fork
            background_traffic(SET_WORKLOAD, 15);
        join_none
        wait (output_codewords > 1);

        // reset with an idle ring; the node samples first at the third edge after release, sees it idle,
        // and takes the first byte at the fourth
        ring_reset_now();
        wait_ring_cycles(SYNC_STAGES - 1);
        #(ring_period * 0.25);
        ring_queue.push_back(9'h000);
        ring_pushed++;
        check_write(8'h0f, 16'h80aa);
        check_read(8'h0f);

        // frame beginning on the node's first sampled cycle: answered whole or ignored
        ring_reset_now();
        wait_ring_cycles(SYNC_STAGES - 1);
        #(ring_period * 0.25);
        ring_request(request_frame(1'b1, 8'h0f, 16'h80bb), 2, response);
        if (response.answered) begin
            if (response.status != 8'(STATUS_OK)) begin
                fail($sformatf("first-cycle write answered with status %02h", response.status));
            end
            config_length[15] = 8'hbb;
        end
        if (response.answered) begin
            $display("ring reset: a frame on the node's first sampled cycle was answered");
        end else begin
            $display("ring reset: a frame on the node's first sampled cycle was ignored");
        end
        wait_ring_cycles(2);
        check_read(8'h0f);

        // reset in mid-frame: the rest of the frame is ignored
        frame = request_frame(1'b1, 8'h0f, 16'h8044);
        for (int k = 0; k < 8; k++) frame.push_back(8'($urandom));
        fork
            ring_request(frame, 0, response);
            begin
                wait_ring_cycles(3);
                ring_reset_now();
            end
        join
        check_read(8'h0f);

        // reset while forwarding another node's frame
        frame.delete();
        frame.push_back(8'h21);
        for (int k = 0; k < 19; k++) frame.push_back(8'($urandom));
        forwarded = forwarded_frames;
        fork
            ring_send(frame);
            begin
                wait_ring_cycles(6);
                ring_reset_now();
            end
        join
        wait_ring_cycles(4);
        check_foreign(frame);

        // reset while a response is sent
        fork
            ring_request(request_frame(1'b0, 8'h0e, 16'h0000), 2, response);
            begin
                wait (ring_out_valid);
                @(posedge ring_clk);
                #(ring_period * 0.3);
                pulse_ring_reset();
            end
        join
        wait_ring_cycles(4);
        check_read(8'h0e);

        // reset in each core cycle of a ring write
        ring_request(request_frame(1'b1, 8'h0f, 16'h8020), 1, response);
        config_length[15] = 8'h20;
        transfer_time = (6.0 + response.latency) * ring_period;
        trials = 0;
        for (real offset = 0.3; offset < transfer_time + ring_period; offset += core_period * (trace_clocks ? 1.0 : 1.03)) begin
            ring_reset_during_access(offset, trials);
            trials++;
        end
        $display("ring reset: %0d writes with a ring reset at every offset of the transfer", trials);
        $display("ring reset: %0d took effect, %0d were answered before the reset", written_accesses, answered_accesses);

        // release in each byte of a frame that carries the node address as data
        ring_reset_in_frames();

        traffic_done = 1'b1;
        wait_idle();
        $display("ring reset: %0d codewords decoded across the ring resets", output_codewords);
        check_all_registers();
    endtask

    // =========================================================================
    // Test: both resets
    // =========================================================================

    task automatic both_resets_together();
        mid_core_cycle();
        fork
            pulse_core_reset();
            pulse_ring_reset();
        join
    endtask

    task automatic test_both_resets();
        int        errors[$];
        response_t response;
        foreach (set_records[SET_ERRORS][i]) errors.push_back(set_records[SET_ERRORS][i]);

        // the start state is whatever the simulator gave
        both_resets_together();
        wait_ring_cycles(SYNC_STAGES + 2);
        check_write(8'h04, 16'h00cc);
        for (int i = 0; i < 16; i++) begin
            send_record(errors[i * 2 % errors.size()], i);
        end
        wait_idle();
        check_all_registers();

        // again in mid-traffic with a write in flight
        for (int i = 0; i < 12; i++) begin
            send_record(errors[(i * 3 + 1) % errors.size()], i);
        end
        wait (output_codewords > 18);
        fork
            ring_request(request_frame(1'b1, 8'h02, 16'h0011), 2, response);
            begin
                wait_ring_cycles(3);
                flush_request = 1'b1;
                both_resets_together();
            end
        join
        wait_ring_cycles(SYNC_STAGES + 2);
        for (int i = 0; i < 16; i++) begin
            send_record(errors[(i * 5 + 2) % errors.size()], 15 - i);
        end
        wait_idle();
        check_all_registers();
    endtask

    // =========================================================================
    // Test: mixed traffic
    // =========================================================================

    task automatic mixed_ring_activity();
        frame_t frame;
        int     chan;
        while (!traffic_done) begin
            case (random_below(6))
                0, 1: begin
                    check_read(8'(random_below(48)));
                end
                2: begin
                    chan = random_below(CHANNELS);
                    if (int'(config_length[chan]) == 204) begin
                        check_write(8'(chan), {1'(random_below(4) != 0), 7'h00, 8'd204});
                    end
                end
                3: begin
                    check_write(8'h10 + 8'(random_below(32)), 16'($urandom));
                end
                4: begin
                    frame.delete();
                    frame.push_back(8'($urandom_range(8'h59, 8'h00)));
                    for (int k = random_below(12); k >= 0; k--) frame.push_back(8'($urandom));
                    check_foreign(frame);
                end
                default: begin
                    wait_ring_cycles(random_below(30));
                end
            endcase
        end
    endtask

    task automatic test_mixed();
        int lengths[$];
        int record;
        int chan;
        int count;
        lengths = '{17, 100, 255};
        for (int i = 0; i < 3; i++) begin
            set_channel(13 + i, 1'b1, lengths[i]);
        end
        traffic_done = 1'b0;
        fork
            shake_flow();
            mixed_ring_activity();
        join_none
        count = 0;
        while (count < 44) begin
            case (random_below(8))
                0: begin
                    record = set_records[SET_LENGTHS][random_below(set_records[SET_LENGTHS].size())];
                    chan = -1;
                    for (int c = 13; c < 16; c++) begin
                        if (int'(config_length[c]) == int'(records[record].length)) chan = c;
                    end
                    if (chan >= 0) begin
                        send_record(record, chan);
                        count++;
                    end
                end
                1: begin
                    record = set_records[SET_ERRORS][random_below(set_records[SET_ERRORS].size())];
                    send_symbols(record, 0, 20 + random_below(180), random_below(13), 0, random_below(2) ? 203 : -1);
                end
                2: begin
                    send_junk(1 + random_below(20), random_below(13), random_below(25));
                end
                default: begin
                    record = random_below(2) ? set_records[SET_ERRORS][random_below(set_records[SET_ERRORS].size())]
                                             : set_records[SET_WORKLOAD][random_below(set_records[SET_WORKLOAD].size())];
                    send_record(record, random_below(13));
                    count++;
                end
            endcase
            wait (drive_queue.size() < 600);
        end
        wait_idle();
        traffic_done = 1'b1;
        wait_ring_cycles(80);
        wait_idle();
        $display("mixed: %0d decoded, %0d dropped, %0d symbols discarded, %0d responses, %0d frames forwarded",
                 completed_codewords, dropped_codewords, discarded_symbols, responses_checked, forwarded_frames);
        check_all_registers();
    endtask

    // =========================================================================
    // Run
    // =========================================================================

    initial begin
        void'($value$plusargs("test=%s", test_name));
        late_scan_first = $test$plusargs("late_scan");
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", core_period));
        void'($value$plusargs("ring_period_ns=%f", ring_period));
        void'($value$plusargs("cases=%s", cases));
        trace_clocks = $test$plusargs("trace_clocks");
        if (trace_clocks) begin
            ring_period = 5.5 * core_period;
            ring_offset = 0.75 * core_period;
        end else begin
            ring_offset = 1.3 + real'(seed % 29);
        end
        void'($urandom(seed));

        case (test_name)
            "workload":    watchdog_ns = 0.6e6;
            "errors":      watchdog_ns = 0.4e6;
            "flow":        watchdog_ns = 1.5e6;
            "framing":     watchdog_ns = 0.6e6;
            "channels":    watchdog_ns = 1.6e6;
            "registers":   watchdog_ns = 2.0e6;
            "core_reset":  watchdog_ns = 1.2e6;
            "ring_reset":  watchdog_ns = 1.2e6;
            "both_resets": watchdog_ns = 0.6e6;
            "mixed":       watchdog_ns = 2.0e6;
            "lengths":     watchdog_ns = 0.6e6;
            "late_scan":   watchdog_ns = 0.6e6;
            "saturation":  watchdog_ns = 1.5e8;
            default:       watchdog_ns = 1.0e6;
        endcase
        if (late_scan_first) begin
            watchdog_ns += 0.3e6;
        end

        // a random start state runs with both resets high until they are pulsed together
        core_rst_n = (test_name == "both_resets") ? 1'b1 : 1'b0;
        ring_rst_n = (test_name == "both_resets") ? 1'b1 : 1'b0;
        reset_register_model();
        settings_ready = 1'b1;
        $display("run: test %s, seed %0d, N_EVAL %0d, core_clk %0.3f ns, ring_clk %0.3f ns", test_name, seed, N_EVAL,
                 core_period, ring_period);
    end

    initial begin
        wait (settings_ready);
        forever begin
            #(core_period * 0.5);
            core_clk = ~core_clk;
        end
    end

    initial begin
        wait (settings_ready);
        #(ring_offset);
        forever begin
            ring_clk = ~ring_clk;
            #(ring_period * 0.5);
        end
    end

    initial begin
        wait (settings_ready);
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        $finish;
    end

    initial begin
        wait (settings_ready);
        load_set(SET_WORKLOAD, "workload");
        load_set(SET_ERRORS, "errors");
        load_set(SET_LENGTHS, "lengths");
        load_set(SET_SKEWED, "skewed");
        load_set(SET_LATE, "late");

        if (test_name != "both_resets") begin
            wait_core_cycles(2);
            wait_ring_cycles(2);
            core_judging = 1'b1;
            ring_judging = 1'b1;
            mid_core_cycle();
            core_rst_n = 1'b1;
            ring_rst_n = 1'b1;
        end else begin
            wait_core_cycles(30);
        end
        wait_ring_cycles(SYNC_STAGES + 2);
        wait_core_cycles(4);

        // The late-scan stream can open another run, which keeps the sign-off runs within
        // their limit. It goes first, since most runs change the channel lengths.
        if (late_scan_first && test_name != "late_scan") begin
            test_late_scan();
            wait_idle();
        end

        case (test_name)
            "workload":    test_workload();
            "errors":      test_errors();
            "flow":        test_flow();
            "framing":     test_framing();
            "channels":    test_channels();
            "registers":   test_registers();
            "core_reset":  test_core_reset();
            "ring_reset":  test_ring_reset();
            "both_resets": test_both_resets();
            "mixed":       test_mixed();
            "lengths":     test_lengths();
            "late_scan":   test_late_scan();
            "saturation":  test_saturation();
            default:       fail($sformatf("unknown test %s", test_name));
        endcase

        wait_ring_cycles(4);
        if (output_codewords == 0 || responses_checked == 0) begin
            fail($sformatf("run checked %0d codewords and %0d ring responses", output_codewords, responses_checked));
        end
        $display("run: %0d codewords checked, %0d dropped, %0d ring responses, %0d frames forwarded, %0.1f us, %0d errors",
                 output_codewords, dropped_codewords, responses_checked, forwarded_frames, $realtime / 1000.0, error_count);
        $display("run: worst ring response %0d ring cycles after the request's last byte, over %0d timed responses, bound %0d",
                 worst_response, timed_responses, RESPONSE_LIMIT);
        $display("run: %0d failed codewords checked with the transport error indicator, hard bit 7 low in %0d and high in %0d, lengths%s",
                 marked_codewords[0] + marked_codewords[1], marked_codewords[0], marked_codewords[1], marked_length_list());
        $display("run: %0d disabled codewords of failing vectors checked without it", unmarked_disabled);
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", error_count);
        end
        $finish;
    end

endmodule
