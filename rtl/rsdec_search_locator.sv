// -----------------------------------------------------------------------------
// rsdec_search_locator.sv  Erasure locator scan and list lookup per position
// -----------------------------------------------------------------------------

module rsdec_search_locator (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_en,

    // scan control
    input  logic            scan_load,
    input  logic            scan_step,
    input  logic            stage_load,
    input  logic [7:0]      position,

    // descriptor of the next codeword
    input  logic [16*8-1:0] load_lambda_x,
    input  logic [16*8-1:0] load_u_pos,
    input  logic [16*8-1:0] load_u_y_hard,
    input  logic [4*8-1:0]  load_tree_pos,
    input  logic [4*8-1:0]  load_tree_y_second,

    // stage 1, one cycle after position
    output logic [7:0]      stage_position,
    output logic            stage_in_u,
    output logic [7:0]      stage_y_hard,
    output logic [7:0]      stage_y_second,
    output logic [3:0]      stage_tree_match,
    output logic [7:0]      stage_denominator
);

    function automatic logic [7:0] alpha_power(input int exponent);
        logic [7:0] value;
        value = 8'h01;
        for (int i = 0; i < exponent; i++) begin
            value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1d : 8'h00);
        end
        return value;
    endfunction

    // -------------------------------------------------------------------------
    // Working descriptor
    // -------------------------------------------------------------------------

    logic            table_clock;
    logic [16*8-1:0] u_pos;
    logic [16*8-1:0] u_y_hard;
    logic [4*8-1:0]  tree_pos;
    logic [4*8-1:0]  tree_y_second;

    rsdec_clock_gate u_table_gate (
        .clk         (clk),
        .enable      (scan_load),
        .test_enable (scan_en),
        .gated_clk   (table_clock)
    );

    always_ff @(posedge table_clock) begin
        u_pos         <= load_u_pos;
        u_y_hard      <= load_u_y_hard;
        tree_pos      <= load_tree_pos;
        tree_y_second <= load_tree_y_second;
    end

    // -------------------------------------------------------------------------
    // Lambda_x terms, X^16 and X^-1 stepped per position
    // -------------------------------------------------------------------------

    logic       term_clock;
    logic [7:0] lambda_term [16];
    logic [7:0] lambda_stepped [16];
    logic [7:0] power16;
    logic [7:0] power16_stepped;
    logic [7:0] inverse_locator;
    logic [7:0] inverse_stepped;

    rsdec_clock_gate u_term_gate (
        .clk         (clk),
        .enable      (scan_load | scan_step),
        .test_enable (scan_en),
        .gated_clk   (term_clock)
    );

    for (genvar k = 0; k < 16; k++) begin : g_lambda
        gf_mul u_step (
            .a       (lambda_term[k]),
            .b       (alpha_power(k)),
            .product (lambda_stepped[k])
        );

        always_ff @(posedge term_clock) begin
            lambda_term[k] <= scan_load ? load_lambda_x[8*k +: 8] : lambda_stepped[k];
        end
    end

    gf_mul u_power16_step (
        .a       (power16),
        .b       (alpha_power(16)),
        .product (power16_stepped)
    );

    gf_mul u_inverse_step (
        .a       (inverse_locator),
        .b       (alpha_power(254)),
        .product (inverse_stepped)
    );

    always_ff @(posedge term_clock) begin
        power16         <= scan_load ? 8'h01 : power16_stepped;
        inverse_locator <= scan_load ? 8'h01 : inverse_stepped;
    end

    // -------------------------------------------------------------------------
    // Locator value and the shared part of the error value
    // -------------------------------------------------------------------------

    logic [7:0] even_sum;
    logic [7:0] odd_sum;
    logic [7:0] locator_value;
    logic       in_u;
    logic [7:0] divisor;
    logic [7:0] denominator;

    always_comb begin
        even_sum = power16;
        odd_sum  = 8'h00;
        for (int k = 0; k < 16; k += 2) begin
            even_sum = even_sum ^ lambda_term[k];
            odd_sum  = odd_sum ^ lambda_term[k + 1];
        end
    end

    assign locator_value = even_sum ^ odd_sum;
    assign in_u          = (locator_value == 8'h00);
    assign divisor       = in_u ? odd_sum : locator_value;

    // X / divisor is folded into the evaluators' denominator as divisor / X
    gf_mul u_denominator (
        .a       (divisor),
        .b       (inverse_locator),
        .product (denominator)
    );

    // -------------------------------------------------------------------------
    // List lookup by position
    // -------------------------------------------------------------------------

    logic [7:0] y_hard;
    logic [7:0] y_second;
    logic [3:0] tree_match;

    always_comb begin
        y_hard = 8'h00;
        for (int i = 0; i < 16; i++) begin
            if (u_pos[8*i +: 8] == position) begin
                y_hard = y_hard | u_y_hard[8*i +: 8];
            end
        end
    end

    always_comb begin
        y_second = 8'h00;
        for (int l = 0; l < 4; l++) begin
            tree_match[l] = (tree_pos[8*l +: 8] == position);
            if (tree_match[l]) begin
                y_second = y_second | tree_y_second[8*l +: 8];
            end
        end
    end

    logic stage_clock;

    // Every input of the stage changes only at an edge where scan_load or
    // scan_step is set, so the stage reloads only in the cycle after, which
    // stage_load marks. Open in reset, as the position resets.
    rsdec_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (stage_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
        stage_position    <= position;
        stage_in_u        <= in_u;
        stage_y_hard      <= y_hard;
        stage_y_second    <= y_second;
        stage_tree_match  <= tree_match;
        stage_denominator <= denominator;
    end

endmodule
