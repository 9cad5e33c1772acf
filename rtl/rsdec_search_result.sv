// -----------------------------------------------------------------------------
// rsdec_search_result.sv  Candidate pick, result register and error values
// -----------------------------------------------------------------------------

module rsdec_search_result #(
    parameter int N_EVAL = 4
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,

    // evaluators, in the cycle of the last position's roots
    input  logic                  select_valid,
    input  logic [N_EVAL-1:0]     candidate_active,
    input  logic [N_EVAL-1:0]     candidate_root_found,
    input  logic [N_EVAL*4-1:0]   candidate_tv,
    input  logic [N_EVAL*4-1:0]   candidate_degree,
    input  logic [N_EVAL*4-1:0]   candidate_root_count,
    input  logic [N_EVAL*64-1:0]  candidate_position,
    input  logic [N_EVAL*64-1:0]  candidate_numerator,
    input  logic [N_EVAL*64-1:0]  candidate_denominator,

    // descriptor fields of the codeword being picked
    input  logic                  meta_load,
    input  logic [3:0]            meta_chan,
    input  logic [7:0]            meta_length,
    input  logic                  meta_enable,
    input  logic [1:0]            meta_buffer,
    input  logic [4*8-1:0]        meta_tree_pos,

    output logic                  load_free,
    output logic                  picked,

    // result descriptor
    output logic                  res_valid,
    input  logic                  res_ready,
    output logic [3:0]            res_chan,
    output logic [7:0]            res_length,
    output logic                  res_enable,
    output logic [1:0]            res_buffer,
    output logic                  res_fail,
    output logic [3:0]            res_tv,
    output logic [4*8-1:0]        res_tree_pos,
    output logic [3:0]            res_count,
    output logic [8*8-1:0]        res_pos,
    output logic [8*8-1:0]        res_value
);

    // -------------------------------------------------------------------------
    // Descriptor fields
    // -------------------------------------------------------------------------

    logic           meta_clock;
    logic [3:0]     held_chan;
    logic [7:0]     held_length;
    logic           held_enable;
    logic [1:0]     held_buffer;
    logic [4*8-1:0] held_tree_pos;

    rsdec_clock_gate u_meta_gate (
        .clk         (clk),
        .enable      (meta_load),
        .test_enable (scan_en),
        .gated_clk   (meta_clock)
    );

    always_ff @(posedge meta_clock) begin
        held_chan     <= meta_chan;
        held_length   <= meta_length;
        held_enable   <= meta_enable;
        held_buffer   <= meta_buffer;
        held_tree_pos <= meta_tree_pos;
    end

    // -------------------------------------------------------------------------
    // Selection: first valid candidate in rank order
    // -------------------------------------------------------------------------

    logic [N_EVAL-1:0] valid;
    logic [N_EVAL-1:0] first_valid;
    logic [3:0]        chosen_tv;
    logic [3:0]        chosen_count;

    always_comb begin
        for (int e = 0; e < N_EVAL; e++) begin
            valid[e] = candidate_active[e]
                     && candidate_root_count[4*e +: 4] + 4'(candidate_root_found[e]) == candidate_degree[4*e +: 4];
        end
    end

    always_comb begin
        first_valid  = '0;
        chosen_tv    = 4'd0;
        chosen_count = 4'd0;
        for (int e = N_EVAL - 1; e >= 0; e--) begin
            if (valid[e]) begin
                first_valid    = '0;
                first_valid[e] = 1'b1;
                chosen_tv      = candidate_tv[4*e +: 4];
                chosen_count   = candidate_degree[4*e +: 4];
            end
        end
    end

    logic              pick_pending;
    logic [N_EVAL-1:0] pick_select;
    logic [3:0]        pick_tv;
    logic [3:0]        pick_count;
    logic              pick_fail;

    logic pick_clock;

    // Open in reset, as a reset that starts low gives no edge
    rsdec_clock_gate u_pick_gate (
        .clk         (clk),
        .enable      (select_valid | picked | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (pick_clock)
    );

    always_ff @(posedge pick_clock or negedge rst_n) begin
        if (!rst_n) begin
            pick_pending <= 1'b0;
            pick_select  <= '0;
            pick_tv      <= 4'd0;
            pick_count   <= 4'd0;
            pick_fail    <= 1'b0;
        end else if (select_valid) begin
            pick_pending <= 1'b1;
            pick_select  <= first_valid;
            pick_tv      <= chosen_tv;
            pick_count   <= chosen_count;
            pick_fail    <= ~|valid;
        end else if (picked) begin
            pick_pending <= 1'b0;
        end
    end

    // -------------------------------------------------------------------------
    // Copy of the chosen root list, unused entries zero
    // -------------------------------------------------------------------------

    logic [7:0] copy_position [8];
    logic [7:0] copy_numerator [8];
    logic [7:0] copy_denominator [8];

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            copy_position[i]    = 8'h00;
            copy_numerator[i]   = 8'h00;
            copy_denominator[i] = 8'h00;
            for (int e = 0; e < N_EVAL; e++) begin
                if (pick_select[e] && 4'(i) < pick_count) begin
                    copy_position[i]    = copy_position[i] | candidate_position[64*e + 8*i +: 8];
                    copy_numerator[i]   = copy_numerator[i] | candidate_numerator[64*e + 8*i +: 8];
                    copy_denominator[i] = copy_denominator[i] | candidate_denominator[64*e + 8*i +: 8];
                end
            end
        end
    end

    logic processing;

    assign load_free = !processing && (!res_valid || res_ready);
    assign picked    = pick_pending && load_free;

    logic       result_clock;
    logic [7:0] res_denominator [8];
    logic [7:0] value [8];

    rsdec_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (picked),
        .test_enable (scan_en),
        .gated_clk   (result_clock)
    );

    always_ff @(posedge result_clock) begin
        res_chan     <= held_chan;
        res_length   <= held_length;
        res_enable   <= held_enable;
        res_buffer   <= held_buffer;
        res_tree_pos <= held_tree_pos;
        res_fail     <= pick_fail;
        res_tv       <= pick_tv;
        res_count    <= pick_count;
        for (int i = 0; i < 8; i++) begin
            res_pos[8*i +: 8]  <= copy_position[i];
            res_denominator[i] <= copy_denominator[i];
        end
    end

    // -------------------------------------------------------------------------
    // Error values: numerator * denominator^254, one root every 8 cycles
    // -------------------------------------------------------------------------

    // The finish always runs through all eight root slots, so res_valid follows
    // every pick by the same 65 cycles and the output stage sees one result
    // every n cycles at full rate. Slots beyond the count hold zero, which the
    // finish keeps.
    logic [2:0] root_index;
    logic [2:0] step;
    logic [7:0] product;
    logic [7:0] power;
    logic [7:0] square_input;
    logic [7:0] squared;
    logic [7:0] multiplied;
    logic       last_step;

    assign square_input = (step == 3'd0) ? res_denominator[root_index] : power;
    assign last_step    = processing && step == 3'd7;

    gf_square u_square (
        .a      (square_input),
        .square (squared)
    );

    gf_mul u_multiply (
        .a       (product),
        .b       (power),
        .product (multiplied)
    );

    logic finish_clock;
    logic step_clock;

    rsdec_clock_gate u_finish_gate (
        .clk         (clk),
        .enable      (processing),
        .test_enable (scan_en),
        .gated_clk   (finish_clock)
    );

    always_ff @(posedge finish_clock) begin
        if (processing) begin
            product <= (step == 3'd0) ? value[root_index] : multiplied;
            power   <= squared;
        end
    end

    rsdec_clock_gate u_step_gate (
        .clk         (clk),
        .enable      (picked | processing | (res_valid & res_ready) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (step_clock)
    );

    always_ff @(posedge step_clock or negedge rst_n) begin
        if (!rst_n) begin
            processing <= 1'b0;
            res_valid  <= 1'b0;
            root_index <= 3'd0;
            step       <= 3'd0;
        end else if (picked) begin
            processing <= 1'b1;
            res_valid  <= 1'b0;
            root_index <= 3'd0;
            step       <= 3'd0;
        end else if (processing) begin
            step <= step + 3'd1;
            if (last_step) begin
                root_index <= root_index + 3'd1;
                if (root_index == 3'd7) begin
                    processing <= 1'b0;
                    res_valid  <= 1'b1;
                end
            end
        end else if (res_valid && res_ready) begin
            res_valid <= 1'b0;
        end
    end

    for (genvar i = 0; i < 8; i++) begin : g_value
        logic       value_clock;
        logic [7:0] value_held;

        rsdec_clock_gate u_value_gate (
            .clk         (clk),
            .enable      (picked || (last_step && root_index == 3'(i))),
            .test_enable (scan_en),
            .gated_clk   (value_clock)
        );

        always_ff @(posedge value_clock) begin
            value_held <= picked ? copy_numerator[i] : multiplied;
        end

        assign value[i]            = value_held;
        assign res_value[8*i +: 8] = value_held;
    end

`ifndef SYNTHESIS
    // Checks begin at the first reset, because rst_n can power up high. The
    // flag is two-state, so it starts at 0 also from a random start.
    bit reset_seen;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    // the start rule leaves room for every pick before the next one is due
    pick_not_overrun : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
        select_valid |-> !pick_pending || picked);
`endif

endmodule
