// -----------------------------------------------------------------------------
// rsdec_search_rank.sv  Test vector ranking by cost and index
// -----------------------------------------------------------------------------

module rsdec_search_rank (
    input  logic           clk,
    input  logic           rst_n,
    input  logic           scan_en,

    input  logic           start,
    input  logic [4*6-1:0] tree_rel,
    output logic           busy,

    input  logic [3:0]     rank_index,
    output logic [3:0]     rank_tv
);

    // -------------------------------------------------------------------------
    // Reliabilities, held for the whole ranking
    // -------------------------------------------------------------------------

    logic           rel_clock;
    logic [4*6-1:0] rel;

    rsdec_clock_gate u_rel_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (rel_clock)
    );

    always_ff @(posedge rel_clock) begin
        rel <= tree_rel;
    end

    // -------------------------------------------------------------------------
    // Costs: bits 3:2 of t select levels 0 and 1, bits 1:0 levels 2 and 3
    // -------------------------------------------------------------------------

    logic [6:0] high_sum [4];
    logic [6:0] low_sum [4];
    logic [7:0] cost [16];

    assign high_sum[0] = 7'd0;
    assign high_sum[1] = {1'b0, rel[6 +: 6]};
    assign high_sum[2] = {1'b0, rel[0 +: 6]};
    assign high_sum[3] = {1'b0, rel[0 +: 6]} + {1'b0, rel[6 +: 6]};
    assign low_sum[0]  = 7'd0;
    assign low_sum[1]  = {1'b0, rel[18 +: 6]};
    assign low_sum[2]  = {1'b0, rel[12 +: 6]};
    assign low_sum[3]  = {1'b0, rel[12 +: 6]} + {1'b0, rel[18 +: 6]};

    for (genvar s = 0; s < 16; s++) begin : g_cost
        assign cost[s] = {1'b0, high_sum[s / 4]} + {1'b0, low_sum[s % 4]};
    end

    // -------------------------------------------------------------------------
    // Probe stage: which test vectors rank ahead of probe p
    // -------------------------------------------------------------------------

    logic        probing;
    logic [3:0]  probe;
    logic [7:0]  probe_cost;
    logic [15:0] ahead;

    assign probe_cost = {1'b0, high_sum[probe[3:2]]} + {1'b0, low_sum[probe[1:0]]};

    always_comb begin
        for (int s = 0; s < 16; s++) begin
            ahead[s] = (cost[s] < probe_cost) || (cost[s] == probe_cost && 4'(s) < probe);
        end
    end

    logic probe_clock;

    // Open in reset, as a reset that starts low gives no edge
    rsdec_clock_gate u_probe_gate (
        .clk         (clk),
        .enable      (start | probing | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (probe_clock)
    );

    always_ff @(posedge probe_clock or negedge rst_n) begin
        if (!rst_n) begin
            probing <= 1'b0;
            probe   <= 4'd0;
        end else if (start) begin
            probing <= 1'b1;
            probe   <= 4'd0;
        end else if (probing) begin
            probing <= (probe != 4'd15);
            probe   <= probe + 4'd1;
        end
    end

    // -------------------------------------------------------------------------
    // Count stage: the probe's rank addresses the order table
    // -------------------------------------------------------------------------

    logic        counting;
    logic [3:0]  counted_tv;
    logic [15:0] counted_ahead;
    logic [3:0]  rank;
    logic [3:0]  order [16];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            counting <= 1'b0;
        end else begin
            counting <= probing;
        end
    end

    logic counted_clock;

    // The probe and the reliabilities change only at edges where start or
    // probing is set, so the count stage reloads only in the cycle after,
    // when probing or counting is set. Open in reset, as the probe resets.
    rsdec_clock_gate u_counted_gate (
        .clk         (clk),
        .enable      (probing | counting | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (counted_clock)
    );

    always_ff @(posedge counted_clock) begin
        counted_tv     <= probe;
        counted_ahead <= ahead;
    end

    always_comb begin
        rank = 4'd0;
        for (int s = 0; s < 16; s++) begin
            rank = rank + 4'(counted_ahead[s]);
        end
    end

    logic order_clock;

    rsdec_clock_gate u_order_gate (
        .clk         (clk),
        .enable      (counting),
        .test_enable (scan_en),
        .gated_clk   (order_clock)
    );

    for (genvar r = 0; r < 16; r++) begin : g_order
        always_ff @(posedge order_clock) begin
            if (counting && rank == 4'(r)) begin
                order[r] <= counted_tv;
            end
        end
    end

    assign busy    = start | probing | counting;
    assign rank_tv = order[rank_index];

endmodule
