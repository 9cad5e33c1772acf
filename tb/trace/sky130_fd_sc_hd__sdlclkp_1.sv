// -----------------------------------------------------------------------------
// sky130_fd_sc_hd__sdlclkp_1.sv  sky130 clock gate cell for netlist simulation
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module sky130_fd_sc_hd__sdlclkp_1 (
    input  logic CLK,
    input  logic GATE,
    input  logic SCE,
    output logic GCLK
);

    logic enable_held;

    // Enable latch, open while the clock is low
    always_latch begin
        if (!CLK) begin
            enable_held = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_held;

endmodule
