// -----------------------------------------------------------------------------
// rsdec_probes.sv  Internal timing checks bound into the decoder
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module rsdec_probes (
    input logic         clk,
    input logic         rst_n,
    input logic         ring_clk,
    input logic         ring_rst_n,

    // stage 2
    input logic         descriptor_taken,

    // node memory at the macro pins and the engine's capture registers
    input logic         memory_read,
    input logic         memory_write,
    input logic [5:0]   memory_address,
    input logic [383:0] memory_write_data,
    input logic [383:0] memory_read_data,
    input logic         capture_enable,
    input logic [383:0] capture,
    input logic [15:0]  leaf_q1_bank0,
    input logic [15:0]  leaf_q1_bank1,

    // root search
    input logic         bank_release,
    input logic         scan_start,
    input logic         front_valid,
    input logic         front_last,
    input logic         pick_room,
    input logic         pick_room_free,
    input logic         result_valid,
    input logic         result_ready,

    // count update and the ring node's handshake
    input logic         count_valid,
    input logic [2:0]   access_state,
    input logic         request,
    input logic         acknowledge,
    input logic         core_in_reset,

    // symbol buffers at the macro pins, the input stage's frames and the output's codeword
    input logic [3:0]   buffer_write,
    input logic [7:0]   buffer_write_address,
    input logic [3:0]   buffer_read,
    input logic [7:0]   buffer_read_address,
    input logic [7:0]   read_length,
    input logic         frame_start,
    input logic         frame_complete,
    input logic [1:0]   frame_buffer,
    input logic [7:0]   frame_address,
    input logic         frame_waits,
    input logic         frame_drop,
    input logic         input_idle,

    // stream ports
    input logic         in_valid,
    input logic         in_ready,
    input logic         in_start,
    input logic         in_end,
    input logic         out_valid,
    input logic         out_ready,
    input logic         out_start,
    input logic         out_end
);

    // =========================================================================
    // Schedule constants
    // =========================================================================

    localparam int NODE_UPDATE_BOUND = 6;
    localparam int SCAN_OFFSET       = 56;
    localparam int RESULT_AFTER_SCAN = 67;
    localparam int HISTORY           = 8;
    localparam int LAST_NODE         = 30;
    localparam int FIRST_LEAF        = 15;
    localparam int ACCESS_WAIT       = 1;
    localparam int ACCESS_DROP       = 3;

    int cycle = 0;
    bit armed = 1'b0;

    // Judged from the first core reset on, and cleared by every one, which drops the
    // codewords in flight
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b1;
        end
    end

    function automatic void probe_fail(input string message);
        $display("BENCH FAIL: probe: %s [core cycle %0d, %0.3f ns]", message, cycle, $realtime);
        $error("%s", message);
    endfunction

    // =========================================================================
    // Node update: parent read at the macro pins to child write, data captured
    // =========================================================================

    bit          read_at      [HISTORY];
    logic [5:0]  read_address [HISTORY];
    logic [383:0] read_data   [HISTORY];
    bit          captured_at  [HISTORY];
    logic [383:0] captured    [HISTORY];

    int child_writes  = 0;
    int update_min    = 1000;
    int update_max    = 0;

    function automatic int degree(input logic [95:0] polynomial);
        int found;
        found = -1;
        for (int k = 0; k < 12; k++) begin
            if (polynomial[8*k +: 8] != 8'h00) found = k;
        end
        return found;
    endfunction

    function automatic logic [95:0] part(input logic [383:0] word, input int polynomial);
        logic [95:0] coefficients;
        for (int k = 0; k < 12; k++) begin
            coefficients[8*k +: 8] = word[32*k + 8*polynomial +: 8];
        end
        return coefficients;
    endfunction

    // Q1's x part of degree 8 or more: every such leaf must choose Q0, which must fail
    int high_words  = 0;
    int high_leaves = 0;

    // Stage 2 from the descriptor taken to the last leaf write, counted inclusively
    int taken_cycles[$];
    int stage_min = 1000;
    int stage_max = 0;
    int stage_count = 0;
    int previous_last_write = -1;
    int leaf_interval_min = 100000;
    int leaf_interval_max = 0;

    // Scan start: the latest of its slot, the release of its own bank, the previous scan's
    // last position and room for its pick, which a result held by the output stage takes.
    // The slot is SCAN_OFFSET cycles after the last leaf write, or one cycle less after the
    // release of the bank before when the ranking had to wait for that load. Entries are
    // numbered by codeword from the last core reset.
    int leaf_written[$];
    int released[$];
    int scan_began[$];
    bit load_held[$];
    int scans_checked   = 0;
    int scans_late      = 0;
    int scans_waited    = 0;
    int rankings_waited = 0;
    int loads_held      = 0;
    int offset_min      = 100000;
    int offset_max      = 0;
    int slot_missed     = -1;
    int result_due[$];
    int pick_slots[$];
    bit result_free_at_due[$];
    int results_checked = 0;
    int results_held    = 0;
    bit previous_result_valid = 1'b0;
    bit previous_result_ready = 1'b0;

    // count updates
    int previous_count = -1000;
    int count_spacing  = 1000;

    // =========================================================================
    // Symbol buffers: overwrite margin of every reused slot
    // =========================================================================

    // A slot (buffer, address) holds the symbol of a frame being written, then of a complete
    // codeword still unread, then of one read. Its margin at an overwrite is the overwrite's
    // cycle at port A less that of the slot's last read at port B, both counted at the macro
    // pins; the buffer handover keeps it at 1 or more. Reads are taken before the
    // writes of the same cycle, so a write that meets the read of its slot counts 0.
    localparam byte SLOT_EMPTY  = 0;
    localparam byte SLOT_FRAME  = 1;
    localparam byte SLOT_UNREAD = 2;
    localparam byte SLOT_READ   = 3;
    localparam int  NO_MARGIN   = 1 << 30;

    byte slot_state     [4][256];
    int  slot_read      [4][256];
    int  slot_clobbered [4][256];
    int  buffer_read_length [4];

    // the frame being written into each buffer
    bit  frame_open     [4];
    int  frame_margin   [4];
    int  frame_old      [4];
    int  frame_slots    [4];
    bit  frame_waited   [4];

    // figures of the run, by the length of the codeword written over the buffer when it is
    // that of the codeword read from it before, and for all other reuses together (key 0)
    int  margin_least        = NO_MARGIN;
    int  margin_least_old    = 0;
    int  margin_least_new    = 0;
    int  reuses              = 0;
    int  reuses_waited       = 0;
    int  overwritten_slots   = 0;
    int  dropped_reuses      = 0;
    int  length_least  [int];
    int  length_old    [int];
    int  length_new    [int];
    int  length_reuses [int];
    int  length_waited [int];

    function automatic void buffers_clear();
        for (int b = 0; b < 4; b++) begin
            for (int a = 0; a < 256; a++) begin
                slot_state[b][a] = SLOT_EMPTY;
                slot_clobbered[b][a] = -1;
            end
            frame_open[b] = 1'b0;
            frame_margin[b] = NO_MARGIN;
            frame_slots[b] = 0;
            frame_waited[b] = 1'b0;
            buffer_read_length[b] = 0;
        end
    endfunction

    function automatic void margin_seen(input int margin, input int old_length, input int new_length);
        if (margin < margin_least) begin
            margin_least = margin;
            margin_least_old = old_length;
            margin_least_new = new_length;
        end
    endfunction

    // A frame closes when its codeword completes, or is dropped when the next in_start
    // finds it open.
    function automatic void frame_close(input int b, input int new_length);
        int key;
        if (frame_slots[b] != 0) begin
            if (new_length > 0) begin
                key = (buffer_read_length[b] == new_length) ? new_length : 0;
                reuses++;
                if (frame_waited[b]) reuses_waited++;
                if (!length_least.exists(key) || frame_margin[b] < length_least[key]) begin
                    length_least[key] = frame_margin[b];
                    length_old[key] = frame_old[b];
                    length_new[key] = new_length;
                end
                length_reuses[key] = length_reuses.exists(key) ? length_reuses[key] + 1 : 1;
                if (frame_waited[b]) begin
                    length_waited[key] = length_waited.exists(key) ? length_waited[key] + 1 : 1;
                end
            end else begin
                dropped_reuses++;
            end
            margin_seen(frame_margin[b], frame_old[b], new_length);
        end
        frame_open[b] = 1'b0;
        frame_margin[b] = NO_MARGIN;
        frame_slots[b] = 0;
        frame_waited[b] = 1'b0;
    endfunction

    function automatic void buffers_step();
        int b;
        int a;
        int margin;

        // reads at port B
        for (b = 0; b < 4; b++) begin
            if (buffer_read[b]) begin
                a = int'(buffer_read_address);
                if (slot_clobbered[b][a] >= 0) begin
                    margin = slot_clobbered[b][a] - cycle;
                    $display("probe: symbol buffer %0d address %0d read %0d cycles after its overwrite", b, a, -margin);
                    margin_seen(margin, int'(read_length), 0);
                    slot_clobbered[b][a] = -1;
                end else if (slot_state[b][a] == SLOT_UNREAD) begin
                    slot_state[b][a] = SLOT_READ;
                    slot_read[b][a] = cycle;
                end else begin
                    probe_fail($sformatf("symbol buffer %0d: read of address %0d, which holds no complete codeword", b, a));
                end
                buffer_read_length[b] = int'(read_length);
            end
        end

        // writes at port A, a frame's first at its in_start
        b = int'(frame_buffer);
        if (frame_start) begin
            if (frame_open[b]) frame_close(b, 0);
            frame_open[b] = 1'b1;
        end
        if (frame_waits) frame_waited[b] = 1'b1;
        for (b = 0; b < 4; b++) begin
            if (buffer_write[b]) begin
                a = int'(buffer_write_address);
                case (slot_state[b][a])
                    SLOT_READ: begin
                        margin = cycle - slot_read[b][a];
                        overwritten_slots++;
                        frame_slots[b]++;
                        if (margin < frame_margin[b]) begin
                            frame_margin[b] = margin;
                            frame_old[b] = buffer_read_length[b];
                        end
                        if (margin <= 0) begin
                            probe_fail($sformatf("symbol buffer %0d: address %0d overwritten %0d cycles after its read, margin at most 0",
                                                 b, a, margin));
                        end
                    end
                    SLOT_UNREAD: begin
                        overwritten_slots++;
                        frame_slots[b]++;
                        slot_clobbered[b][a] = cycle;
                        probe_fail($sformatf("symbol buffer %0d: address %0d overwritten before the output read it", b, a));
                    end
                    default: begin
                    end
                endcase
                slot_state[b][a] = SLOT_FRAME;
            end
        end

        // a complete codeword's symbols, addresses 0 to n-1 of its frame, wait for their reads
        b = int'(frame_buffer);
        if (frame_complete) begin
            for (a = 0; a <= int'(frame_address); a++) begin
                if (slot_state[b][a] == SLOT_FRAME) slot_state[b][a] = SLOT_UNREAD;
            end
            frame_close(b, int'(frame_address) + 1);
        end
    endfunction

    // =========================================================================
    // Mixed-length streams: each codeword's out_start against its bound
    // =========================================================================

    // Mixed-stream bound for codeword k of a stream, of length n_k, from the cycle a_k of
    // its accepted in_start and the out_start cycles o_j of the codewords before it: e_k
    // bounds the cycle of its last symbol write, l_k that of its last leaf write, B_k its
    // out_start transfer.
    //   e_k = max(a_k + n_k, e_(k-1) + n_k, o_(k-4) + n_k - 3, l_(k-2) - 91)
    //   l_k = max(e_k + 167, l_(k-1) + 190, o_(k-3) - n_(k-3) + 71)
    //   B_k = max(l_k + n_k + 127, o_(k-1) + max(n_(k-1), n_k, 65), o_(k-2) + n_k + 67)
    // A codeword whose load ends after its slot adds l_k + n_k + 227 and
    // o_(k-1) + n_k - n_(k-1) + 140. The bound of a whole stream takes B_j for o_j. A stream
    // begins with an in_start that finds the decoder empty; one in which out_ready falls,
    // in_valid falls inside a codeword or a codeword is dropped is not judged.
    localparam int INPUT_TO_LEAF     = 167;
    localparam int LEAF_TO_OUTPUT    = 127;
    localparam int STAGE_TWO_BOUND   = 190;
    localparam int BUFFER_OPENS      = 3;
    localparam int DESCRIPTOR_FREE   = 91;
    localparam int BANK_FREE         = 71;
    localparam int ROOM_AFTER_TAKE   = 67;
    localparam int RESULT_AFTER_TAKE = 65;
    localparam int WINDOW_HOLD       = 100;
    localparam int SHADOW_HOLD       = 140;
    localparam int RING              = 16;

    int  start_accepted   = -1;
    bit  port_in_frame    = 1'b0;
    int  completed_count  = 0;
    int  output_count     = 0;
    int  out_end_count    = 0;
    int  leaf_count       = 0;
    int  release_count    = 0;
    int  leaf_cycle [RING];
    bit  late_load  [RING];

    // codewords by their number from the last core reset
    int  cw_a      [RING];
    int  cw_n      [RING];
    int  cw_o      [RING];
    int  cw_e      [RING];
    int  cw_l      [RING];
    int  cw_e_rec  [RING];
    int  cw_l_rec  [RING];
    int  cw_b_rec  [RING];
    int  cw_stream [RING];
    int  cw_index  [RING];

    // streams
    int  stream_id          = 0;
    bit  stream_clean       = 1'b0;
    int  stream_size        = 0;
    int  stream_judged      = 0;
    int  stream_min_length  = 0;
    int  stream_max_length  = 0;
    int  stream_first_o     = 0;
    int  stream_last_o      = 0;
    int  stream_first_b     = 0;
    int  stream_last_b      = 0;
    int  stream_least_slack = NO_MARGIN;

    int  judged_codewords   = 0;
    int  judged_streams     = 0;
    int  unjudged_codewords = 0;
    int  late_loads         = 0;
    int  bound_least_slack  = NO_MARGIN;
    int  bound_least_at     = 0;
    int  bound_least_pair   = 0;
    int  bound_exceeded     = 0;
    int  streams_shown      = 0;

    function automatic void stream_report();
        if (stream_clean && stream_judged > 1 && stream_judged == stream_size) begin
            judged_streams++;
            if (stream_judged >= 8 && streams_shown < 12) begin
                streams_shown++;
                $display("probe: stream of %0d codewords, n = %0d to %0d: out_start span %0d cycles, %0.3f per codeword; bound %0d, %0.3f per codeword; least slack of a codeword %0d",
                         stream_size, stream_min_length, stream_max_length, stream_last_o - stream_first_o,
                         real'(stream_last_o - stream_first_o) / real'(stream_size - 1),
                         stream_last_b - stream_first_b, real'(stream_last_b - stream_first_b) / real'(stream_size - 1),
                         stream_least_slack);
            end
        end
    endfunction

    function automatic void streams_clear();
        if (stream_size != 0) stream_report();
        start_accepted = -1;
        port_in_frame = 1'b0;
        completed_count = 0;
        output_count = 0;
        out_end_count = 0;
        leaf_count = 0;
        release_count = 0;
        stream_clean = 1'b0;
        stream_size = 0;
        stream_judged = 0;
    endfunction

    function automatic int bigger(input int x, input int y);
        return (x > y) ? x : y;
    endfunction

    // Bound of codeword k, number i in its stream, from the out_start cycles seen or, for the
    // stream's bound, from the bounds of the codewords before it
    function automatic void bound_of(input int k, input int i, input bit whole, output int e, output int l, output int b);
        int n;
        int o1;
        int o2;
        int o3;
        int o4;
        n = cw_n[k % RING];
        o1 = whole ? cw_b_rec[(k + RING - 1) % RING] : cw_o[(k + RING - 1) % RING];
        o2 = whole ? cw_b_rec[(k + RING - 2) % RING] : cw_o[(k + RING - 2) % RING];
        o3 = whole ? cw_b_rec[(k + RING - 3) % RING] : cw_o[(k + RING - 3) % RING];
        o4 = whole ? cw_b_rec[(k + RING - 4) % RING] : cw_o[(k + RING - 4) % RING];

        // last symbol write: arrival, the codeword before, the buffer's reader, the descriptor
        e = cw_a[k % RING] + n;
        if (i >= 1) e = bigger(e, (whole ? cw_e_rec[(k + RING - 1) % RING] : cw_e[(k + RING - 1) % RING]) + n);
        if (i >= 4) e = bigger(e, o4 + n - BUFFER_OPENS);
        if (i >= 2) e = bigger(e, (whole ? cw_l_rec[(k + RING - 2) % RING] : cw_l[(k + RING - 2) % RING]) - DESCRIPTOR_FREE);

        // last leaf write: the engine's time, the codeword before, the bank
        l = e + INPUT_TO_LEAF;
        if (i >= 1) l = bigger(l, (whole ? cw_l_rec[(k + RING - 1) % RING] : cw_l[(k + RING - 1) % RING]) + STAGE_TWO_BOUND);
        if (i >= 3) l = bigger(l, o3 - cw_n[(k + RING - 3) % RING] + BANK_FREE);

        // out_start: scan slot, output, scan and result of the codeword before, room for the pick
        b = l + n + LEAF_TO_OUTPUT;
        if (i >= 1) b = bigger(b, o1 + bigger(bigger(cw_n[(k + RING - 1) % RING], n), RESULT_AFTER_TAKE));
        if (i >= 2) b = bigger(b, o2 + n + ROOM_AFTER_TAKE);
        if (late_load[k % RING]) begin
            b = bigger(b, l + n + LEAF_TO_OUTPUT + WINDOW_HOLD);
            if (i >= 1) b = bigger(b, o1 + n - cw_n[(k + RING - 1) % RING] + SHADOW_HOLD);
        end
    endfunction

    function automatic void streams_step();
        int  k;
        int  r;
        int  n;
        int  i;
        int  e;
        int  l;
        int  bound;
        int  bound_whole;
        bit  empty;

        // loads that end after their slot, numbered as the codewords
        if (memory_write && memory_address[4:0] == 5'(LAST_NODE)) begin
            leaf_cycle[leaf_count % RING] = cycle;
            leaf_count++;
        end
        if (bank_release) begin
            late_load[release_count % RING] = cycle > leaf_cycle[release_count % RING] + SCAN_OFFSET;
            release_count++;
        end

        // a completion in the cycle of the next in_start belongs to the codeword before
        if (frame_complete) begin
            r = completed_count % RING;
            cw_a[r] = start_accepted;
            cw_n[r] = int'(frame_address) + 1;
            cw_stream[r] = stream_id;
            cw_index[r] = stream_size;
            stream_size++;
            completed_count++;
        end

        // stream boundaries and disturbances
        empty = completed_count == out_end_count && input_idle;
        if (in_valid && in_ready && in_start) begin
            if (empty) begin
                if (stream_size != 0) stream_report();
                stream_id++;
                stream_clean = 1'b1;
                stream_size = 0;
                stream_judged = 0;
                stream_least_slack = NO_MARGIN;
            end
            start_accepted = cycle;
            port_in_frame = !in_end;
        end else if (in_valid && in_ready && in_end) begin
            port_in_frame = 1'b0;
        end else if (port_in_frame && !in_valid) begin
            stream_clean = 1'b0;
        end
        if (!out_ready && !empty) stream_clean = 1'b0;
        if (frame_drop) stream_clean = 1'b0;

        if (out_valid && out_ready && out_end) out_end_count++;

        if (out_valid && out_ready && out_start) begin
            k = output_count;
            r = k % RING;
            output_count++;
            cw_o[r] = cycle;
            n = cw_n[r];
            i = cw_index[r];
            if (cw_stream[r] != stream_id || !stream_clean || k >= completed_count) begin
                unjudged_codewords++;
            end else begin
                bound_of(k, i, 1'b1, e, l, bound_whole);
                cw_e_rec[r] = e;
                cw_l_rec[r] = l;
                cw_b_rec[r] = bound_whole;
                bound_of(k, i, 1'b0, e, l, bound);
                cw_e[r] = e;
                cw_l[r] = l;
                if (late_load[r]) late_loads++;

                judged_codewords++;
                stream_judged++;
                if (bound - cycle < bound_least_slack) begin
                    bound_least_slack = bound - cycle;
                    bound_least_at = n;
                    bound_least_pair = (i >= 1) ? cw_n[(k + RING - 1) % RING] : 0;
                end
                if (bound - cycle < stream_least_slack) stream_least_slack = bound - cycle;
                if (i == 0) begin
                    stream_first_o = cycle;
                    stream_first_b = bound_whole;
                    stream_min_length = n;
                    stream_max_length = n;
                end
                if (n < stream_min_length) stream_min_length = n;
                if (n > stream_max_length) stream_max_length = n;
                stream_last_o = cycle;
                stream_last_b = bound_whole;
                if (cycle > bound || cycle > bound_whole) begin
                    bound_exceeded++;
                    probe_fail($sformatf("stream: out_start of codeword %0d of its stream (n = %0d) %0d cycles after its bound, %0d after the stream's",
                                         i + 1, n, cycle - bound, cycle - bound_whole));
                end
            end
        end
    endfunction

    always @(posedge clk) begin
        int slot;
        int parent;
        int found;
        logic [383:0] word;
        logic [95:0] q00;
        logic [95:0] q01;
        bit chose_q1;
        int loading;
        int ranked;
        int due;
        int head;
        bit ready;

        cycle++;
        slot = cycle % HISTORY;
        if (!rst_n || !armed) begin
            for (int k = 0; k < HISTORY; k++) begin
                read_at[k] = 1'b0;
                captured_at[k] = 1'b0;
            end
            taken_cycles.delete();
            leaf_written.delete();
            released.delete();
            scan_began.delete();
            load_held.delete();
            slot_missed = -1;
            result_due.delete();
            pick_slots.delete();
            result_free_at_due.delete();
            previous_result_valid = 1'b0;
            previous_count = -1000;
            previous_last_write = -1;
            buffers_clear();
            streams_clear();
        end else begin
            // history of this cycle: read sampled, data of the read before, capture content
            read_at[slot]      = memory_read;
            read_address[slot] = memory_address;
            read_data[slot]    = memory_read_data;
            captured_at[slot]  = capture_enable;
            captured[slot]     = capture;

            // The update of cycle w-1 works on the capture loaded last before it, from the read
            // of the cycle before that load.
            if (memory_write && memory_address[4:0] != 5'd0) begin
                parent = (int'(memory_address[4:0]) - 1) / 2;
                found = -1;
                for (int back = NODE_UPDATE_BOUND - 1; back >= 3; back--) begin
                    if (captured_at[(cycle - back + 1) % HISTORY]) begin
                        found = back;
                    end
                end
                child_writes++;
                if (found < 0) begin
                    probe_fail($sformatf("node update: write of node %0d in bank %0d without a parent word captured from a read in the %0d cycles before",
                                         memory_address[4:0], memory_address[5], NODE_UPDATE_BOUND - 1));
                end else if (!read_at[(cycle - found) % HISTORY]
                             || read_address[(cycle - found) % HISTORY] != {memory_address[5], 5'(parent)}
                             || captured[(cycle - 1) % HISTORY] != read_data[(cycle - found + 1) % HISTORY]) begin
                    probe_fail($sformatf("node update: node %0d was not updated from its parent word, read %0d cycles before",
                                         memory_address[4:0], found));
                end else begin
                    if (found + 1 < update_min) update_min = found + 1;
                    if (found + 1 > update_max) update_max = found + 1;
                end

                // leaves with a high x part in Q1
                word = memory_write_data;
                if (part(word, 2)[95:64] != 32'h0) begin
                    high_words++;
                    if (memory_address[4:0] >= 5'(FIRST_LEAF)) begin
                        high_leaves++;
                        chose_q1 = memory_address[5] ? leaf_q1_bank1[memory_address[3:0] + 4'd1]
                                                     : leaf_q1_bank0[memory_address[3:0] + 4'd1];
                        q00 = part(word, 0);
                        q01 = part(word, 1);
                        if (chose_q1 || (degree(q01) >= 0 && degree(q01) <= 8 && degree(q00) < degree(q01))) begin
                            probe_fail($sformatf("engine: leaf %0d with Q1 of x degree 8 or more chose Q1 or passed the degree test",
                                                 memory_address[4:0]));
                        end
                    end
                end
            end

            // stage 2
            if (descriptor_taken) begin
                taken_cycles.push_back(cycle);
            end
            if (memory_write && memory_address[4:0] == 5'(LAST_NODE)) begin
                if (taken_cycles.size() == 0) begin
                    probe_fail("stage 2: last leaf write without a descriptor taken");
                end else begin
                    found = cycle - taken_cycles.pop_front() + 1;
                    stage_count++;
                    if (found < stage_min) stage_min = found;
                    if (found > stage_max) stage_max = found;
                end
                if (previous_last_write >= 0) begin
                    if (cycle - previous_last_write < leaf_interval_min) leaf_interval_min = cycle - previous_last_write;
                    if (cycle - previous_last_write > leaf_interval_max) leaf_interval_max = cycle - previous_last_write;
                end
                previous_last_write = cycle;
                leaf_written.push_back(cycle);
                load_held.push_back(1'b0);
            end

            // A load is held when the engine writes while it runs or the scan before has not
            // started by its ranking, whose shadow set is then still full. A load that nothing
            // held must end by its slot.
            loading = released.size();
            if (loading < leaf_written.size()) begin
                ranked = leaf_written[loading] + 1;
                if (loading > 0 && released[loading - 1] > ranked) ranked = released[loading - 1];
                if (cycle > ranked && (memory_write || scan_began.size() < loading)) begin
                    load_held[loading] = 1'b1;
                end
                if (bank_release) begin
                    released.push_back(cycle);
                    if (load_held[loading]) begin
                        loads_held++;
                    end else if (cycle > ranked + SCAN_OFFSET - 1) begin
                        probe_fail($sformatf("root search: load ended %0d cycles after the last leaf write, after its slot",
                                             cycle - leaf_written[loading]));
                    end
                end
            end else if (bank_release) begin
                probe_fail("root search: bank released with no last leaf write before it");
            end

            // scan start on its schedule
            head = scan_began.size();
            if (head < leaf_written.size()) begin
                ranked = leaf_written[head] + 1;
                if (head > 0 && released[head - 1] > ranked) ranked = released[head - 1];
                due = ranked + SCAN_OFFSET - 1;
                ready = cycle >= due && released.size() > head && (!front_valid || front_last) && pick_room;
            end else begin
                ready = 1'b0;
            end
            if (ready && scan_start) begin
                scans_checked++;
                if (cycle != due) scans_waited++;
                if (ranked != leaf_written[head] + 1) rankings_waited++;
                if (cycle - leaf_written[head] < offset_min) offset_min = cycle - leaf_written[head];
                if (cycle - leaf_written[head] > offset_max) offset_max = cycle - leaf_written[head];
                if (slot_missed >= 0) begin
                    $display("probe: root search: scan started %0d cycles after its slot", cycle - slot_missed);
                    slot_missed = -1;
                end
                scan_began.push_back(cycle);
            end else if (ready && slot_missed < 0) begin
                slot_missed = cycle;
                scans_late++;
                probe_fail($sformatf("root search: no scan start in the slot %0d cycles after the codeword's last leaf write",
                                     cycle - leaf_written[head]));
            end else if (scan_start && !ready) begin
                probe_fail("root search: scan started before its slot");
            end

            // Result 67 cycles after the scan's last position, where its pick two cycles after
            // that position finds the result register free. The result before may still be
            // held by the output stage, or still take its 64 cycles of error values.
            if (front_valid && front_last) begin
                result_due.push_back(cycle + RESULT_AFTER_SCAN);
                pick_slots.push_back(cycle + 2);
            end
            if (pick_slots.size() != 0 && cycle == pick_slots[0]) begin
                result_free_at_due.push_back(pick_room_free);
                void'(pick_slots.pop_front());
            end
            if (result_valid && (!previous_result_valid || previous_result_ready)) begin
                if (result_due.size() == 0 || result_free_at_due.size() == 0) begin
                    probe_fail("root search: result without a scan before it");
                end else begin
                    if (result_free_at_due[0]) begin
                        results_checked++;
                        if (cycle != result_due[0]) begin
                            probe_fail($sformatf("root search: result %0d cycles after its scan's last position, specified %0d",
                                                 cycle - result_due[0] + RESULT_AFTER_SCAN, RESULT_AFTER_SCAN));
                        end
                    end else begin
                        results_held++;
                    end
                    void'(result_due.pop_front());
                    void'(result_free_at_due.pop_front());
                end
            end
            previous_result_valid = result_valid;
            previous_result_ready = result_ready;

            // count updates never meet, each codeword having 17 bytes or more
            if (count_valid) begin
                if (cycle - previous_count < count_spacing) count_spacing = cycle - previous_count;
                if (cycle - previous_count < 2) begin
                    probe_fail("register file: count updates in consecutive cycles");
                end
                previous_count = cycle;
            end

            buffers_step();
            streams_step();
        end
    end

    // =========================================================================
    // Ring node: the acknowledge is low whenever the node waits on it
    // =========================================================================

    int  ring_cycle       = 0;
    int  request_fall     = -1;
    int  acknowledge_low  = 0;
    int  next_wait        = 1000;
    bit  previous_request = 1'b0;
    bit  waiting_low      = 1'b0;
    bit  previous_waiting = 1'b0;
    int  waits_checked    = 0;

    always @(posedge ring_clk) begin
        bit waiting;
        ring_cycle++;
        if (!ring_rst_n) begin
            request_fall = -1;
            previous_request = 1'b0;
            waiting_low = 1'b0;
            previous_waiting = 1'b0;
        end else begin
            if (previous_request && !request) begin
                request_fall = ring_cycle;
                waiting_low = 1'b1;
            end
            if (waiting_low && !acknowledge) begin
                if (ring_cycle - request_fall > acknowledge_low) acknowledge_low = ring_cycle - request_fall;
                waiting_low = 1'b0;
            end
            waiting = (access_state == 3'(ACCESS_WAIT)) && !core_in_reset || access_state == 3'(ACCESS_DROP);
            if (waiting && !previous_waiting) begin
                waits_checked++;
                if (access_state == 3'(ACCESS_WAIT) && request_fall >= 0 && ring_cycle - request_fall < next_wait) begin
                    next_wait = ring_cycle - request_fall;
                end
            end
            if (waiting && acknowledge) begin
                probe_fail($sformatf("ring node: state %0d waits on a high acknowledge", access_state));
            end
            previous_request = request;
            previous_waiting = waiting;
        end
    end

    // =========================================================================
    // Figures
    // =========================================================================

    final begin
        $display("probe: node update count %0d to %0d over %0d child writes, bound %0d, parent word captured in the cycle after its read",
                 update_min, update_max, child_writes, NODE_UPDATE_BOUND);
        $display("probe: stage 2 took %0d to %0d cycles per codeword over %0d codewords, from the descriptor taken to the last leaf write",
                 stage_min, stage_max, stage_count);
        $display("probe: last leaf writes %0d to %0d cycles apart", leaf_interval_min, leaf_interval_max);
        $display("probe: %0d scans started in their slot, %0d late; %0d results %0d cycles after the scan, %0d held by the output stage",
                 scans_checked - scans_late, scans_late, results_checked, RESULT_AFTER_SCAN, results_held);
        $display("probe: scan start %0d to %0d cycles after the last leaf write, offset %0d; %0d scans waited for the scan before or a pick, %0d rankings for the load before, %0d loads held",
                 offset_min, offset_max, SCAN_OFFSET, scans_waited, rankings_waited, loads_held);
        $display("probe: %0d node words with Q1 of x degree 8 or more, %0d of them leaves, each choosing Q0 and failing the degree test",
                 high_words, high_leaves);
        $display("probe: count updates at least %0d cycles apart; ring acknowledge low at most %0d ring cycles after the request fell, next request wait at least %0d after it, %0d waits",
                 count_spacing, acknowledge_low, next_wait, waits_checked);
        if (margin_least == NO_MARGIN) begin
            $display("probe: symbol buffers: no slot overwritten after its read");
        end else begin
            $display("probe: symbol buffers: %0d reuses, %0d slots overwritten, least overwrite margin %0d cycles (n = %0d over n = %0d, 0 for a dropped codeword); %0d reuses waited for the handover, %0d by dropped codewords",
                     reuses, overwritten_slots, margin_least, margin_least_new, margin_least_old, reuses_waited, dropped_reuses);
        end
        foreach (length_least[length]) begin
            if (length != 0) begin
                $display("probe: symbol buffers: n = %0d over n = %0d: least margin %0d cycles over %0d reuses, %0d of them waited for the handover",
                         length, length, length_least[length], length_reuses[length],
                         length_waited.exists(length) ? length_waited[length] : 0);
            end
        end
        if (length_least.exists(0)) begin
            $display("probe: symbol buffers: a length over another: least margin %0d cycles (n = %0d over n = %0d) over %0d reuses, %0d of them waited for the handover",
                     length_least[0], length_new[0], length_old[0], length_reuses[0],
                     length_waited.exists(0) ? length_waited[0] : 0);
        end
        if (stream_size != 0) stream_report();
        $display("probe: streams: %0d codewords judged against the bound in %0d streams of 2 or more, %0d not judged; least slack %0d cycles (n = %0d, %s), %0d over the bound, %0d with a load after its slot",
                 judged_codewords, judged_streams, unjudged_codewords,
                 (bound_least_slack == NO_MARGIN) ? 0 : bound_least_slack, bound_least_at,
                 (bound_least_pair == 0) ? "first of its stream" : $sformatf("after n = %0d", bound_least_pair),
                 bound_exceeded, late_loads);
    end

endmodule

bind rsdec rsdec_probes u_probes (
    .clk               (u_interp.clk),
    .rst_n             (u_interp.rst_n),
    .ring_clk          (u_ring.clk),
    .ring_rst_n        (u_ring.rst_n),
    .descriptor_taken  (u_reenc.take),
    .memory_read       (u_node_ram.read_enable),
    .memory_write      (u_node_ram.write_enable),
    .memory_address    (u_node_ram.addr),
    .memory_write_data (u_node_ram.wdata),
    .memory_read_data  (u_node_ram.rdata),
    .capture_enable    (u_interp.capture_enable),
    .capture           (u_interp.node_rdata),
    .leaf_q1_bank0     (u_interp.leaf_q1[0]),
    .leaf_q1_bank1     (u_interp.leaf_q1[1]),
    .bank_release      (u_search.bank_release != 2'b00),
    .scan_start        (u_search.start),
    .front_valid       (u_search.front_valid),
    .front_last        (u_search.front_last),
    .pick_room         (u_search.inflight == 2'd0 || u_search.load_free),
    .pick_room_free    (u_search.load_free),
    .result_valid      (u_search.res_valid),
    .result_ready      (u_search.res_ready),
    .count_valid       (u_regs.cnt_valid),
    .access_state      (u_ring.state),
    .request           (u_ring.xfer_req),
    .acknowledge       (u_ring.acknowledge),
    .core_in_reset     (u_ring.core_in_reset),
    .buffer_write      ({u_sym_ram_3.write_enable, u_sym_ram_2.write_enable, u_sym_ram_1.write_enable, u_sym_ram_0.write_enable}),
    .buffer_write_address (sym_wr_addr),
    .buffer_read       ({u_sym_ram_3.read_enable, u_sym_ram_2.read_enable, u_sym_ram_1.read_enable, u_sym_ram_0.read_enable}),
    .buffer_read_address (sym_rd_addr),
    .read_length       (u_output.result_length),
    .frame_start       (u_input.pop & u_input.writes & u_input.head.start),
    .frame_complete    (u_input.pop & u_input.completes),
    .frame_buffer      (u_input.buffer),
    .frame_address     (u_input.write_address),
    .frame_waits       (u_input.writes & u_input.blocked),
    .frame_drop        (u_input.pop & u_input.writes
                        & ((u_input.head.start & (u_input.head.last | u_input.in_frame))
                           | (~u_input.head.start & u_input.in_frame & ~u_input.completes
                              & (u_input.at_last | u_input.head.last)))),
    .input_idle        (~u_input.in_frame & ~u_input.head_valid & ~u_input.spare_valid),
    .in_valid          (in_valid),
    .in_ready          (in_ready),
    .in_start          (in_start),
    .in_end            (in_end),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_start         (out_start),
    .out_end           (out_end)
);
