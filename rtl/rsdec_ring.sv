// -----------------------------------------------------------------------------
// rsdec_ring.sv  Register ring node and the ring side of the handshake
// -----------------------------------------------------------------------------

module rsdec_ring (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Ring
    input  logic        ring_in_valid,
    input  logic [7:0]  ring_in_data,
    output logic        ring_out_valid,
    output logic [7:0]  ring_out_data,

    // Core state
    input  logic        core_reset_active,

    // Transfer to the core
    output logic        xfer_req,
    output logic        xfer_write,
    output logic [7:0]  xfer_addr,
    output logic [15:0] xfer_wdata,
    input  logic        xfer_ack,
    input  logic [15:0] xfer_rdata,
    input  logic [1:0]  xfer_status
);

    localparam logic [7:0] CONTROLLER_ADDRESS = 8'h00;
    localparam logic [2:0] STATUS_CORE_RESET  = 3'd3;
    localparam logic [2:0] STATUS_MALFORMED   = 3'd4;

    // -------------------------------------------------------------------------
    // Synchronizers
    // -------------------------------------------------------------------------

    // Both come out of reset as busy, so that the node raises no request before
    // it has seen the core out of reset and its acknowledge low.
    logic acknowledge;
    logic core_in_reset;

    rsdec_sync #(.RESET_VALUE(1'b1)) u_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (xfer_ack),
        .q     (acknowledge)
    );

    rsdec_sync #(.RESET_VALUE(1'b1)) u_core_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (core_reset_active),
        .q     (core_in_reset)
    );

    // -------------------------------------------------------------------------
    // Frame parser
    // -------------------------------------------------------------------------

    typedef enum logic [1:0] {
        FRAME_NONE,
        FRAME_FORWARD,
        FRAME_ABSORB,
        FRAME_DISCARD
    } frame_t;

    typedef enum logic [2:0] {
        ACCESS_IDLE,
        ACCESS_WAIT,
        ACCESS_REQUEST,
        ACCESS_DROP,
        ACCESS_RESPOND
    } access_t;

    frame_t      frame;
    access_t     state;
    logic [2:0]  length;
    logic        command_ok;
    logic        frame_write;
    logic [7:0]  frame_addr;
    logic [15:0] frame_data;

    logic        responding;
    logic        first_byte;
    logic        forward;
    logic        absorb;
    logic        frame_end;
    logic        well_formed;

    assign first_byte  = ring_in_valid & (frame == FRAME_NONE);
    assign forward     = ring_in_valid & ((frame == FRAME_FORWARD) |
                         (first_byte & ~responding & (ring_in_data != rsdec_pkg::RING_NODE_ADDRESS)));
    assign absorb      = ring_in_valid & ((frame == FRAME_ABSORB) |
                         (first_byte & ~responding & (ring_in_data == rsdec_pkg::RING_NODE_ADDRESS) &
                          (state == ACCESS_IDLE)));
    assign frame_end   = ~ring_in_valid & (frame == FRAME_ABSORB);
    assign well_formed = (length == 3'd5) & command_ok;

    // After reset the parser discards until the first idle cycle, because it
    // may have come up in the middle of a frame.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame <= FRAME_DISCARD;
        end else if (!ring_in_valid) begin
            frame <= FRAME_NONE;
        end else if (forward) begin
            frame <= FRAME_FORWARD;
        end else if (absorb) begin
            frame <= FRAME_ABSORB;
        end else begin
            frame <= FRAME_DISCARD;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            length <= 3'd0;
        end else if (absorb && first_byte) begin
            length <= 3'd1;
        end else if (absorb && length != 3'd6) begin
            length <= length + 3'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (absorb && first_byte) begin
            frame_addr <= 8'd0;
        end
        if (absorb && !first_byte && length == 3'd1) begin
            command_ok  <= ring_in_data[7:1] == 7'd0;
            frame_write <= ring_in_data[0];
        end
        if (absorb && !first_byte && length == 3'd2) begin
            frame_addr <= ring_in_data;
        end
        if (absorb && !first_byte && length == 3'd3) begin
            frame_data[15:8] <= ring_in_data;
        end
        if (absorb && !first_byte && length == 3'd4) begin
            frame_data[7:0] <= ring_in_data;
        end
    end

    // -------------------------------------------------------------------------
    // Access
    // -------------------------------------------------------------------------

    logic        send_start;
    logic        send_done;
    logic [2:0]  response_status;
    logic [15:0] response_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state    <= ACCESS_IDLE;
            xfer_req <= 1'b0;
        end else begin
            case (state)
                ACCESS_IDLE: begin
                    if (frame_end && well_formed && !core_in_reset) begin
                        state <= ACCESS_WAIT;
                    end else if (frame_end) begin
                        state <= ACCESS_RESPOND;
                    end
                end
                ACCESS_WAIT: begin
                    if (core_in_reset) begin
                        state <= ACCESS_RESPOND;
                    end else if (!acknowledge) begin
                        state    <= ACCESS_REQUEST;
                        xfer_req <= 1'b1;
                    end
                end
                ACCESS_REQUEST: begin
                    if (acknowledge) begin
                        state    <= ACCESS_RESPOND;
                        xfer_req <= 1'b0;
                    end else if (core_in_reset) begin
                        state    <= ACCESS_DROP;
                        xfer_req <= 1'b0;
                    end
                end
                ACCESS_DROP: begin
                    if (!acknowledge) begin
                        state <= ACCESS_RESPOND;
                    end
                end
                default: begin
                    if (send_done) begin
                        state <= ACCESS_IDLE;
                    end
                end
            endcase
        end
    end

    // Held for the core, loaded only while the handshake is idle
    always_ff @(posedge clk) begin
        if (state == ACCESS_WAIT && !core_in_reset && !acknowledge) begin
            xfer_write <= frame_write;
            xfer_addr  <= frame_addr;
            xfer_wdata <= frame_data;
        end
    end

    always_ff @(posedge clk) begin
        if (state == ACCESS_IDLE && frame_end) begin
            response_status <= well_formed ? STATUS_CORE_RESET : STATUS_MALFORMED;
            response_data   <= (well_formed && frame_write) ? frame_data : 16'd0;
        end else if (state == ACCESS_WAIT && core_in_reset) begin
            response_status <= STATUS_CORE_RESET;
        end else if (state == ACCESS_REQUEST && acknowledge) begin
            response_status <= {1'b0, xfer_status};
            if (!frame_write) begin
                response_data <= xfer_rdata;
            end
        end else if (state == ACCESS_REQUEST && core_in_reset) begin
            response_status <= STATUS_CORE_RESET;
        end
    end

    // -------------------------------------------------------------------------
    // Output
    // -------------------------------------------------------------------------

    // A response starts when no frame is being forwarded and the output was
    // idle in the previous cycle. Frames that begin while it is sent, or in the
    // cycle after its last byte, are discarded so that frames stay separated.
    logic [2:0] send_index;
    logic       sending;
    logic       out_is_response;
    logic [7:0] response_byte;

    assign send_start = (state == ACCESS_RESPOND) & ~sending & ~forward & ~ring_out_valid;
    assign send_done  = sending & (send_index == 3'd4);
    assign responding = sending | out_is_response;

    always_comb begin
        case (send_index)
            3'd0:    response_byte = CONTROLLER_ADDRESS;
            3'd1:    response_byte = {5'd0, response_status};
            3'd2:    response_byte = frame_addr;
            3'd3:    response_byte = response_data[15:8];
            default: response_byte = response_data[7:0];
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sending    <= 1'b0;
            send_index <= 3'd0;
        end else if (send_start) begin
            sending    <= 1'b1;
            send_index <= 3'd1;
        end else if (send_done) begin
            sending    <= 1'b0;
            send_index <= 3'd0;
        end else if (sending) begin
            send_index <= send_index + 3'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_out_valid  <= 1'b0;
            ring_out_data   <= 8'd0;
            out_is_response <= 1'b0;
        end else if (forward) begin
            ring_out_valid  <= 1'b1;
            ring_out_data   <= ring_in_data;
            out_is_response <= 1'b0;
        end else if (send_start || sending) begin
            ring_out_valid  <= 1'b1;
            ring_out_data   <= response_byte;
            out_is_response <= 1'b1;
        end else begin
            ring_out_valid  <= 1'b0;
            out_is_response <= 1'b0;
        end
    end

endmodule
