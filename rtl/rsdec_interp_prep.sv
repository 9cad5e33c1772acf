// -----------------------------------------------------------------------------
// rsdec_interp_prep.sv  Point preparation: powers x^k and y x^k
// -----------------------------------------------------------------------------

module rsdec_interp_prep (
    input  logic        clk,
    input  logic [7:0]  x,
    input  logic [7:0]  y,
    output logic [95:0] power,
    output logic [95:0] y_power
);

    // -------------------------------------------------------------------------
    // First step: squares and one product deep
    // -------------------------------------------------------------------------

    logic [7:0] x2;
    logic [7:0] x4;
    logic [7:0] x8;
    logic [7:0] x3_next;
    logic [7:0] x5_next;
    logic [7:0] x6_next;
    logic [7:0] x9_next;
    logic [7:0] x10_next;
    logic [7:0] yx1_next;
    logic [7:0] yx2_next;
    logic [7:0] yx4_next;
    logic [7:0] yx8_next;

    gf_square u_square_2 (.a(x),  .square(x2));
    gf_square u_square_4 (.a(x2), .square(x4));
    gf_square u_square_8 (.a(x4), .square(x8));

    gf_mul u_mul_x3   (.a(x),  .b(x2), .product(x3_next));
    gf_mul u_mul_x5   (.a(x),  .b(x4), .product(x5_next));
    gf_mul u_mul_x6   (.a(x2), .b(x4), .product(x6_next));
    gf_mul u_mul_x9   (.a(x),  .b(x8), .product(x9_next));
    gf_mul u_mul_x10  (.a(x2), .b(x8), .product(x10_next));
    gf_mul u_mul_yx1  (.a(y),  .b(x),  .product(yx1_next));
    gf_mul u_mul_yx2  (.a(y),  .b(x2), .product(yx2_next));
    gf_mul u_mul_yx4  (.a(y),  .b(x4), .product(yx4_next));
    gf_mul u_mul_yx8  (.a(y),  .b(x8), .product(yx8_next));

    // The inputs hold for a whole pass, so these registers load every cycle.
    logic [7:0] x1_q;
    logic [7:0] x2_q;
    logic [7:0] x3_q;
    logic [7:0] x4_q;
    logic [7:0] x5_q;
    logic [7:0] x6_q;
    logic [7:0] x8_q;
    logic [7:0] x9_q;
    logic [7:0] x10_q;
    logic [7:0] yx0_q;
    logic [7:0] yx1_q;
    logic [7:0] yx2_q;
    logic [7:0] yx4_q;
    logic [7:0] yx8_q;

    always_ff @(posedge clk) begin
        x1_q  <= x;
        x2_q  <= x2;
        x3_q  <= x3_next;
        x4_q  <= x4;
        x5_q  <= x5_next;
        x6_q  <= x6_next;
        x8_q  <= x8;
        x9_q  <= x9_next;
        x10_q <= x10_next;
        yx0_q <= y;
        yx1_q <= yx1_next;
        yx2_q <= yx2_next;
        yx4_q <= yx4_next;
        yx8_q <= yx8_next;
    end

    // -------------------------------------------------------------------------
    // Second step: the remaining products
    // -------------------------------------------------------------------------

    logic [7:0] x7;
    logic [7:0] x11;
    logic [7:0] yx3;
    logic [7:0] yx5;
    logic [7:0] yx6;
    logic [7:0] yx7;
    logic [7:0] yx9;
    logic [7:0] yx10;
    logic [7:0] yx11;

    gf_mul u_mul_x7   (.a(x3_q),  .b(x4_q), .product(x7));
    gf_mul u_mul_x11  (.a(x3_q),  .b(x8_q), .product(x11));
    gf_mul u_mul_yx3  (.a(yx1_q), .b(x2_q), .product(yx3));
    gf_mul u_mul_yx5  (.a(yx1_q), .b(x4_q), .product(yx5));
    gf_mul u_mul_yx6  (.a(yx2_q), .b(x4_q), .product(yx6));
    gf_mul u_mul_yx7  (.a(yx4_q), .b(x3_q), .product(yx7));
    gf_mul u_mul_yx9  (.a(yx1_q), .b(x8_q), .product(yx9));
    gf_mul u_mul_yx10 (.a(yx2_q), .b(x8_q), .product(yx10));
    gf_mul u_mul_yx11 (.a(yx8_q), .b(x3_q), .product(yx11));

    assign power   = {x11, x10_q, x9_q, x8_q, x7, x6_q, x5_q, x4_q, x3_q, x2_q, x1_q, 8'h01};
    assign y_power = {yx11, yx10, yx9, yx8_q, yx7, yx6, yx5, yx4_q, yx3, yx2_q, yx1_q, yx0_q};

endmodule
