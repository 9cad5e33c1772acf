// -----------------------------------------------------------------------------
// gf_inv.sv  GF(2^8) inverse as a^254, zero maps to zero
// -----------------------------------------------------------------------------

module gf_inv (
    input  logic [7:0] a,
    output logic [7:0] inverse
);

    logic [7:0] power2;
    logic [7:0] power4;
    logic [7:0] power8;
    logic [7:0] power16;
    logic [7:0] power32;
    logic [7:0] power64;
    logic [7:0] power128;
    logic [7:0] power6;
    logic [7:0] power24;
    logic [7:0] power96;
    logic [7:0] power30;
    logic [7:0] power224;

    // a^254 = a^2 a^4 a^8 a^16 a^32 a^64 a^128; squaring is linear
    gf_square u_square_1 (.a(a),       .square(power2));
    gf_square u_square_2 (.a(power2),  .square(power4));
    gf_square u_square_3 (.a(power4),  .square(power8));
    gf_square u_square_4 (.a(power8),  .square(power16));
    gf_square u_square_5 (.a(power16), .square(power32));
    gf_square u_square_6 (.a(power32), .square(power64));
    gf_square u_square_7 (.a(power64), .square(power128));

    // balanced product tree, three multipliers deep
    gf_mul u_mul_6   (.a(power2),  .b(power4),   .product(power6));
    gf_mul u_mul_24  (.a(power8),  .b(power16),  .product(power24));
    gf_mul u_mul_96  (.a(power32), .b(power64),  .product(power96));
    gf_mul u_mul_30  (.a(power6),  .b(power24),  .product(power30));
    gf_mul u_mul_224 (.a(power96), .b(power128), .product(power224));
    gf_mul u_mul_254 (.a(power30), .b(power224), .product(inverse));

endmodule
