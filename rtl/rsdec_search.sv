// -----------------------------------------------------------------------------
// rsdec_search.sv  Root search: candidate loading, scan and pick
// -----------------------------------------------------------------------------

module rsdec_search #(
    parameter int N_EVAL = 4
) (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_en,

    // bank handover
    input  logic [1:0]      bank_full,
    output logic [1:0]      bank_release,
    output logic            sd_bank,
    input  logic [3:0]      sd_chan,
    input  logic [7:0]      sd_length,
    input  logic            sd_enable,
    input  logic [1:0]      sd_buffer,
    input  logic [4*8-1:0]  sd_tree_pos,
    input  logic [4*6-1:0]  sd_tree_rel,
    input  logic [4*8-1:0]  sd_tree_y_second,
    input  logic [16*8-1:0] sd_u_pos,
    input  logic [16*8-1:0] sd_u_y_hard,
    input  logic [16*8-1:0] sd_lambda_x,
    input  logic [15:0]     sd_leaf_q1,

    // node memory reads
    output logic            search_rd_req,
    output logic [5:0]      search_rd_addr,
    input  logic            search_rd_grant,
    input  logic [383:0]    node_rdata,

    // result descriptor
    output logic            res_valid,
    input  logic            res_ready,
    output logic [3:0]      res_chan,
    output logic [7:0]      res_length,
    output logic            res_enable,
    output logic [1:0]      res_buffer,
    output logic            res_fail,
    output logic [3:0]      res_tv,
    output logic [4*8-1:0]  res_tree_pos,
    output logic [3:0]      res_count,
    output logic [8*8-1:0]  res_pos,
    output logic [8*8-1:0]  res_value
);

    localparam logic [4:0] FIRST_LEAF     = 5'd15;
    localparam int         MAX_DEGREE     = 8;
    localparam int         RESULT_LATENCY = 67;

    // Every scan starts SCAN_OFFSET cycles after its last leaf write, the
    // longest load: the ranking, 16 reads two cycles apart and the degree test
    // of the last leaf. A fixed offset keeps the results periodic at full rate
    // whatever the number of reads a codeword needs.
    localparam int         SCAN_OFFSET    = 56;

    typedef enum logic [1:0] {
        LOAD_IDLE,
        LOAD_RANK,
        LOAD_WAIT,
        LOAD_READ
    } load_state_t;

    function automatic logic [4:0] degree_of(input logic [12*8-1:0] polynomial);
        logic [4:0] found;
        found = 5'd0;
        for (int k = 0; k < 12; k++) begin
            if (polynomial[8*k +: 8] != 8'h00) begin
                found = {1'b1, 4'(k)};
            end
        end
        return found;
    endfunction

    // -------------------------------------------------------------------------
    // Load sequence: rank, wait for a free shadow set, read leaves, release
    // -------------------------------------------------------------------------

    load_state_t load_state;
    logic        shadow_full;
    logic        rank_start;
    logic        rank_busy;
    logic        read_begin;
    logic        read_done;
    logic        arrive_valid;
    logic        passed_valid;

    assign rank_start = (load_state == LOAD_IDLE) && bank_full[sd_bank];
    assign read_begin = (load_state == LOAD_WAIT) && !shadow_full;
    assign read_done  = (load_state == LOAD_READ) && !search_rd_req && !arrive_valid && !passed_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_state <= LOAD_IDLE;
        end else begin
            case (load_state)
                LOAD_IDLE: if (rank_start) load_state <= LOAD_RANK;
                LOAD_RANK: if (!rank_busy) load_state <= LOAD_WAIT;
                LOAD_WAIT: if (read_begin) load_state <= LOAD_READ;
                LOAD_READ: if (read_done)  load_state <= LOAD_IDLE;
                default:   load_state <= LOAD_IDLE;
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sd_bank      <= 1'b0;
            bank_release <= 2'b00;
        end else begin
            bank_release <= read_done ? (sd_bank ? 2'b10 : 2'b01) : 2'b00;
            if (read_done) begin
                sd_bank <= ~sd_bank;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Scan schedule
    // -------------------------------------------------------------------------

    // The count starts with the ranking, one cycle after the last leaf write,
    // and passes to the shadow set at the end of the load, so the loader can
    // take the next bank while the set still waits for its start. A load that
    // the engine or a full shadow set held past the offset leaves a count of
    // zero, and its scan starts as soon as the front allows.
    localparam logic [5:0] SCHEDULE_COUNT = 6'(SCAN_OFFSET - 2);

    logic       load_count_clock;
    logic       shadow_count_clock;
    logic [5:0] load_countdown;
    logic [5:0] shadow_countdown;

    // Open in reset, as a reset that starts low gives no edge
    rsdec_clock_gate u_load_count_gate (
        .clk         (clk),
        .enable      (rank_start | (load_countdown != 6'd0) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (load_count_clock)
    );

    rsdec_clock_gate u_shadow_count_gate (
        .clk         (clk),
        .enable      (read_done | (shadow_countdown != 6'd0) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (shadow_count_clock)
    );

    always_ff @(posedge load_count_clock or negedge rst_n) begin
        if (!rst_n) begin
            load_countdown <= 6'd0;
        end else if (rank_start) begin
            load_countdown <= SCHEDULE_COUNT;
        end else if (load_countdown != 6'd0) begin
            load_countdown <= load_countdown - 6'd1;
        end
    end

    always_ff @(posedge shadow_count_clock or negedge rst_n) begin
        if (!rst_n) begin
            shadow_countdown <= 6'd0;
        end else if (read_done && load_countdown != 6'd0) begin
            shadow_countdown <= load_countdown - 6'd1;
        end else if (read_done) begin
            shadow_countdown <= 6'd0;
        end else if (shadow_countdown != 6'd0) begin
            shadow_countdown <= shadow_countdown - 6'd1;
        end
    end

    // -------------------------------------------------------------------------
    // Ranking
    // -------------------------------------------------------------------------

    logic [4:0] read_index;
    logic [4:0] read_index_next;
    logic [3:0] rank_tv;

    rsdec_search_rank u_rank (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .start      (rank_start),
        .tree_rel   (sd_tree_rel),
        .busy       (rank_busy),
        .rank_index (read_index_next[3:0]),
        .rank_tv    (rank_tv)
    );

    // -------------------------------------------------------------------------
    // Leaf reads in rank order; the engine may hold off any request
    // -------------------------------------------------------------------------

    logic [2:0] loaded_count;
    logic [3:0] write_index;
    logic       enough;
    logic [3:0] read_tv;

    assign write_index     = {1'b0, loaded_count} + 4'(passed_valid);
    assign enough          = !read_begin && write_index >= 4'(N_EVAL);
    assign read_index_next = read_begin ? 5'd0 : read_index + 5'(search_rd_grant);

    logic read_clock;

    rsdec_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_begin | (load_state == LOAD_READ) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (read_clock)
    );

    always_ff @(posedge read_clock or negedge rst_n) begin
        if (!rst_n) begin
            read_index     <= 5'd0;
            read_tv        <= 4'd0;
            search_rd_req  <= 1'b0;
            search_rd_addr <= 6'd0;
        end else if (read_begin || load_state == LOAD_READ) begin
            read_index     <= read_index_next;
            read_tv        <= rank_tv;
            search_rd_req  <= !read_index_next[4] && !enough;
            search_rd_addr <= {sd_bank, FIRST_LEAF + {1'b0, rank_tv}};
        end
    end

    // -------------------------------------------------------------------------
    // Degree test on the arriving leaf
    // -------------------------------------------------------------------------

    logic            arrive_q1;
    logic [3:0]      arrive_tv;
    logic [12*8-1:0] chosen_q0;
    logic [12*8-1:0] chosen_q1;
    logic [4:0]      degree0;
    logic [4:0]      degree1;
    logic            pass;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arrive_valid <= 1'b0;
            arrive_tv    <= 4'd0;
            arrive_q1    <= 1'b0;
        end else begin
            arrive_valid <= search_rd_grant;
            arrive_tv    <= read_tv;
            arrive_q1    <= sd_leaf_q1[read_tv];
        end
    end

    always_comb begin
        for (int k = 0; k < 12; k++) begin
            chosen_q0[8*k +: 8] = arrive_q1 ? node_rdata[32*k + 16 +: 8] : node_rdata[32*k +: 8];
            chosen_q1[8*k +: 8] = arrive_q1 ? node_rdata[32*k + 24 +: 8] : node_rdata[32*k + 8 +: 8];
        end
    end

    assign degree0 = degree_of(chosen_q0);
    assign degree1 = degree_of(chosen_q1);
    assign pass    = degree1[4]
                  && degree1[3:0] <= 4'(MAX_DEGREE)
                  && (!degree0[4] || degree0[3:0] < degree1[3:0]);

    logic [3:0] passed_tv;
    logic [3:0] passed_degree;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            passed_valid <= 1'b0;
        end else begin
            passed_valid <= arrive_valid && pass;
        end
    end

    always_ff @(posedge clk) begin
        passed_tv     <= arrive_tv;
        passed_degree <= degree1[3:0];
    end

    // Every arriving leaf is written into the next free shadow set and marked
    // loaded one cycle later if it passed, so the test is off the write path.
    logic loaded_clock;

    rsdec_clock_gate u_loaded_gate (
        .clk         (clk),
        .enable      (read_begin | (passed_valid && loaded_count < 3'(N_EVAL)) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (loaded_clock)
    );

    always_ff @(posedge loaded_clock or negedge rst_n) begin
        if (!rst_n) begin
            loaded_count <= 3'd0;
        end else if (read_begin) begin
            loaded_count <= 3'd0;
        end else if (passed_valid && loaded_count < 3'(N_EVAL)) begin
            loaded_count <= loaded_count + 3'd1;
        end
    end

    logic [135:0] shadow_data;

    assign shadow_data = {chosen_q1[9*8-1:0], chosen_q0[8*8-1:0]};

    // -------------------------------------------------------------------------
    // Shadow descriptor
    // -------------------------------------------------------------------------

    logic            descriptor_clock;
    logic [3:0]      shadow_chan;
    logic [7:0]      shadow_length;
    logic            shadow_enable;
    logic [1:0]      shadow_buffer;
    logic [4*8-1:0]  shadow_tree_pos;
    logic [4*8-1:0]  shadow_tree_y_second;
    logic [16*8-1:0] shadow_u_pos;
    logic [16*8-1:0] shadow_u_y_hard;
    logic [16*8-1:0] shadow_lambda_x;

    rsdec_clock_gate u_descriptor_gate (
        .clk         (clk),
        .enable      (read_begin),
        .test_enable (scan_en),
        .gated_clk   (descriptor_clock)
    );

    always_ff @(posedge descriptor_clock) begin
        shadow_chan          <= sd_chan;
        shadow_length        <= sd_length;
        shadow_enable        <= sd_enable;
        shadow_buffer        <= sd_buffer;
        shadow_tree_pos      <= sd_tree_pos;
        shadow_tree_y_second <= sd_tree_y_second;
        shadow_u_pos         <= sd_u_pos;
        shadow_u_y_hard      <= sd_u_y_hard;
        shadow_lambda_x      <= sd_lambda_x;
    end

    // -------------------------------------------------------------------------
    // Scan front: one position per cycle, next codeword without a gap
    // -------------------------------------------------------------------------

    logic       front_valid;
    logic       front_last;
    logic [7:0] front_position;
    logic [7:0] front_final;
    logic       start;
    logic       start_1;
    logic       start_2;
    logic [1:0] inflight;
    logic       stage_valid;
    logic       stage_last;
    logic       load_free;
    logic       picked;

    // A codeword still waiting for its pick is copied out at the latest two
    // cycles after the next start, before the first root of the next one.
    assign start = shadow_full
                && shadow_countdown == 6'd0
                && (!front_valid || front_last)
                && (inflight == 2'd0 || load_free);

    logic front_clock;
    logic final_clock;

    rsdec_clock_gate u_front_gate (
        .clk         (clk),
        .enable      (start | front_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (front_clock)
    );

    rsdec_clock_gate u_final_gate (
        .clk         (clk),
        .enable      (start | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (final_clock)
    );

    always_ff @(posedge final_clock or negedge rst_n) begin
        if (!rst_n) begin
            front_final <= 8'd0;
        end else if (start) begin
            front_final <= shadow_length - 8'd1;
        end
    end

    always_ff @(posedge front_clock or negedge rst_n) begin
        if (!rst_n) begin
            front_valid    <= 1'b0;
            front_last     <= 1'b0;
            front_position <= 8'd0;
        end else if (start) begin
            front_valid    <= 1'b1;
            front_last     <= (shadow_length == 8'd1);
            front_position <= 8'd0;
        end else if (front_valid) begin
            front_valid    <= !front_last;
            front_last     <= (front_position + 8'd1 == front_final);
            front_position <= front_position + 8'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_1     <= 1'b0;
            start_2     <= 1'b0;
            stage_valid <= 1'b0;
            stage_last  <= 1'b0;
            inflight    <= 2'd0;
            shadow_full <= 1'b0;
        end else begin
            start_1     <= start;
            start_2     <= start_1;
            stage_valid <= front_valid;
            stage_last  <= front_valid && front_last;
            inflight    <= inflight + 2'(start) - 2'(picked);
            if (read_done) begin
                shadow_full <= 1'b1;
            end else if (start_2) begin
                shadow_full <= 1'b0;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Shared locator unit
    // -------------------------------------------------------------------------

    logic [7:0] stage_position;
    logic       stage_in_u;
    logic [7:0] stage_y_hard;
    logic [7:0] stage_y_second;
    logic [3:0] stage_tree_match;
    logic [7:0] stage_denominator;

    rsdec_search_locator u_locator (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .scan_load          (start),
        .scan_step          (front_valid),
        .stage_load         (start_1 | stage_valid),
        .position           (front_position),
        .load_lambda_x      (shadow_lambda_x),
        .load_u_pos         (shadow_u_pos),
        .load_u_y_hard      (shadow_u_y_hard),
        .load_tree_pos      (shadow_tree_pos),
        .load_tree_y_second (shadow_tree_y_second),
        .stage_position     (stage_position),
        .stage_in_u         (stage_in_u),
        .stage_y_hard       (stage_y_hard),
        .stage_y_second     (stage_y_second),
        .stage_tree_match   (stage_tree_match),
        .stage_denominator  (stage_denominator)
    );

    // -------------------------------------------------------------------------
    // Evaluators, evaluator 0 holding the best ranked candidate
    // -------------------------------------------------------------------------

    logic [N_EVAL-1:0]    candidate_active;
    logic [N_EVAL-1:0]    candidate_root_found;
    logic [N_EVAL*4-1:0]  candidate_tv;
    logic [N_EVAL*4-1:0]  candidate_degree;
    logic [N_EVAL*4-1:0]  candidate_root_count;
    logic [N_EVAL*64-1:0] candidate_position;
    logic [N_EVAL*64-1:0] candidate_numerator;
    logic [N_EVAL*64-1:0] candidate_denominator;

    for (genvar e = 0; e < N_EVAL; e++) begin : g_eval
        rsdec_eval u_eval (
            .clk                (clk),
            .rst_n              (rst_n),
            .scan_en            (scan_en),
            .shadow_write       (arrive_valid && write_index == 4'(e)),
            .shadow_data        (shadow_data),
            .shadow_clear       (read_begin),
            .shadow_meta_write  (passed_valid && loaded_count == 3'(e)),
            .shadow_meta_tv     (passed_tv),
            .shadow_meta_degree (passed_degree),
            .scan_load          (start),
            .scan_step          (front_valid),
            .meta_load          (start_1),
            .stage_valid        (stage_valid),
            .stage_position     (stage_position),
            .stage_in_u         (stage_in_u),
            .stage_y_hard       (stage_y_hard),
            .stage_y_second     (stage_y_second),
            .stage_tree_match   (stage_tree_match),
            .stage_denominator  (stage_denominator),
            .active             (candidate_active[e]),
            .tv                 (candidate_tv[4*e +: 4]),
            .degree             (candidate_degree[4*e +: 4]),
            .root_count         (candidate_root_count[4*e +: 4]),
            .root_found         (candidate_root_found[e]),
            .root_position      (candidate_position[64*e +: 64]),
            .root_numerator     (candidate_numerator[64*e +: 64]),
            .root_denominator   (candidate_denominator[64*e +: 64])
        );
    end

    // -------------------------------------------------------------------------
    // Pick and result descriptor
    // -------------------------------------------------------------------------

    rsdec_search_result #(
        .N_EVAL (N_EVAL)
    ) u_result (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .scan_en               (scan_en),
        .select_valid          (stage_valid && stage_last),
        .candidate_active      (candidate_active),
        .candidate_root_found  (candidate_root_found),
        .candidate_tv          (candidate_tv),
        .candidate_degree      (candidate_degree),
        .candidate_root_count  (candidate_root_count),
        .candidate_position    (candidate_position),
        .candidate_numerator   (candidate_numerator),
        .candidate_denominator (candidate_denominator),
        .meta_load             (start_2),
        .meta_chan             (shadow_chan),
        .meta_length           (shadow_length),
        .meta_enable           (shadow_enable),
        .meta_buffer           (shadow_buffer),
        .meta_tree_pos         (shadow_tree_pos),
        .load_free             (load_free),
        .picked                (picked),
        .res_valid             (res_valid),
        .res_ready             (res_ready),
        .res_chan              (res_chan),
        .res_length            (res_length),
        .res_enable            (res_enable),
        .res_buffer            (res_buffer),
        .res_fail              (res_fail),
        .res_tv                (res_tv),
        .res_tree_pos          (res_tree_pos),
        .res_count             (res_count),
        .res_pos               (res_pos),
        .res_value             (res_value)
    );

`ifndef SYNTHESIS
    // Checks begin at the first reset, because rst_n can power up high. The
    // flag is two-state, so it starts at 0 also from a random start.
    bit reset_seen;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    // read data arrives only for reads of this load
    arrival_in_read : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
        arrive_valid |-> load_state == LOAD_READ);

    // a waiting request keeps its address
    request_held : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
        search_rd_req && !search_rd_grant |=> $stable(search_rd_addr));

    // Only a result still held by the output stage, or the finish of the one
    // before, delays a pick past its slot two cycles after the last position.
    // From a pick in its slot, res_valid rises at one fixed count and no other.
    logic       pick_slot;
    logic [7:0] result_age;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pick_slot  <= 1'b0;
            result_age <= 8'd0;
        end else begin
            pick_slot  <= stage_valid && stage_last;
            if (picked) begin
                result_age <= pick_slot ? 8'd3 : 8'd0;
            end else if (result_age != 8'd0 && result_age != 8'hff) begin
                result_age <= result_age + 8'd1;
            end
        end
    end

    result_latency : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
        result_age != 8'd0 |-> $rose(res_valid) == (result_age == 8'(RESULT_LATENCY)));

    // Ages from the last leaf write, the cycle before bank_full rises. A load
    // is on time when its ranking starts as the bank turns full, and it may
    // end late only when the engine holds off a read or the shadow set is
    // still full.
    logic [7:0] bank_age [2];
    logic [7:0] shadow_age;
    logic       ranked_on_time;
    logic       shadow_on_time;
    logic       request_open;
    logic       read_held;
    logic       load_delayed;

    assign read_held = request_open && !search_rd_grant;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_age[0]    <= 8'd1;
            bank_age[1]    <= 8'd1;
            shadow_age     <= 8'hff;
            ranked_on_time <= 1'b0;
            shadow_on_time <= 1'b0;
            request_open   <= 1'b0;
            load_delayed   <= 1'b0;
        end else begin
            for (int b = 0; b < 2; b++) begin
                if (!bank_full[b]) begin
                    bank_age[b] <= 8'd1;
                end else if (bank_age[b] != 8'hff) begin
                    bank_age[b] <= bank_age[b] + 8'd1;
                end
            end

            if (read_done && bank_age[sd_bank] != 8'hff) begin
                shadow_age <= bank_age[sd_bank] + 8'd1;
            end else if (read_done) begin
                shadow_age <= 8'hff;
            end else if (shadow_age != 8'hff) begin
                shadow_age <= shadow_age + 8'd1;
            end

            request_open <= search_rd_req && !search_rd_grant;
            if (rank_start) begin
                ranked_on_time <= (bank_age[sd_bank] == 8'd1);
                load_delayed   <= 1'b0;
            end else if (read_held || (load_state == LOAD_WAIT && shadow_full)) begin
                load_delayed <= 1'b1;
            end
            if (read_done) begin
                shadow_on_time <= ranked_on_time;
            end
        end
    end

    // a load that nothing delays ends in time for its scan slot
    load_in_offset : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
        read_done && ranked_on_time && !load_delayed |-> bank_age[sd_bank] < 8'(SCAN_OFFSET));

    // no scan starts before its slot
    scan_not_early : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
        start |-> shadow_age >= 8'(SCAN_OFFSET));

    // a scan loaded on time starts in its slot when the front is free by then
    scan_on_schedule : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
        shadow_full && shadow_on_time && shadow_age == 8'(SCAN_OFFSET)
        && (!front_valid || front_last) && (inflight == 2'd0 || load_free) |-> start);
`endif

endmodule
