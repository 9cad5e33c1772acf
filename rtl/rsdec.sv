// -----------------------------------------------------------------------------
// rsdec.sv  Chase Reed-Solomon decoder, top level
// -----------------------------------------------------------------------------

module rsdec #(
    parameter int N_EVAL = rsdec_pkg::N_EVAL
) (
    // Input stream
    input  logic       in_valid,
    output logic       in_ready,
    input  logic [7:0] in_hard,
    input  logic [7:0] in_second,
    input  logic [5:0] in_rel,
    input  logic [3:0] in_chan,
    input  logic       in_start,
    input  logic       in_end,

    // Output stream
    output logic       out_valid,
    input  logic       out_ready,
    output logic [7:0] out_byte,
    output logic [3:0] out_chan,
    output logic       out_start,
    output logic       out_end,
    output logic       out_fail,

    // Register ring
    input  logic       ring_in_valid,
    input  logic [7:0] ring_in_data,
    output logic       ring_out_valid,
    output logic [7:0] ring_out_data,

    // Clocks and resets
    input  logic       core_clk,
    input  logic       ring_clk,
    input  logic       core_rst_n,
    input  logic       ring_rst_n,

    // Test
    input  logic       scan_en,
    input  logic       test_mode,
    input  logic [7:0] scan_in,
    output logic [7:0] scan_out
);

    // -------------------------------------------------------------------------
    // Clocks and resets
    // -------------------------------------------------------------------------

    logic core_clock;
    logic ring_clock;
    logic core_reset_n;
    logic ring_reset_n;

    rsdec_clock_buf u_core_clock_buf (
        .clk_in  (core_clk),
        .clk_out (core_clock)
    );

    rsdec_clock_buf u_ring_clock_buf (
        .clk_in  (ring_clk),
        .clk_out (ring_clock)
    );

    rsdec_reset_sync u_core_reset_sync (
        .clk       (core_clock),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_reset_n)
    );

    rsdec_reset_sync u_ring_reset_sync (
        .clk       (ring_clock),
        .rst_n_in  (ring_rst_n),
        .test_mode (test_mode),
        .rst_n_out (ring_reset_n)
    );

    // The chains are stitched after placement.
    assign scan_out = 8'd0;

    // -------------------------------------------------------------------------
    // Stage 1: input
    // -------------------------------------------------------------------------

    logic [16*8-1:0] cfg_length;
    logic [15:0]     cfg_enable;
    logic [4*9-1:0]  read_count;
    logic [3:0]      sym_wr_en;
    logic [7:0]      sym_wr_addr;
    logic [15:0]     sym_wr_data;

    logic            desc_valid;
    logic            desc_ready;
    logic [3:0]      desc_chan;
    logic [7:0]      desc_length;
    logic            desc_enable;
    logic [1:0]      desc_buffer;
    logic [16*8-1:0] desc_syndrome;
    logic [16*8-1:0] desc_pos;
    logic [16*8-1:0] desc_locator;
    logic [16*8-1:0] desc_hard;
    logic [16*8-1:0] desc_second;
    logic [16*6-1:0] desc_rel;

    rsdec_input u_input (
        .clk           (core_clock),
        .rst_n         (core_reset_n),
        .scan_en       (scan_en),
        .in_valid      (in_valid),
        .in_ready      (in_ready),
        .in_hard       (in_hard),
        .in_second     (in_second),
        .in_rel        (in_rel),
        .in_chan       (in_chan),
        .in_start      (in_start),
        .in_end        (in_end),
        .cfg_length    (cfg_length),
        .cfg_enable    (cfg_enable),
        .read_count    (read_count),
        .sym_wr_en     (sym_wr_en),
        .sym_wr_addr   (sym_wr_addr),
        .sym_wr_data   (sym_wr_data),
        .desc_valid    (desc_valid),
        .desc_ready    (desc_ready),
        .desc_chan     (desc_chan),
        .desc_length   (desc_length),
        .desc_enable   (desc_enable),
        .desc_buffer   (desc_buffer),
        .desc_syndrome (desc_syndrome),
        .desc_pos      (desc_pos),
        .desc_locator  (desc_locator),
        .desc_hard     (desc_hard),
        .desc_second   (desc_second),
        .desc_rel      (desc_rel)
    );

    // -------------------------------------------------------------------------
    // Stage 2: re-encoder and interpolation
    // -------------------------------------------------------------------------

    logic            pt_valid;
    logic            pt_ready;
    logic [7:0]      pt_x;
    logic [7:0]      pt_y;
    logic [7:0]      pt_y_second;
    logic            pt_tree;
    logic            pt_last;

    logic [3:0]      info_chan;
    logic [7:0]      info_length;
    logic            info_enable;
    logic [1:0]      info_buffer;
    logic [4*8-1:0]  info_tree_pos;
    logic [4*6-1:0]  info_tree_rel;
    logic [4*8-1:0]  info_tree_y_second;
    logic [16*8-1:0] info_u_pos;
    logic [16*8-1:0] info_u_y_hard;
    logic [16*8-1:0] info_lambda_x;

    rsdec_reenc u_reenc (
        .clk                (core_clock),
        .rst_n              (core_reset_n),
        .scan_en            (scan_en),
        .desc_valid         (desc_valid),
        .desc_ready         (desc_ready),
        .desc_chan          (desc_chan),
        .desc_length        (desc_length),
        .desc_enable        (desc_enable),
        .desc_buffer        (desc_buffer),
        .desc_syndrome      (desc_syndrome),
        .desc_pos           (desc_pos),
        .desc_locator       (desc_locator),
        .desc_hard          (desc_hard),
        .desc_second        (desc_second),
        .desc_rel           (desc_rel),
        .pt_valid           (pt_valid),
        .pt_ready           (pt_ready),
        .pt_x               (pt_x),
        .pt_y               (pt_y),
        .pt_y_second        (pt_y_second),
        .pt_tree            (pt_tree),
        .pt_last            (pt_last),
        .info_chan          (info_chan),
        .info_length        (info_length),
        .info_enable        (info_enable),
        .info_buffer        (info_buffer),
        .info_tree_pos      (info_tree_pos),
        .info_tree_rel      (info_tree_rel),
        .info_tree_y_second (info_tree_y_second),
        .info_u_pos         (info_u_pos),
        .info_u_y_hard      (info_u_y_hard),
        .info_lambda_x      (info_lambda_x)
    );

    logic            ram_enable;
    logic            ram_write;
    logic [5:0]      ram_addr;
    logic [383:0]    ram_wdata;
    logic [383:0]    ram_rdata;

    logic            search_rd_req;
    logic [5:0]      search_rd_addr;
    logic            search_rd_grant;
    logic [383:0]    node_rdata;

    logic [1:0]      bank_full;
    logic [1:0]      bank_release;
    logic            sd_bank;
    logic [3:0]      sd_chan;
    logic [7:0]      sd_length;
    logic            sd_enable;
    logic [1:0]      sd_buffer;
    logic [4*8-1:0]  sd_tree_pos;
    logic [4*6-1:0]  sd_tree_rel;
    logic [4*8-1:0]  sd_tree_y_second;
    logic [16*8-1:0] sd_u_pos;
    logic [16*8-1:0] sd_u_y_hard;
    logic [16*8-1:0] sd_lambda_x;
    logic [15:0]     sd_leaf_q1;

    rsdec_interp u_interp (
        .clk                (core_clock),
        .rst_n              (core_reset_n),
        .scan_en            (scan_en),
        .pt_valid           (pt_valid),
        .pt_ready           (pt_ready),
        .pt_x               (pt_x),
        .pt_y               (pt_y),
        .pt_y_second        (pt_y_second),
        .pt_tree            (pt_tree),
        .pt_last            (pt_last),
        .info_chan          (info_chan),
        .info_length        (info_length),
        .info_enable        (info_enable),
        .info_buffer        (info_buffer),
        .info_tree_pos      (info_tree_pos),
        .info_tree_rel      (info_tree_rel),
        .info_tree_y_second (info_tree_y_second),
        .info_u_pos         (info_u_pos),
        .info_u_y_hard      (info_u_y_hard),
        .info_lambda_x      (info_lambda_x),
        .ram_enable         (ram_enable),
        .ram_write          (ram_write),
        .ram_addr           (ram_addr),
        .ram_wdata          (ram_wdata),
        .ram_rdata          (ram_rdata),
        .search_rd_req      (search_rd_req),
        .search_rd_addr     (search_rd_addr),
        .search_rd_grant    (search_rd_grant),
        .node_rdata         (node_rdata),
        .bank_full          (bank_full),
        .bank_release       (bank_release),
        .sd_bank            (sd_bank),
        .sd_chan            (sd_chan),
        .sd_length          (sd_length),
        .sd_enable          (sd_enable),
        .sd_buffer          (sd_buffer),
        .sd_tree_pos        (sd_tree_pos),
        .sd_tree_rel        (sd_tree_rel),
        .sd_tree_y_second   (sd_tree_y_second),
        .sd_u_pos           (sd_u_pos),
        .sd_u_y_hard        (sd_u_y_hard),
        .sd_lambda_x        (sd_lambda_x),
        .sd_leaf_q1         (sd_leaf_q1)
    );

    rsdec_node_ram u_node_ram (
        .clk     (core_clock),
        .scan_en (scan_en),
        .enable  (ram_enable),
        .write   (ram_write),
        .addr    (ram_addr),
        .wdata   (ram_wdata),
        .rdata   (ram_rdata)
    );

    // -------------------------------------------------------------------------
    // Stage 3: root search
    // -------------------------------------------------------------------------

    logic            res_valid;
    logic            res_ready;
    logic [3:0]      res_chan;
    logic [7:0]      res_length;
    logic            res_enable;
    logic [1:0]      res_buffer;
    logic            res_fail;
    logic [3:0]      res_tv;
    logic [4*8-1:0]  res_tree_pos;
    logic [3:0]      res_count;
    logic [8*8-1:0]  res_pos;
    logic [8*8-1:0]  res_value;

    rsdec_search #(
        .N_EVAL (N_EVAL)
    ) u_search (
        .clk              (core_clock),
        .rst_n            (core_reset_n),
        .scan_en          (scan_en),
        .bank_full        (bank_full),
        .bank_release     (bank_release),
        .sd_bank          (sd_bank),
        .sd_chan          (sd_chan),
        .sd_length        (sd_length),
        .sd_enable        (sd_enable),
        .sd_buffer        (sd_buffer),
        .sd_tree_pos      (sd_tree_pos),
        .sd_tree_rel      (sd_tree_rel),
        .sd_tree_y_second (sd_tree_y_second),
        .sd_u_pos         (sd_u_pos),
        .sd_u_y_hard      (sd_u_y_hard),
        .sd_lambda_x      (sd_lambda_x),
        .sd_leaf_q1       (sd_leaf_q1),
        .search_rd_req    (search_rd_req),
        .search_rd_addr   (search_rd_addr),
        .search_rd_grant  (search_rd_grant),
        .node_rdata       (node_rdata),
        .res_valid        (res_valid),
        .res_ready        (res_ready),
        .res_chan         (res_chan),
        .res_length       (res_length),
        .res_enable       (res_enable),
        .res_buffer       (res_buffer),
        .res_fail         (res_fail),
        .res_tv           (res_tv),
        .res_tree_pos     (res_tree_pos),
        .res_count        (res_count),
        .res_pos          (res_pos),
        .res_value        (res_value)
    );

    // -------------------------------------------------------------------------
    // Stage 4: correction and output
    // -------------------------------------------------------------------------

    logic [3:0]      sym_rd_en;
    logic [7:0]      sym_rd_addr;
    logic [4*16-1:0] sym_rd_data;

    logic            cnt_valid;
    logic [3:0]      cnt_chan;
    logic [3:0]      cnt_corrected;
    logic            cnt_failed;

    rsdec_output u_output (
        .clk           (core_clock),
        .rst_n         (core_reset_n),
        .scan_en       (scan_en),
        .res_valid     (res_valid),
        .res_ready     (res_ready),
        .res_chan      (res_chan),
        .res_length    (res_length),
        .res_enable    (res_enable),
        .res_buffer    (res_buffer),
        .res_fail      (res_fail),
        .res_tv        (res_tv),
        .res_tree_pos  (res_tree_pos),
        .res_count     (res_count),
        .res_pos       (res_pos),
        .res_value     (res_value),
        .sym_rd_en     (sym_rd_en),
        .sym_rd_addr   (sym_rd_addr),
        .sym_rd_data   (sym_rd_data),
        .read_count    (read_count),
        .out_valid     (out_valid),
        .out_ready     (out_ready),
        .out_byte      (out_byte),
        .out_chan      (out_chan),
        .out_start     (out_start),
        .out_end       (out_end),
        .out_fail      (out_fail),
        .cnt_valid     (cnt_valid),
        .cnt_chan      (cnt_chan),
        .cnt_corrected (cnt_corrected),
        .cnt_failed    (cnt_failed)
    );

    // -------------------------------------------------------------------------
    // Symbol buffers
    // -------------------------------------------------------------------------

