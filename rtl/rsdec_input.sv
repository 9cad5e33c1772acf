// -----------------------------------------------------------------------------
// rsdec_input.sv  Input stage: framing, symbol buffer writes, syndromes
// -----------------------------------------------------------------------------

module rsdec_input (
    input  logic           clk,
    input  logic           rst_n,
    input  logic           scan_en,

    // Input stream
    input  logic           in_valid,
    output logic           in_ready,
    input  logic [7:0]     in_hard,
    input  logic [7:0]     in_second,
    input  logic [5:0]     in_rel,
    input  logic [3:0]     in_chan,
    input  logic           in_start,
    input  logic           in_end,

    // Channel settings
    input  logic [16*8-1:0] cfg_length,
    input  logic [15:0]     cfg_enable,

    // Symbol buffers
    input  logic [4*9-1:0] read_count,
    output logic [3:0]     sym_wr_en,
    output logic [7:0]     sym_wr_addr,
    output logic [15:0]    sym_wr_data,

    // Codeword descriptor
    output logic            desc_valid,
    input  logic            desc_ready,
    output logic [3:0]      desc_chan,
    output logic [7:0]      desc_length,
    output logic            desc_enable,
    output logic [1:0]      desc_buffer,
    output logic [16*8-1:0] desc_syndrome,
    output logic [16*8-1:0] desc_pos,
    output logic [16*8-1:0] desc_locator,
    output logic [16*8-1:0] desc_hard,
    output logic [16*8-1:0] desc_second,
    output logic [16*6-1:0] desc_rel
);

    // -------------------------------------------------------------------------
    // Constants
    // -------------------------------------------------------------------------

    function automatic logic [256*8-1:0] alpha_powers();
        logic [256*8-1:0] powers;
        logic [7:0]       value;
        value = 8'h01;
        for (int e = 0; e < 256; e++) begin
            powers[8*e +: 8] = value;
            value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1d : 8'h00);
        end
        return powers;
    endfunction

    localparam logic [256*8-1:0] ALPHA_POWER   = alpha_powers();
    localparam logic [7:0]       ALPHA_INVERSE = 8'h8e;

    // -------------------------------------------------------------------------
    // Input queue
    // -------------------------------------------------------------------------

    // Two entries, so that in_ready can be a register and the head can wait
    // on a full buffer or descriptor without losing the symbol accepted meanwhile.
    typedef struct packed {
        logic [7:0] hard;
        logic [7:0] second;
        logic [5:0] rel;
        logic [3:0] chan;
        logic [7:0] length;
        logic       enable;
        logic       start;
        logic       last;
    } symbol_t;

    symbol_t head;
    symbol_t spare;
    symbol_t arriving;
    logic    head_valid;
    logic    spare_valid;
    logic    spare_valid_next;
    logic    accept;
    logic    pop;

    assign accept = in_valid & in_ready;

    always_comb begin
        arriving.hard   = in_hard;
        arriving.second = in_second;
        arriving.rel    = in_rel;
        arriving.chan   = in_chan;
        arriving.length = cfg_length[8*in_chan +: 8];
        arriving.enable = cfg_enable[in_chan];
        arriving.start  = in_start;
        arriving.last   = in_end;
    end

    assign spare_valid_next = head_valid & ~pop & (spare_valid | accept);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid  <= 1'b0;
            spare_valid <= 1'b0;
            in_ready    <= 1'b0;
        end else begin
            head_valid  <= (head_valid & ~pop) | spare_valid | accept;
            spare_valid <= spare_valid_next;
            in_ready    <= ~spare_valid_next;
        end
    end

    // in_ready is low while the spare entry is full, so an accepted symbol
    // always finds the head or the spare free.
    always_ff @(posedge clk) begin
        if (!head_valid || pop) begin
            head <= spare_valid ? spare : arriving;
        end
    end

    logic spare_clk;

    rsdec_clock_gate u_spare_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (spare_clk)
    );

    always_ff @(posedge spare_clk) begin
        spare <= arriving;
    end

    // -------------------------------------------------------------------------
    // Framing
    // -------------------------------------------------------------------------

    logic       in_frame;
    logic [7:0] count;
    logic [7:0] last_index;
    logic [7:0] position;
    logic [7:0] locator;
    logic [3:0] frame_chan;
    logic [7:0] frame_length;
    logic       frame_enable;
    logic [1:0] buffer;
    logic [3:0] unread;
    logic [3:0] released;

    logic       writes;
    logic [7:0] write_address;
    logic [8:0] buffer_read_count;
    logic       blocked;
    logic       at_last;
    logic       completes;
    logic       stall;
    logic       finish;
    logic [7:0] first_position;
    logic [7:0] symbol_position;
    logic [7:0] symbol_locator;
    logic [7:0] next_locator;

    assign writes            = head_valid & (head.start | in_frame);
    assign write_address     = head.start ? 8'd0 : count;
    assign buffer_read_count = read_count[9*buffer +: 9];
    assign blocked           = unread[buffer] | ({1'b0, write_address} >= buffer_read_count);
    assign at_last           = in_frame & ~head.start & (count == last_index);
    assign completes         = at_last & head.last;
    assign stall             = writes & (blocked | (completes & desc_valid));
    assign pop               = head_valid & ~stall;

    assign first_position  = head.length - 8'd1;
    assign symbol_position = head.start ? first_position : position;
    assign symbol_locator  = head.start ? ALPHA_POWER[8*first_position +: 8] : locator;

    gf_mul u_step_locator (.a(symbol_locator), .b(ALPHA_INVERSE), .product(next_locator));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_frame <= 1'b0;
            buffer   <= 2'd0;
            finish   <= 1'b0;
        end else begin
            finish <= pop & completes;
            if (pop && head.start) begin
                in_frame <= ~head.last;
            end else if (pop && in_frame && (at_last || head.last)) begin
                in_frame <= 1'b0;
            end
            if (pop && completes) begin
                buffer <= buffer + 2'd1;
            end
        end
    end

    // Symbol write clock, shared with the syndromes
    logic syndrome_clk;

    rsdec_clock_gate u_syndrome_gate (
        .clk         (clk),
        .enable      (pop & writes),
        .test_enable (scan_en),
        .gated_clk   (syndrome_clk)
    );

    always_ff @(posedge syndrome_clk) begin
        count    <= write_address + 8'd1;
        position <= symbol_position - 8'd1;
        locator  <= next_locator;
    end

    logic frame_clk;

    rsdec_clock_gate u_frame_gate (
        .clk         (clk),
        .enable      (pop & head.start),
        .test_enable (scan_en),
        .gated_clk   (frame_clk)
    );

    always_ff @(posedge frame_clk) begin
        last_index   <= first_position;
        frame_chan   <= head.chan;
        frame_length <= head.length;
        frame_enable <= head.enable;
    end

    // A buffer that holds a complete codeword stays closed to writes until the
    // output starts reading it, which shows as its read count leaving 256.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            unread   <= 4'd0;
            released <= 4'hf;
        end else begin
            for (int b = 0; b < 4; b++) begin
                released[b] <= read_count[9*b +: 9] == 9'd256;
                if (pop && completes && buffer == b[1:0]) begin
                    unread[b] <= 1'b1;
                end else if (released[b] && read_count[9*b +: 9] != 9'd256) begin
                    unread[b] <= 1'b0;
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // Symbol buffer write
    // -------------------------------------------------------------------------

    always_comb begin
        sym_wr_en = 4'd0;
        sym_wr_en[buffer] = pop & writes;
    end

    assign sym_wr_addr = write_address;
    assign sym_wr_data = {head.second, head.hard};

    // -------------------------------------------------------------------------
    // Syndromes
    // -------------------------------------------------------------------------

    logic [16*8-1:0] syndrome;
    logic [16*8-1:0] syndrome_scaled;

    for (genvar k = 0; k < 16; k++) begin : g_syndrome
        gf_mul u_scale (
            .a       (syndrome[8*k +: 8]),
            .b       (ALPHA_POWER[8*k +: 8]),
            .product (syndrome_scaled[8*k +: 8])
        );

        always_ff @(posedge syndrome_clk) begin
            syndrome[8*k +: 8] <= (head.start ? 8'd0 : syndrome_scaled[8*k +: 8]) ^ head.hard;
        end
    end

    // -------------------------------------------------------------------------
    // Least reliable positions
    // -------------------------------------------------------------------------

    // Sorted by reliability, ascending. A symbol goes in after every entry of
    // equal or lower reliability, so the earlier of two equal symbols ranks first.
    typedef struct packed {
        logic [7:0] pos;
        logic [7:0] locator;
        logic [7:0] hard;
        logic [7:0] second;
        logic [5:0] rel;
    } entry_t;

    entry_t     list [16];
    entry_t     incoming;
    logic [15:0] occupied;
    logic [15:0] stays;

    always_comb begin
        incoming.pos     = symbol_position;
        incoming.locator = symbol_locator;
        incoming.hard    = head.hard;
        incoming.second  = head.second;
        incoming.rel     = head.rel;
    end

    // Each entry has its own clock gate, opened when the entry takes the new
    // symbol or the one above it.
    for (genvar i = 0; i < 16; i++) begin : g_list
        logic   entry_clk;
        entry_t entry;

        assign stays[i] = occupied[i] & ~head.start & (list[i].rel <= head.rel);

        rsdec_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (pop & writes & ~stays[i]),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        if (i == 0) begin : g_first
            always_ff @(posedge entry_clk) begin
                entry <= incoming;
            end
        end else begin : g_other
            always_ff @(posedge entry_clk) begin
                entry <= stays[i-1] ? incoming : list[i-1];
            end
        end

        assign list[i] = entry;
    end

    logic occupied_clk;

    // Open in reset, as a reset that starts low gives no edge and the flags reset at a clock edge
    rsdec_clock_gate u_occupied_gate (
        .clk         (clk),
        .enable      ((pop & writes) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (occupied_clk)
    );

    always_ff @(posedge occupied_clk or negedge rst_n) begin
        if (!rst_n) begin
            occupied <= 16'd0;
        end else begin
            occupied <= head.start ? 16'd1 : {occupied[14:0], 1'b1};
        end
    end

    // -------------------------------------------------------------------------
    // Descriptor
    // -------------------------------------------------------------------------

    logic descriptor_clk;

    rsdec_clock_gate u_descriptor_gate (
        .clk         (clk),
        .enable      (finish),
        .test_enable (scan_en),
        .gated_clk   (descriptor_clk)
    );

    always_ff @(posedge descriptor_clk) begin
        desc_chan     <= frame_chan;
        desc_length   <= frame_length;
        desc_enable   <= frame_enable;
        desc_buffer   <= buffer - 2'd1;
        desc_syndrome <= syndrome;
        for (int i = 0; i < 16; i++) begin
            desc_pos[8*i +: 8]     <= list[i].pos;
            desc_locator[8*i +: 8] <= list[i].locator;
            desc_hard[8*i +: 8]    <= list[i].hard;
            desc_second[8*i +: 8]  <= list[i].second;
            desc_rel[6*i +: 6]     <= list[i].rel;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            desc_valid <= 1'b0;
        end else if (finish) begin
            desc_valid <= 1'b1;
        end else if (desc_ready) begin
            desc_valid <= 1'b0;
        end
    end

    // -------------------------------------------------------------------------
    // Assertions
    // -------------------------------------------------------------------------

`ifndef SYNTHESIS
    // Checks begin at the first reset, because rst_n can power up high. The
    // flag is two-state, so it starts at 0 also from a random start.
    bit reset_seen;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    property no_write_past_read;
        @(posedge clk) disable iff (!rst_n || !reset_seen)
        |sym_wr_en |-> !unread[buffer] && ({1'b0, sym_wr_addr} < buffer_read_count);
    endproperty

    assert property (no_write_past_read)
        else $error("symbol buffer %0d written at unread address %0d", buffer, sym_wr_addr);
`endif

endmodule
