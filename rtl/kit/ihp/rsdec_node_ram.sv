// -----------------------------------------------------------------------------
// rsdec_node_ram.sv  Node memory, 64 x 384, six IHP macros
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

    // Macro controls
    logic memory_enable;
    logic write_enable;
    logic read_enable;

    assign memory_enable = enable & ~scan_en;
    assign write_enable  = memory_enable & write;
    assign read_enable   = memory_enable & ~write;

    // Six macros, 64 bits each
    for (genvar m = 0; m < 6; m++) begin : g_macro
        RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
            .A_CLK       (clk),
            .A_MEN       (memory_enable),
            .A_WEN       (write_enable),
            .A_REN       (read_enable),
            .A_ADDR      (addr),
            .A_DIN       (wdata[64*m +: 64]),
            .A_DLY       (1'b1),
            .A_DOUT      (rdata[64*m +: 64]),
            .A_BM        ({64{1'b1}}),
            .A_BIST_CLK  (1'b0),
            .A_BIST_EN   (1'b0),
            .A_BIST_MEN  (1'b0),
            .A_BIST_WEN  (1'b0),
            .A_BIST_REN  (1'b0),
            .A_BIST_ADDR (6'd0),
            .A_BIST_DIN  (64'd0),
            .A_BIST_BM   (64'd0)
        );
    end

endmodule