`ifdef RSDEC_SYM1024
    // One 1024x16 macro holds the four buffers (symbol macro derivative)
    rsdec_sym_store u_sym_store (
        .clk     (core_clock),
        .rst_n   (core_reset_n),
        .scan_en (scan_en),
        .wr_en   (sym_wr_en),
        .wr_addr (sym_wr_addr),
        .wr_data (sym_wr_data),
        .rd_en   (sym_rd_en),
        .rd_addr (sym_rd_addr),
        .rd_data (sym_rd_data)
    );
`else
    rsdec_sym_ram u_sym_ram_0 (
        .clk     (core_clock),
        .scan_en (scan_en),
        .wr_en   (sym_wr_en[0]),
        .wr_addr (sym_wr_addr),
        .wr_data (sym_wr_data),
        .rd_en   (sym_rd_en[0]),
        .rd_addr (sym_rd_addr),
        .rd_data (sym_rd_data[0 +: 16])
    );

    rsdec_sym_ram u_sym_ram_1 (
        .clk     (core_clock),
        .scan_en (scan_en),
        .wr_en   (sym_wr_en[1]),
        .wr_addr (sym_wr_addr),
        .wr_data (sym_wr_data),
        .rd_en   (sym_rd_en[1]),
        .rd_addr (sym_rd_addr),
        .rd_data (sym_rd_data[16 +: 16])
    );

    rsdec_sym_ram u_sym_ram_2 (
        .clk     (core_clock),
        .scan_en (scan_en),
        .wr_en   (sym_wr_en[2]),
        .wr_addr (sym_wr_addr),
        .wr_data (sym_wr_data),
        .rd_en   (sym_rd_en[2]),
        .rd_addr (sym_rd_addr),
        .rd_data (sym_rd_data[32 +: 16])
    );

    rsdec_sym_ram u_sym_ram_3 (
        .clk     (core_clock),
        .scan_en (scan_en),
        .wr_en   (sym_wr_en[3]),
        .wr_addr (sym_wr_addr),
        .wr_data (sym_wr_data),
        .rd_en   (sym_rd_en[3]),
        .rd_addr (sym_rd_addr),
        .rd_data (sym_rd_data[48 +: 16])
    );
