// -----------------------------------------------------------------------------
// gf_mul.sv  GF(2^8) multiplier, x^8+x^4+x^3+x^2+1
// -----------------------------------------------------------------------------

module gf_mul (
    input  logic [7:0] a,
    input  logic [7:0] b,
    output logic [7:0] product
);

    function automatic logic [7:0] multiply(input logic [7:0] x, input logic [7:0] y);
        logic [7:0] sum;
        logic [7:0] shifted;
        sum = 8'h00;
        shifted = x;
        for (int i = 0; i < 8; i++) begin
            if (y[i]) begin
                sum = sum ^ shifted;
            end
            shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1d : 8'h00);
        end
        return sum;
    endfunction

    assign product = multiply(a, b);

endmodule
