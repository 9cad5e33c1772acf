// -----------------------------------------------------------------------------
// rsdec_node_ram.sv  Node memory, 64 x 384, twelve sky130 macros
// -----------------------------------------------------------------------------

module rsdec_node_ram (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         enable,
    input  logic         write,
    input  logic [5:0]   addr,
    input  logic [383:0] wdata,
    output logic [383:0] rdata
);

    // Macro controls, active low
    logic select_n;
    logic write_n;

    assign select_n = ~(enable & ~scan_en);
    assign write_n  = ~write;

    // Twelve macros of 32 bits, words 0 to 63, read-write port only
    for (genvar m = 0; m < 12; m++) begin : g_macro
        sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
            .clk0   (clk),
            .csb0   (select_n),
            .web0   (write_n),
            .wmask0 (4'b1111),
            .addr0  ({2'b00, addr}),
            .din0   (wdata[32*m +: 32]),
            .dout0  (rdata[32*m +: 32]),
            .clk1   (clk),
            .csb1   (1'b1),
            .addr1  (8'd0),
            .dout1  ()
        );
    end

endmodule
