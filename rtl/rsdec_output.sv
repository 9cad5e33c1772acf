// -----------------------------------------------------------------------------
// rsdec_output.sv  Correction and output stream
// -----------------------------------------------------------------------------

module rsdec_output (
    input  logic           clk,
    input  logic           rst_n,
    input  logic           scan_en,

    // Result descriptor
    input  logic           res_valid,
    output logic           res_ready,
    input  logic [3:0]     res_chan,
    input  logic [7:0]     res_length,
    input  logic           res_enable,
    input  logic [1:0]     res_buffer,
    input  logic           res_fail,
    input  logic [3:0]     res_tv,
    input  logic [4*8-1:0] res_tree_pos,
    input  logic [3:0]     res_count,
    input  logic [8*8-1:0] res_pos,
    input  logic [8*8-1:0] res_value,

    // Symbol buffers
    output logic [3:0]      sym_rd_en,
    output logic [7:0]      sym_rd_addr,
    input  logic [4*16-1:0] sym_rd_data,
    output logic [4*9-1:0]  read_count,

    // Output stream
    output logic           out_valid,
    input  logic           out_ready,
    output logic [7:0]     out_byte,
    output logic [3:0]     out_chan,
    output logic           out_start,
    output logic           out_end,
    output logic           out_fail,

    // Counter update
    output logic           cnt_valid,
    output logic [3:0]     cnt_chan,
    output logic [3:0]     cnt_corrected,
    output logic           cnt_failed
);

    // -------------------------------------------------------------------------
    // Result register
    // -------------------------------------------------------------------------

    logic           take;
    logic           result_clk;
    logic [3:0]     result_chan;
    logic [7:0]     result_length;
    logic           result_enable;
    logic [1:0]     result_buffer;
    logic           result_fail;
    logic [3:0]     result_tv;
    logic [4*8-1:0] result_tree_pos;
    logic [3:0]     result_count;
    logic [8*8-1:0] result_pos;
    logic [8*8-1:0] result_value;

    assign take = res_valid & res_ready;

    rsdec_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
        result_chan     <= res_chan;
        result_length   <= res_length;
        result_enable   <= res_enable;
        result_buffer   <= res_buffer;
        result_fail     <= res_fail;
        result_tv       <= res_tv;
        result_tree_pos <= res_tree_pos;
        result_count    <= res_count;
        result_pos      <= res_pos;
        result_value    <= res_value;
    end

    // -------------------------------------------------------------------------
    // Read issue
    // -------------------------------------------------------------------------

    // Up to four bytes are held or in flight: the output register, two reads in
    // the pipeline and one spare. A read is issued only when all four can land,
    // so the read side never waits on out_ready in the same cycle.
    logic       reading;
    logic [7:0] address;
    logic [7:0] position;
    logic [2:0] occupancy;
    logic       issue;
    logic       issue_last;

    assign issue      = reading & (occupancy < 3'd4);
    assign issue_last = issue & (address == result_length - 8'd1);
    assign res_ready  = ~reading | issue_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading <= 1'b0;
        end else if (take) begin
            reading <= 1'b1;
        end else if (issue_last) begin
            reading <= 1'b0;
        end
    end

    logic address_clk;

    rsdec_clock_gate u_address_gate (
        .clk         (clk),
        .enable      (take | issue),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
        if (take) begin
            address  <= 8'd0;
            position <= res_length - 8'd1;
        end else begin
            address  <= address + 8'd1;
            position <= position - 8'd1;
        end
    end

    always_comb begin
        sym_rd_en = 4'd0;
        sym_rd_en[result_buffer] = issue;
    end

    assign sym_rd_addr = address;

    for (genvar b = 0; b < 4; b++) begin : g_read_count
        assign read_count[9*b +: 9] = (reading && result_buffer == b) ? {1'b0, address} : 9'd256;
    end

    // -------------------------------------------------------------------------
    // Correction pattern
    // -------------------------------------------------------------------------

    logic       corrects;
    logic [3:0] tree_match;
    logic [7:0] root_match;
    logic       use_second;
    logic [7:0] error_value;

    assign corrects = result_enable & ~result_fail;

    for (genvar l = 0; l < 4; l++) begin : g_tree
        assign tree_match[l] = result_tv[3-l] & (result_tree_pos[8*l +: 8] == position);
    end

    for (genvar i = 0; i < 8; i++) begin : g_root
        assign root_match[i] = (4'(i) < result_count) & (result_pos[8*i +: 8] == position);
    end

    always_comb begin
        error_value = 8'd0;
        for (int i = 0; i < 8; i++) begin
            error_value = error_value ^ (root_match[i] ? result_value[8*i +: 8] : 8'd0);
        end
    end

    assign use_second = corrects & (|tree_match);

    // -------------------------------------------------------------------------
    // Read pipeline
    // -------------------------------------------------------------------------

    typedef struct packed {
        logic       use_second;
        logic [7:0] error_value;
        logic [1:0] buffer;
        logic [3:0] chan;
        logic       start;
        logic       last;
        logic       fail;
        logic       counted;
    } tag_t;

    tag_t       issue_tag;
    tag_t       read_tag;
    tag_t       data_tag;
    logic       read_valid;
    logic       data_valid;
    logic [4*16-1:0] captured;

    always_comb begin
        issue_tag.use_second  = use_second;
        issue_tag.error_value = corrects ? error_value : 8'd0;
        issue_tag.buffer      = result_buffer;
        issue_tag.chan        = result_chan;
        issue_tag.start       = address == 8'd0;
        issue_tag.last        = issue_last;
        issue_tag.fail        = result_enable & result_fail;
        issue_tag.counted     = result_enable;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            data_valid <= 1'b0;
        end else begin
            read_valid <= issue;
            data_valid <= read_valid;
        end
    end

    always_ff @(posedge clk) begin
        read_tag <= issue_tag;
        data_tag <= read_tag;
    end

    // Read data is registered at the macro pins with no logic in front.
    always_ff @(posedge clk) begin
        captured <= sym_rd_data;
    end

    // -------------------------------------------------------------------------
    // Corrected byte
    // -------------------------------------------------------------------------

    typedef struct packed {
        logic [7:0] value;
        logic [3:0] chan;
        logic       start;
        logic       last;
        logic       fail;
        logic       counted;
        logic       differs;
    } byte_t;

    logic [15:0] symbol;
    logic [7:0]  base;
    byte_t       corrected;

    assign symbol = captured[16*data_tag.buffer +: 16];
    assign base   = data_tag.use_second ? symbol[15:8] : symbol[7:0];

    always_comb begin
        corrected.value   = base ^ data_tag.error_value;
        corrected.chan    = data_tag.chan;
        corrected.start   = data_tag.start;
        corrected.last    = data_tag.last;
        corrected.fail    = data_tag.fail;
        corrected.counted = data_tag.counted;
        corrected.differs = corrected.value != symbol[7:0];
    end

    // -------------------------------------------------------------------------
    // Output queue
    // -------------------------------------------------------------------------

    // Entry 0 drives the ports. Entries shift down when entry 0 is sent.
    byte_t      queue [4];
    logic [3:0] queue_valid;
    logic       send;
    logic [3:0] shifted_valid;
    logic [2:0] held;

    assign send = queue_valid[0] & out_ready;

    assign shifted_valid = send ? {1'b0, queue_valid[3:1]} : queue_valid;

    always_comb begin
        held = 3'd0;
        for (int i = 0; i < 4; i++) begin
            held = held + {2'b00, queue_valid[i]};
        end
    end

    assign occupancy = held + {2'b00, read_valid} + {2'b00, data_valid};

    for (genvar i = 0; i < 4; i++) begin : g_queue
        logic fill;

        if (i == 0) begin : g_first
            assign fill = data_valid & ~shifted_valid[0];
        end else begin : g_other
            assign fill = data_valid & ~shifted_valid[i] & shifted_valid[i-1];
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                queue_valid[i] <= 1'b0;
            end else begin
                queue_valid[i] <= shifted_valid[i] | fill;
            end
        end

        if (i < 3) begin : g_shift
            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    queue[i] <= '0;
                end else if (fill) begin
                    queue[i] <= corrected;
                end else if (send) begin
                    queue[i] <= queue[i+1];
                end
            end
        end else begin : g_top
            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    queue[i] <= '0;
                end else if (fill) begin
                    queue[i] <= corrected;
                end
            end
        end
    end

    // Transport error indicator. The second byte of a failed codeword leaves
    // with bit 7 set, which is the first header byte after the sync byte of a
    // transport-stream packet. The flag is not counted as a corrected symbol.
    logic after_start;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            after_start <= 1'b0;
        end else if (send) begin
            after_start <= queue[0].start;
        end
    end

    assign out_valid = queue_valid[0];
    assign out_byte  = {queue[0].value[7] | (queue[0].fail & after_start), queue[0].value[6:0]};
    assign out_chan  = queue[0].chan;
    assign out_start = queue[0].start;
    assign out_end   = queue[0].last;
    assign out_fail  = queue[0].fail;

    // -------------------------------------------------------------------------
    // Counter update
    // -------------------------------------------------------------------------

    logic [3:0] tally;
    logic [3:0] tally_next;

    assign tally_next = (queue[0].start ? 4'd0 : tally) + {3'd0, queue[0].differs};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tally     <= 4'd0;
            cnt_valid <= 1'b0;
        end else begin
            if (send) begin
                tally <= tally_next;
            end
            cnt_valid <= send & queue[0].last & queue[0].counted;
        end
    end

    logic update_clk;

    rsdec_clock_gate u_update_gate (
        .clk         (clk),
        .enable      (send & queue[0].last),
        .test_enable (scan_en),
        .gated_clk   (update_clk)
    );

    always_ff @(posedge update_clk) begin
        cnt_chan      <= queue[0].chan;
        cnt_corrected <= tally_next;
        cnt_failed    <= queue[0].fail;
    end

endmodule
