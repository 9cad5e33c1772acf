// -----------------------------------------------------------------------------
// rsdec_regs.sv  Channel settings, counters and the core side of the ring
// -----------------------------------------------------------------------------

module rsdec_regs (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_en,

    // Counter update
    input  logic            cnt_valid,
    input  logic [3:0]      cnt_chan,
    input  logic [3:0]      cnt_corrected,
    input  logic            cnt_failed,

    // Channel settings
    output logic [16*8-1:0] cfg_length,
    output logic [15:0]     cfg_enable,

    // Ring transfer
    input  logic            xfer_req,
    input  logic            xfer_write,
    input  logic [7:0]      xfer_addr,
    input  logic [15:0]     xfer_wdata,
    output logic            xfer_ack,
    output logic [15:0]     xfer_rdata,
    output logic [1:0]      xfer_status
);

    localparam logic [1:0] STATUS_OK          = 2'd0;
    localparam logic [1:0] STATUS_UNKNOWN     = 2'd1;
    localparam logic [1:0] STATUS_OUT_OF_RANGE = 2'd2;

    // -------------------------------------------------------------------------
    // Handshake
    // -------------------------------------------------------------------------

    // The held command, address and data are stable from two cycles before
    // the synchronized request rises until the acknowledge is seen.
    logic request;
    logic access;

    rsdec_sync #(.RESET_VALUE(1'b0)) u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (xfer_req),
        .q     (request)
    );

    assign access = request & ~xfer_ack;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            xfer_ack <= 1'b0;
        end else begin
            xfer_ack <= request;
        end
    end

    // -------------------------------------------------------------------------
    // Decode
    // -------------------------------------------------------------------------

    logic [1:0] group;
    logic [3:0] channel;
    logic       known;
    logic       length_ok;
    logic       write_ctrl;
    logic       write_corrected;
    logic       write_failed;

    assign group     = xfer_addr[5:4];
    assign channel   = xfer_addr[3:0];
    assign known     = (xfer_addr[7:6] == 2'd0) & (group != 2'd3);
    assign length_ok = xfer_wdata[7:0] >= rsdec_pkg::MIN_LENGTH;

    assign write_ctrl      = access & xfer_write & known & (group == 2'd0) & length_ok;
    assign write_corrected = access & xfer_write & known & (group == 2'd1);
    assign write_failed    = access & xfer_write & known & (group == 2'd2);

    // -------------------------------------------------------------------------
    // Channel settings
    // -------------------------------------------------------------------------

    logic settings_clk;

    // Open on every access, with the write decode left on the data path, so
    // the held ring command never reaches the gate's latch. Open in reset, as a
    // reset that starts low gives no edge and the settings reset at a clock edge.
    rsdec_clock_gate u_settings_gate (
        .clk         (clk),
        .enable      (access | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (settings_clk)
    );

    always_ff @(posedge settings_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int ch = 0; ch < 16; ch++) begin
                cfg_length[8*ch +: 8] <= rsdec_pkg::DEFAULT_LENGTH;
            end
            cfg_enable <= 16'hffff;
        end else if (write_ctrl) begin
            for (int ch = 0; ch < 16; ch++) begin
                if (channel == 4'(ch)) begin
                    cfg_length[8*ch +: 8] <= xfer_wdata[7:0];
                    cfg_enable[ch]        <= xfer_wdata[15];
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // Counters
    // -------------------------------------------------------------------------

    logic [16*16-1:0] corrected;
    logic [16*16-1:0] failed;

    // The update is split over two cycles: the counts of the channel are
    // selected in the first, added and written in the second. A clear in
    // either cycle wins over the update, and an update of the same channel
    // still in its second cycle is taken over by the next.
    logic        update_valid;
    logic [3:0]  update_chan;
    logic [3:0]  update_corrected;
    logic        update_failed;
    logic [15:0] selected_corrected;
    logic [15:0] selected_failed;
    logic        corrected_cleared;
    logic        failed_cleared;

    logic [15:0] corrected_next;
    logic [15:0] failed_next;
    logic        follows;

    assign follows = update_valid & (update_chan == cnt_chan);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_valid <= 1'b0;
        end else begin
            update_valid <= cnt_valid;
        end
    end

    logic update_clk;

    rsdec_clock_gate u_update_gate (
        .clk         (clk),
        .enable      (cnt_valid),
        .test_enable (scan_en),
        .gated_clk   (update_clk)
    );

    always_ff @(posedge update_clk) begin
        update_chan        <= cnt_chan;
        update_corrected   <= cnt_corrected;
        update_failed      <= cnt_failed;
        selected_corrected <= follows ? corrected_next : corrected[16*cnt_chan +: 16];
        selected_failed    <= follows ? failed_next : failed[16*cnt_chan +: 16];
        corrected_cleared  <= write_corrected & (channel == cnt_chan);
        failed_cleared     <= write_failed & (channel == cnt_chan);
    end

    logic [16:0] corrected_sum;
    logic [16:0] failed_sum;

    assign corrected_sum  = {1'b0, selected_corrected} + {13'd0, update_corrected};
    assign failed_sum     = {1'b0, selected_failed} + {16'd0, update_failed};
    assign corrected_next = corrected_cleared ? 16'd0 : (corrected_sum[16] ? 16'hffff : corrected_sum[15:0]);
    assign failed_next    = failed_cleared ? 16'd0 : (failed_sum[16] ? 16'hffff : failed_sum[15:0]);

    // Each count loads through its own clock gate. A clear written in the
    // same cycle as an update wins.
    for (genvar ch = 0; ch < 16; ch++) begin : g_count
        logic clear_corrected;
        logic clear_failed;
        logic updated;
        logic        corrected_clk;
        logic        failed_clk;
        logic [15:0] corrected_count;
        logic [15:0] failed_count;

        assign clear_corrected = write_corrected & (channel == ch);
        assign clear_failed    = write_failed & (channel == ch);
        assign updated         = update_valid & (update_chan == ch);

        // Open in reset, as a reset that starts low gives no edge and the counts reset at a clock edge
        rsdec_clock_gate u_corrected_gate (
            .clk         (clk),
            .enable      (clear_corrected | updated | ~rst_n),
            .test_enable (scan_en),
            .gated_clk   (corrected_clk)
        );

        rsdec_clock_gate u_failed_gate (
            .clk         (clk),
            .enable      (clear_failed | updated | ~rst_n),
            .test_enable (scan_en),
            .gated_clk   (failed_clk)
        );

        always_ff @(posedge corrected_clk or negedge rst_n) begin
            if (!rst_n) begin
                corrected_count <= 16'd0;
            end else begin
                corrected_count <= clear_corrected ? 16'd0 : corrected_next;
            end
        end

        always_ff @(posedge failed_clk or negedge rst_n) begin
            if (!rst_n) begin
                failed_count <= 16'd0;
            end else begin
                failed_count <= clear_failed ? 16'd0 : failed_next;
            end
        end

        assign corrected[16*ch +: 16] = corrected_count;
        assign failed[16*ch +: 16]    = failed_count;
    end

    // -------------------------------------------------------------------------
    // Read data and status
    // -------------------------------------------------------------------------

    logic [15:0] read_value;
    logic [1:0]  status;

    always_comb begin
        case (group)
            2'd0:    read_value = {cfg_enable[channel], 7'd0, cfg_length[8*channel +: 8]};
            2'd1:    read_value = corrected[16*channel +: 16];
            default: read_value = failed[16*channel +: 16];
        endcase
    end

    always_comb begin
        if (!known) begin
            status = STATUS_UNKNOWN;
        end else if (xfer_write && group == 2'd0 && !length_ok) begin
            status = STATUS_OUT_OF_RANGE;
        end else begin
            status = STATUS_OK;
        end
    end

    logic read_clk;

    rsdec_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (access),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    // Loaded once per request and never reset, so a core reset cannot change
    // what the ring side samples after the acknowledge.
    always_ff @(posedge read_clk) begin
        xfer_rdata  <= known ? read_value : 16'd0;
        xfer_status <= status;
    end

endmodule