`endif

    // -------------------------------------------------------------------------
    // Registers and ring
    // -------------------------------------------------------------------------

    logic        xfer_req;
    logic        xfer_write;
    logic [7:0]  xfer_addr;
    logic [15:0] xfer_wdata;
    logic        xfer_ack;
    logic [15:0] xfer_rdata;
    logic [1:0]  xfer_status;

    rsdec_regs u_regs (
        .clk           (core_clock),
        .rst_n         (core_reset_n),
        .scan_en       (scan_en),
        .cnt_valid     (cnt_valid),
        .cnt_chan      (cnt_chan),
        .cnt_corrected (cnt_corrected),
        .cnt_failed    (cnt_failed),
        .cfg_length    (cfg_length),
        .cfg_enable    (cfg_enable),
        .xfer_req      (xfer_req),
        .xfer_write    (xfer_write),
        .xfer_addr     (xfer_addr),
        .xfer_wdata    (xfer_wdata),
        .xfer_ack      (xfer_ack),
        .xfer_rdata    (xfer_rdata),
        .xfer_status   (xfer_status)
    );

    rsdec_ring u_ring (
        .clk               (ring_clock),
        .rst_n             (ring_reset_n),
        .scan_en           (scan_en),
        .ring_in_valid     (ring_in_valid),
        .ring_in_data      (ring_in_data),
        .ring_out_valid    (ring_out_valid),
        .ring_out_data     (ring_out_data),
        .core_reset_active (~core_reset_n),
        .xfer_req          (xfer_req),
        .xfer_write        (xfer_write),
        .xfer_addr         (xfer_addr),
        .xfer_wdata        (xfer_wdata),
        .xfer_ack          (xfer_ack),
        .xfer_rdata        (xfer_rdata),
        .xfer_status       (xfer_status)
    );

endmodule
