// -----------------------------------------------------------------------------
// rsdec_clock_gate.sv  Behavioral latch-based clock gate for unit benches
// -----------------------------------------------------------------------------

module rsdec_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);

    logic open;

    always_latch begin
        if (!clk) begin
            open = enable | test_enable;
        end
    end

    assign gated_clk = clk & open;

endmodule
