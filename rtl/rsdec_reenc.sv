// -----------------------------------------------------------------------------
// rsdec_reenc.sv  Re-encoder: erasure decoding and coordinate transform
// -----------------------------------------------------------------------------

module rsdec_reenc (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // codeword descriptor
    input  logic         desc_valid,
    output logic         desc_ready,
    input  logic [3:0]   desc_chan,
    input  logic [7:0]   desc_length,
    input  logic         desc_enable,
    input  logic [1:0]   desc_buffer,
    input  logic [127:0] desc_syndrome,
    input  logic [127:0] desc_pos,
    input  logic [127:0] desc_locator,
    input  logic [127:0] desc_hard,
    input  logic [127:0] desc_second,
    input  logic [95:0]  desc_rel,

    // point stream
    output logic         pt_valid,
    input  logic         pt_ready,
    output logic [7:0]   pt_x,
    output logic [7:0]   pt_y,
    output logic [7:0]   pt_y_second,
    output logic         pt_tree,
    output logic         pt_last,

    // codeword information for root search
    output logic [3:0]   info_chan,
    output logic [7:0]   info_length,
    output logic         info_enable,
    output logic [1:0]   info_buffer,
    output logic [31:0]  info_tree_pos,
    output logic [23:0]  info_tree_rel,
    output logic [31:0]  info_tree_y_second,
    output logic [127:0] info_u_pos,
    output logic [127:0] info_u_y_hard,
    output logic [127:0] info_lambda_x
);

    assign desc_ready         = 1'b0;
    assign pt_valid           = 1'b0;
    assign pt_x               = '0;
    assign pt_y               = '0;
    assign pt_y_second        = '0;
    assign pt_tree            = 1'b0;
    assign pt_last            = 1'b0;
    assign info_chan          = '0;
    assign info_length        = '0;
    assign info_enable        = 1'b0;
    assign info_buffer        = '0;
    assign info_tree_pos      = '0;
    assign info_tree_rel      = '0;
    assign info_tree_y_second = '0;
    assign info_u_pos         = '0;
    assign info_u_y_hard      = '0;
    assign info_lambda_x      = '0;

endmodule
