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
    input logic         core_in_reset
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
    .core_in_reset     (u_ring.core_in_reset)
);
