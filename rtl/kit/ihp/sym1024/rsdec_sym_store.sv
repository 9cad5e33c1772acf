// -----------------------------------------------------------------------------
// rsdec_sym_store.sv  Four symbol buffers in one 1024x16 macro
// -----------------------------------------------------------------------------

module rsdec_sym_store (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_en,
    input  logic [3:0]      wr_en,
    input  logic [7:0]      wr_addr,
    input  logic [15:0]     wr_data,
    input  logic [3:0]      rd_en,
    input  logic [7:0]      rd_addr,
    output logic [4*16-1:0] rd_data
);

    // Buffer b holds its slot at addresses 256*b to 256*b+255. The enables are
    // one-hot or zero.
    logic [1:0] write_slot;
    logic [1:0] read_slot;

    assign write_slot = {wr_en[3] | wr_en[2], wr_en[3] | wr_en[1]};
    assign read_slot  = {rd_en[3] | rd_en[2], rd_en[3] | rd_en[1]};

    // Write port registered beside the macro, one cycle after the request.
    // The output stage never reads a slot address in the cycle after the
    // input stage writes it, so the later write is not seen.
    logic       write_pending;
    logic [9:0] write_address;
    logic [15:0] write_data;
    logic       write_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pending <= 1'b0;
        end else begin
            write_pending <= |wr_en;
        end
    end

    rsdec_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (|wr_en),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        write_address <= {write_slot, wr_addr};
        write_data    <= wr_data;
    end

    // Port enables
    logic        write_enable;
    logic        read_enable;
    logic [9:0]  read_address;
    logic [15:0] read_data;

    assign write_enable = write_pending & ~scan_en;
    assign read_enable  = |rd_en & ~scan_en;
    assign read_address = {read_slot, rd_addr};

    // Port A writes, port B reads
    RM_IHPSG13_2P_1024x16_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (write_enable),
        .A_WEN       (write_enable),
        .A_REN       (1'b0),
        .A_ADDR      (write_address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (),
        .A_BM        ({16{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (10'd0),
        .A_BIST_DIN  (16'd0),
        .A_BIST_BM   (16'd0),
        .B_CLK       (clk),
        .B_MEN       (read_enable),
        .B_WEN       (1'b0),
        .B_REN       (read_enable),
        .B_ADDR      (read_address),
        .B_DIN       (16'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (read_data),
        .B_BM        (16'd0),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (10'd0),
        .B_BIST_DIN  (16'd0),
        .B_BIST_BM   (16'd0)
    );

    // Every lane shows the one read port; the output stage takes the lane of
    // the buffer it read.
    assign rd_data = {4{read_data}};

`ifndef SYNTHESIS
    bit reset_seen;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    // Both ports at one address in one cycle would read undefined data
    property no_read_at_write;
        @(posedge clk) disable iff (!rst_n || !reset_seen)
        write_enable && read_enable |-> write_address != read_address;
    endproperty

    assert property (no_read_at_write)
        else $error("symbol store read and written at address %0d in one cycle", read_address);

    property one_hot_enables;
        @(posedge clk) disable iff (!rst_n || !reset_seen)
        $onehot0(wr_en) && $onehot0(rd_en);
    endproperty

    assert property (one_hot_enables)
        else $error("symbol store enables not one-hot: write %b read %b", wr_en, rd_en);
`endif

endmodule
