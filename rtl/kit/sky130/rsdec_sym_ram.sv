// -----------------------------------------------------------------------------
// rsdec_sym_ram.sv  Symbol buffer, 256 x 16, one sky130 macro
// -----------------------------------------------------------------------------

module rsdec_sym_ram (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        wr_en,
    input  logic [7:0]  wr_addr,
    input  logic [15:0] wr_data,
    input  logic        rd_en,
    input  logic [7:0]  rd_addr,
    output logic [15:0] rd_data
);

    // Port selects, active low
    logic write_select_n;
    logic read_select_n;

    assign write_select_n = ~(wr_en & ~scan_en);
    assign read_select_n  = ~(rd_en & ~scan_en);

    // Port 0 writes the low 16 bits, port 1 reads
    logic [31:0] read_word;

    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clk),
        .csb0   (write_select_n),
        .web0   (1'b0),
        .wmask0 (4'b0011),
        .addr0  (wr_addr),
        .din0   ({16'd0, wr_data}),
        .dout0  (),
        .clk1   (clk),
        .csb1   (read_select_n),
        .addr1  (rd_addr),
        .dout1  (read_word)
    );

    assign rd_data = read_word[15:0];

endmodule
