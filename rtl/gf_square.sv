// -----------------------------------------------------------------------------
// gf_square.sv  GF(2^8) squaring, x^8+x^4+x^3+x^2+1
// -----------------------------------------------------------------------------

module gf_square (
    input  logic [7:0] a,
    output logic [7:0] square
);

    gf_mul u_mul (
        .a       (a),
        .b       (a),
        .product (square)
    );

endmodule
