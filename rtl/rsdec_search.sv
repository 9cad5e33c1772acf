// -----------------------------------------------------------------------------
// rsdec_search.sv  Root search: candidate loading, scan and pick
// -----------------------------------------------------------------------------

module rsdec_search #(
    parameter int N_EVAL = 4
) (
    input  logic           clk,
    input  logic           rst_n,
    input  logic           scan_en,

    // bank handover
    input  logic [1:0]     bank_full,
    output logic [1:0]     bank_release,
    output logic           sd_bank,
    input  logic [3:0]     sd_chan,
    input  logic [7:0]     sd_length,
    input  logic           sd_enable,
    input  logic [1:0]     sd_buffer,
    input  logic [4*8-1:0] sd_tree_pos,
    input  logic [4*6-1:0] sd_tree_rel,
    input  logic [4*8-1:0] sd_tree_y_second,
    input  logic [16*8-1:0] sd_u_pos,
    input  logic [16*8-1:0] sd_u_y_hard,
    input  logic [16*8-1:0] sd_lambda_x,
    input  logic [15:0]    sd_leaf_q1,

    // node memory reads
    output logic           search_rd_req,
    output logic [5:0]     search_rd_addr,
    input  logic           search_rd_grant,
    input  logic [383:0]   node_rdata,

    // result descriptor
    output logic           res_valid,
    input  logic           res_ready,
    output logic [3:0]     res_chan,
    output logic [7:0]     res_length,
    output logic           res_enable,
    output logic [1:0]     res_buffer,
    output logic           res_fail,
    output logic [3:0]     res_tv,
    output logic [4*8-1:0] res_tree_pos,
    output logic [3:0]     res_count,
    output logic [8*8-1:0] res_pos,
    output logic [8*8-1:0] res_value
);

    assign bank_release   = 2'b00;
    assign sd_bank        = 1'b0;
    assign search_rd_req  = 1'b0;
    assign search_rd_addr = 6'd0;
    assign res_valid      = 1'b0;
    assign res_chan       = 4'd0;
    assign res_length     = 8'd0;
    assign res_enable     = 1'b0;
    assign res_buffer     = 2'd0;
    assign res_fail       = 1'b0;
    assign res_tv         = 4'd0;
    assign res_tree_pos   = '0;
    assign res_count      = 4'd0;
    assign res_pos        = '0;
    assign res_value      = '0;

endmodule
