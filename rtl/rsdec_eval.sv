// -----------------------------------------------------------------------------
// rsdec_eval.sv  Candidate evaluator: root scan and error value terms
// -----------------------------------------------------------------------------

module rsdec_eval (
    input  logic           clk,
    input  logic           rst_n,
    input  logic           scan_en,

    // shadow set
    input  logic           shadow_write,
    input  logic [135:0]   shadow_data,
    input  logic           shadow_clear,
    input  logic           shadow_meta_write,
    input  logic [3:0]     shadow_meta_tv,
    input  logic [3:0]     shadow_meta_degree,

    // scan control
    input  logic           scan_load,
    input  logic           scan_step,
    input  logic           meta_load,

    // shared locator stage
    input  logic           stage_valid,
    input  logic [7:0]     stage_position,
    input  logic           stage_in_u,
    input  logic [7:0]     stage_y_hard,
    input  logic [7:0]     stage_y_second,
    input  logic [3:0]     stage_tree_match,
    input  logic [7:0]     stage_denominator,

    // candidate state and roots
    output logic           active,
    output logic [3:0]     tv,
    output logic [3:0]     degree,
    output logic [3:0]     root_count,
    output logic           root_found,
    output logic [8*8-1:0] root_position,
    output logic [8*8-1:0] root_numerator,
    output logic [8*8-1:0] root_denominator
);

    // q0c coefficients 0 to 7 are terms 0 to 7, q1c coefficients 0 to 8 are terms 8 to 16
    localparam int TERMS    = 17;
    localparam int Q1_FIRST = 8;

    function automatic logic [7:0] alpha_power(input int exponent);
        logic [7:0] value;
        value = 8'h01;
        for (int i = 0; i < exponent; i++) begin
            value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1d : 8'h00);
        end
        return value;
    endfunction

    // -------------------------------------------------------------------------
    // Shadow set
    // -------------------------------------------------------------------------

    logic         shadow_clock;
    logic [135:0] shadow_set;
    logic         shadow_active;
    logic [3:0]   shadow_tv;
    logic [3:0]   shadow_degree;

    rsdec_clock_gate u_shadow_gate (
        .clk         (clk),
        .enable      (shadow_write),
        .test_enable (scan_en),
        .gated_clk   (shadow_clock)
    );

    always_ff @(posedge shadow_clock) begin
        shadow_set <= shadow_data;
    end

    logic shadow_meta_clock;

    // Open in reset, as a reset that starts low gives no edge
    rsdec_clock_gate u_shadow_meta_gate (
        .clk         (clk),
        .enable      (shadow_clear | shadow_meta_write | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (shadow_meta_clock)
    );

    always_ff @(posedge shadow_meta_clock or negedge rst_n) begin
        if (!rst_n) begin
            shadow_active <= 1'b0;
            shadow_tv     <= 4'd0;
            shadow_degree <= 4'd0;
        end else if (shadow_clear) begin
            shadow_active <= 1'b0;
        end else if (shadow_meta_write) begin
            shadow_active <= 1'b1;
            shadow_tv     <= shadow_meta_tv;
            shadow_degree <= shadow_meta_degree;
        end
    end

    // -------------------------------------------------------------------------
    // Working set: term k of each polynomial steps by alpha^k per position
    // -------------------------------------------------------------------------

    logic       working_clock;
    logic [7:0] term [TERMS];
    logic [7:0] stepped [TERMS];

    rsdec_clock_gate u_working_gate (
        .clk         (clk),
        .enable      (scan_load | scan_step),
        .test_enable (scan_en),
        .gated_clk   (working_clock)
    );

    for (genvar k = 0; k < TERMS; k++) begin : g_term
        localparam int POWER = (k < Q1_FIRST) ? k : k - Q1_FIRST;

        gf_mul u_step (
            .a       (term[k]),
            .b       (alpha_power(POWER)),
            .product (stepped[k])
        );

        always_ff @(posedge working_clock) begin
            term[k] <= scan_load ? shadow_set[8*k +: 8] : stepped[k];
        end
    end

    logic meta_clock;

    rsdec_clock_gate u_meta_gate (
        .clk         (clk),
        .enable      (meta_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (meta_clock)
    );

    always_ff @(posedge meta_clock or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            tv     <= 4'd0;
            degree <= 4'd0;
        end else if (meta_load) begin
            active <= shadow_active;
            tv     <= shadow_tv;
            degree <= shadow_degree;
        end
    end

    // -------------------------------------------------------------------------
    // Stage 0: polynomial sums at the current position
    // -------------------------------------------------------------------------

    logic [7:0] odd0;
    logic [7:0] full0;
    logic [7:0] odd1;
    logic [7:0] value1;

    assign odd0   = term[1] ^ term[3] ^ term[5] ^ term[7];
    assign full0  = odd0 ^ term[0] ^ term[2] ^ term[4] ^ term[6];
    assign odd1   = term[9] ^ term[11] ^ term[13] ^ term[15];
    assign value1 = odd1 ^ term[8] ^ term[10] ^ term[12] ^ term[14] ^ term[16];

    logic       sum_root;
    logic [7:0] sum_odd0;
    logic [7:0] sum_full0;
    logic [7:0] sum_odd1;

    logic sum_clock;

    // The terms change only at edges where scan_load or scan_step is set, so
    // the sums reload only in the cycle after, when meta_load or stage_valid
    // is set. Open in reset, as both of those reset.
    rsdec_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (meta_load | stage_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (sum_clock)
    );

    always_ff @(posedge sum_clock) begin
        sum_root  <= (value1 == 8'h00);
        sum_odd0  <= odd0;
        sum_full0 <= full0;
        sum_odd1  <= odd1;
    end

    // -------------------------------------------------------------------------
    // Stage 1: numerator and denominator of the error value
    // -------------------------------------------------------------------------

    logic       second_selected;
    logic [7:0] y_tv;
    logic [7:0] y_product;
    logic [7:0] numerator;
    logic [7:0] denominator;

    // level l takes the second choice when bit 3-l of t is set
    assign second_selected = |(stage_tree_match & {tv[0], tv[1], tv[2], tv[3]});
    assign y_tv            = second_selected ? stage_y_second : stage_y_hard;

    gf_mul u_y_product (
        .a       (y_tv),
        .b       (sum_odd1),
        .product (y_product)
    );

    assign numerator = stage_in_u ? (sum_odd0 ^ y_product) : sum_full0;

    gf_mul u_denominator (
        .a       (sum_odd1),
        .b       (stage_denominator),
        .product (denominator)
    );

    assign root_found = stage_valid & active & sum_root;

    // -------------------------------------------------------------------------
    // Root list, one clock gate per entry
    // -------------------------------------------------------------------------

    logic count_clock;

    rsdec_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (meta_load | root_found | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (count_clock)
    );

    always_ff @(posedge count_clock or negedge rst_n) begin
        if (!rst_n) begin
            root_count <= 4'd0;
        end else if (meta_load) begin
            root_count <= 4'd0;
        end else if (root_found) begin
            root_count <= root_count + 4'd1;
        end
    end

    for (genvar i = 0; i < 8; i++) begin : g_root
        logic       entry_clock;
        logic [7:0] entry_position;
        logic [7:0] entry_numerator;
        logic [7:0] entry_denominator;

        rsdec_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (root_found && root_count == 4'(i)),
            .test_enable (scan_en),
            .gated_clk   (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            entry_position    <= stage_position;
            entry_numerator   <= numerator;
            entry_denominator <= denominator;
        end

        assign root_position[8*i +: 8]    = entry_position;
        assign root_numerator[8*i +: 8]   = entry_numerator;
        assign root_denominator[8*i +: 8] = entry_denominator;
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

    // a nonzero q1c of degree d has at most d roots
    root_count_bound : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
        root_found |-> root_count < degree);
`endif

endmodule
