// -----------------------------------------------------------------------------
// rsdec_pkg.sv  Decoder size setting and shared constants
// -----------------------------------------------------------------------------

package rsdec_pkg;

    // evaluator count, 2 to 6
    localparam int N_EVAL = 2;

    // ring node address
    localparam logic [7:0] RING_NODE_ADDRESS = 8'h5a;

    // default channel setting
    localparam logic [7:0] DEFAULT_LENGTH = 8'd204;
    localparam logic [7:0] MIN_LENGTH     = 8'd17;

endpackage
