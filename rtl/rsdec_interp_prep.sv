// -----------------------------------------------------------------------------
// rsdec_interp_prep.sv  Point preparation: powers x^k and y x^k
// -----------------------------------------------------------------------------

module rsdec_interp_prep (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        first_step,
    input  logic [7:0]  x,
    input  logic [7:0]  y,
    output logic [95:0] power,
    output logic [95:0] y_power
);

    // Nine multipliers form the products one deep from x and y in the first
    // step and the rest from those in the second. x and y hold through both
    // steps, and passes start at least 3 cycles apart.

    // -------------------------------------------------------------------------
    // Squares
    // -------------------------------------------------------------------------

    logic [7:0] x2;
    logic [7:0] x4;
    logic [7:0] x8;

    gf_square u_square_2 (.a(x),  .square(x2));
    gf_square u_square_4 (.a(x2), .square(x4));
    gf_square u_square_8 (.a(x4), .square(x8));

    // -------------------------------------------------------------------------
    // Shared multipliers
    // -------------------------------------------------------------------------

    logic [7:0] x3_q;
    logic [7:0] x5_q;
    logic [7:0] x6_q;
    logic [7:0] x9_q;
    logic [7:0] x10_q;
    logic [7:0] yx1_q;
    logic [7:0] yx2_q;
    logic [7:0] yx4_q;
    logic [7:0] yx8_q;

    logic [7:0] factor_a [9];
    logic [7:0] factor_b [9];
    logic [7:0] product [9];

    always_comb begin
        if (first_step) begin
            factor_a[0] = x;
            factor_b[0] = x2;
            factor_a[1] = x;
            factor_b[1] = x4;
            factor_a[2] = x2;
            factor_b[2] = x4;
            factor_a[3] = x;
            factor_b[3] = x8;
            factor_a[4] = x2;
            factor_b[4] = x8;
            factor_a[5] = y;
            factor_b[5] = x;
            factor_a[6] = y;
            factor_b[6] = x2;
            factor_a[7] = y;
            factor_b[7] = x4;
            factor_a[8] = y;
            factor_b[8] = x8;
        end else begin
            factor_a[0] = x3_q;
            factor_b[0] = x4;
            factor_a[1] = x3_q;
            factor_b[1] = x8;
            factor_a[2] = yx1_q;
            factor_b[2] = x2;
            factor_a[3] = yx1_q;
            factor_b[3] = x4;
            factor_a[4] = yx2_q;
            factor_b[4] = x4;
            factor_a[5] = yx4_q;
            factor_b[5] = x3_q;
            factor_a[6] = yx1_q;
            factor_b[6] = x8;
            factor_a[7] = yx2_q;
            factor_b[7] = x8;
            factor_a[8] = yx8_q;
            factor_b[8] = x3_q;
        end
    end

    for (genvar m = 0; m < 9; m++) begin : g_multiplier
        gf_mul u_mul (
            .a       (factor_a[m]),
            .b       (factor_b[m]),
            .product (product[m])
        );
    end

    // -------------------------------------------------------------------------
    // First step results
    // -------------------------------------------------------------------------

    logic first_clk;

    rsdec_clock_gate u_first_gate (
        .clk         (clk),
        .enable      (first_step),
        .test_enable (scan_en),
        .gated_clk   (first_clk)
    );

    always_ff @(posedge first_clk) begin
        x3_q  <= product[0];
        x5_q  <= product[1];
        x6_q  <= product[2];
        x9_q  <= product[3];
        x10_q <= product[4];
        yx1_q <= product[5];
        yx2_q <= product[6];
        yx4_q <= product[7];
        yx8_q <= product[8];
    end

    // -------------------------------------------------------------------------
    // Powers, complete in the second step
    // -------------------------------------------------------------------------

    assign power   = {product[1], x10_q, x9_q, x8, product[0], x6_q, x5_q, x4, x3_q, x2, x, 8'h01};
    assign y_power = {product[8], product[7], product[6], yx8_q, product[5], product[4], product[3],
                      yx4_q, product[2], yx2_q, yx1_q, y};

endmodule
