// -----------------------------------------------------------------------------
// rsdec_interp.sv  Koetter interpolation engine and node memory port
// -----------------------------------------------------------------------------

module rsdec_interp (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // point stream
    input  logic         pt_valid,
    output logic         pt_ready,
    input  logic [7:0]   pt_x,
    input  logic [7:0]   pt_y,
    input  logic [7:0]   pt_y_second,
    input  logic         pt_tree,
    input  logic         pt_last,

    // codeword information
    input  logic [3:0]   info_chan,
    input  logic [7:0]   info_length,
    input  logic         info_enable,
    input  logic [1:0]   info_buffer,
    input  logic [31:0]  info_tree_pos,
    input  logic [23:0]  info_tree_rel,
    input  logic [31:0]  info_tree_y_second,
    input  logic [127:0] info_u_pos,
    input  logic [127:0] info_u_y_hard,
    input  logic [127:0] info_lambda_x,

    // node memory
    output logic         ram_enable,
    output logic         ram_write,
    output logic [5:0]   ram_addr,
    output logic [383:0] ram_wdata,
    input  logic [383:0] ram_rdata,

    // root search reads
    input  logic         search_rd_req,
    input  logic [5:0]   search_rd_addr,
    output logic         search_rd_grant,
    output logic [383:0] node_rdata,

    // bank handover
    output logic [1:0]   bank_full,
    input  logic [1:0]   bank_release,

    // search descriptor of bank sd_bank
    input  logic         sd_bank,
    output logic [3:0]   sd_chan,
    output logic [7:0]   sd_length,
    output logic         sd_enable,
    output logic [1:0]   sd_buffer,
    output logic [31:0]  sd_tree_pos,
    output logic [23:0]  sd_tree_rel,
    output logic [31:0]  sd_tree_y_second,
    output logic [127:0] sd_u_pos,
    output logic [127:0] sd_u_y_hard,
    output logic [127:0] sd_lambda_x,
    output logic [15:0]  sd_leaf_q1
);

    assign pt_ready         = 1'b0;
    assign ram_enable       = 1'b0;
    assign ram_write        = 1'b0;
    assign ram_addr         = '0;
    assign ram_wdata        = '0;
    assign search_rd_grant  = 1'b0;
    assign node_rdata       = '0;
    assign bank_full        = '0;
    assign sd_chan          = '0;
    assign sd_length        = '0;
    assign sd_enable        = 1'b0;
    assign sd_buffer        = '0;
    assign sd_tree_pos      = '0;
    assign sd_tree_rel      = '0;
    assign sd_tree_y_second = '0;
    assign sd_u_pos         = '0;
    assign sd_u_y_hard      = '0;
    assign sd_lambda_x      = '0;
    assign sd_leaf_q1       = '0;

endmodule
