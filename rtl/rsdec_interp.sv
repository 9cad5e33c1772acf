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

    localparam int SLICES    = 6;
    localparam int LAST_NODE = 30;
    localparam int STAGES    = 6;

    // -------------------------------------------------------------------------
    // Pass pipeline
    // -------------------------------------------------------------------------

    // A pass is issued one cycle before its stage 0. Stage 0 is the parent
    // read, 1 the capture, 2 the evaluation, 3 the reduction, 4 the update
    // and 5 the child write. Common passes take their state from the write
    // data registers and write nothing, except the twelfth, which writes the
    // root.
    logic       pass_valid [STAGES];
    logic       pass_tree  [STAGES];
    logic       pass_first [STAGES];
    logic       pass_root  [STAGES];
    logic       pass_bank  [STAGES];
    logic [4:0] pass_node  [STAGES];

    logic       issue_common;
    logic       issue_tree;
    logic       issue;
    logic       spacing_ok;
    logic       write_next;

    // Codeword progress
    logic       tree_phase;
    logic [3:0] common_count;
    logic [2:0] tree_points;
    logic [4:0] next_node;
    logic       bank;
    logic       root_written;
    logic       root_ok;
    logic       bank_free;

    // Passes start at least 3 cycles apart, so the evaluation of one never
    // meets the update of the one before on the shared multipliers.
    assign spacing_ok = ~pass_valid[0] & ~pass_valid[1];
    assign write_next = pass_valid[4] & (pass_tree[4] | pass_root[4]);
    assign bank_free  = ~bank_full[bank];
    assign root_ok    = (next_node != 5'd1) | root_written | (pass_valid[5] & pass_root[5]);

    // The twelfth common pass writes the root, so it waits for the bank.
    always_comb begin
        if (tree_phase) begin
            pt_ready = (tree_points != 3'd4);
        end else begin
            pt_ready = spacing_ok & ((common_count != 4'd11) | bank_free);
        end
    end

    // A tree read never meets the write of the pass five cycles ahead.
    assign issue_common = ~tree_phase & pt_valid & pt_ready;
    assign issue_tree   = tree_phase & spacing_ok & (tree_points == 3'd4) & root_ok & ~write_next;
    assign issue        = issue_common | issue_tree;

    logic progress_clk;
    logic tree_load;
    logic root_write;

    assign tree_load  = tree_phase & pt_valid & pt_ready;
    assign root_write = pass_valid[5] & pass_root[5];

    // Open in reset, as a reset that starts low gives no edge
    rsdec_clock_gate u_progress_gate (
        .clk         (clk),
        .enable      (issue | tree_load | root_write | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (progress_clk)
    );

    always_ff @(posedge progress_clk or negedge rst_n) begin
        if (!rst_n) begin
            tree_phase   <= 1'b0;
            common_count <= 4'd0;
            tree_points  <= 3'd0;
            next_node    <= 5'd1;
            bank         <= 1'b0;
            root_written <= 1'b0;
        end else begin
            if (issue_common) begin
                common_count <= common_count + 4'd1;
                if (common_count == 4'd11) begin
                    tree_phase <= 1'b1;
                end
            end
            if (tree_load) begin
                tree_points <= tree_points + 3'd1;
            end
            if (root_write) begin
                root_written <= 1'b1;
            end
            if (issue_tree) begin
                next_node <= next_node + 5'd1;
                if (next_node == 5'(LAST_NODE)) begin
                    tree_phase   <= 1'b0;
                    common_count <= 4'd0;
                    tree_points  <= 3'd0;
                    next_node    <= 5'd1;
                    bank         <= ~bank;
                    root_written <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s < STAGES; s++) begin
                pass_valid[s] <= 1'b0;
            end
        end else begin
            pass_valid[0] <= issue;
            for (int s = 1; s < STAGES; s++) begin
                pass_valid[s] <= pass_valid[s - 1];
            end
        end
    end

    always_ff @(posedge clk) begin
        pass_tree[0]  <= tree_phase;
        pass_first[0] <= ~tree_phase & (common_count == 4'd0);
        pass_root[0]  <= ~tree_phase & (common_count == 4'd11);
        pass_bank[0]  <= bank;
        pass_node[0]  <= next_node;
        for (int s = 1; s < STAGES; s++) begin
            pass_tree[s]  <= pass_tree[s - 1];
            pass_first[s] <= pass_first[s - 1];
            pass_root[s]  <= pass_root[s - 1];
            pass_bank[s]  <= pass_bank[s - 1];
            pass_node[s]  <= pass_node[s - 1];
        end
    end

    // -------------------------------------------------------------------------
    // Tree points
    // -------------------------------------------------------------------------

    logic [7:0] tree_x [4];
    logic [7:0] tree_y [4];
    logic [7:0] tree_y_second [4];
    logic [1:0] level;
    logic       tree_clk;

    rsdec_clock_gate u_tree_gate (
        .clk         (clk),
        .enable      (tree_load),
        .test_enable (scan_en),
        .gated_clk   (tree_clk)
    );

    always_ff @(posedge tree_clk) begin
        if (tree_load) begin
            tree_x[tree_points[1:0]]        <= pt_x;
            tree_y[tree_points[1:0]]        <= pt_y;
            tree_y_second[tree_points[1:0]] <= pt_y_second;
        end
    end

    // Tree entry of each level
    always_comb begin
        if (next_node >= 5'd15) begin
            level = 2'd3;
        end else if (next_node >= 5'd7) begin
            level = 2'd2;
        end else if (next_node >= 5'd3) begin
            level = 2'd1;
        end else begin
            level = 2'd0;
        end
    end

    // -------------------------------------------------------------------------
    // Point preparation
    // -------------------------------------------------------------------------

    // Odd nodes are hard-choice children, even nodes second-choice children.
    logic [7:0]  point_x;
    logic [7:0]  point_y;
    logic [95:0] power;
    logic [95:0] y_power;
    logic        point_clk;

    rsdec_clock_gate u_point_gate (
        .clk         (clk),
        .enable      (issue),
        .test_enable (scan_en),
        .gated_clk   (point_clk)
    );

    always_ff @(posedge point_clk) begin
        if (issue_common) begin
            point_x <= pt_x;
            point_y <= pt_y;
        end else if (issue_tree) begin
            point_x <= tree_x[level];
            point_y <= next_node[0] ? tree_y[level] : tree_y_second[level];
        end
    end

    rsdec_interp_prep u_prep (
        .clk        (clk),
        .scan_en    (scan_en),
        .first_step (pass_valid[0]),
        .x          (point_x),
        .y          (point_y),
        .power      (power),
        .y_power    (y_power)
    );

    // -------------------------------------------------------------------------
    // Slices
    // -------------------------------------------------------------------------

    logic              capture_enable;
    logic              use_init_next;
    logic              use_loop_next;
    logic [7:0]        disc0;
    logic [7:0]        disc1;
    logic              pivot;
    logic              keep;
    logic [31:0]       slice_upper [SLICES];
    logic [31:0]       slice_lower [SLICES];
    logic [7:0]        partial0 [SLICES];
    logic [7:0]        partial1 [SLICES];

    assign capture_enable = (pass_valid[1] & pass_tree[1]) | search_rd_grant;

    // The state feeds the evaluation in stage 2 and the update in stage 4
    assign use_init_next  = pass_valid[1] ? pass_first[1] : pass_first[3];
    assign use_loop_next  = pass_valid[1] ? ~pass_tree[1] : ~pass_tree[3];

    // Coefficient 2m-1 reaches slice m for the shift of the pivot
    always_comb begin
        slice_lower[0] = 32'd0;
        for (int m = 1; m < SLICES; m++) begin
            slice_lower[m] = slice_upper[m - 1];
        end
    end

    for (genvar m = 0; m < SLICES; m++) begin : g_slice
        rsdec_interp_slice #(
            .SLICE (m)
        ) u_slice (
            .clk            (clk),
            .scan_en        (scan_en),
            .capture_enable (capture_enable),
            .ram_rdata      (ram_rdata[64*m +: 64]),
            .capture        (node_rdata[64*m +: 64]),
            .point_load     (pass_valid[1]),
            .point_x        (power[15:8]),
            .point_power    (power[16*m +: 16]),
            .point_y_power  (y_power[16*m +: 16]),
            .use_init_next  (use_init_next),
            .use_loop_next  (use_loop_next),
            .update_next    (pass_valid[3]),
            .disc0          (disc0),
            .disc1          (disc1),
            .pivot          (pivot),
            .keep           (keep),
            .lower_state    (slice_lower[m]),
            .upper_state    (slice_upper[m]),
            .partial0       (partial0[m]),
            .partial1       (partial1[m]),
            .update_enable  (pass_valid[4]),
            .wdata          (ram_wdata[64*m +: 64])
        );
    end

    // -------------------------------------------------------------------------
    // Reduction and pivot
    // -------------------------------------------------------------------------

    // The weighted degrees are kept as their difference w1 - w0, which lies
    // in -17 to 15. Q0 is the pivot on a tie.
    logic signed [5:0] node_difference [15];
    logic signed [5:0] tree_difference;
    logic signed [5:0] loop_difference;
    logic signed [5:0] parent_difference;
    logic signed [5:0] child_difference;
    logic [3:0]        parent_node;
    logic [15:0]       leaf_q1 [2];

    assign parent_node = 4'((pass_node[3] - 5'd1) >> 1);

    always_comb begin
        disc0 = 8'h00;
        disc1 = 8'h00;
        for (int m = 0; m < SLICES; m++) begin
            disc0 = disc0 ^ partial0[m];
            disc1 = disc1 ^ partial1[m];
        end

        tree_difference = 6'sd0;
        for (int n = 0; n < 15; n++) begin
            if (parent_node == 4'(n)) begin
                tree_difference = node_difference[n];
            end
        end

        if (pass_first[3]) begin
            parent_difference = -6'sd1;
        end else if (!pass_tree[3]) begin
            parent_difference = loop_difference;
        end else begin
            parent_difference = tree_difference;
        end

        keep  = (disc0 == 8'h00) & (disc1 == 8'h00);
        pivot = ~((disc0 != 8'h00) & ((disc1 == 8'h00) | (parent_difference >= 0)));

        if (keep) begin
            child_difference = parent_difference;
        end else if (pivot) begin
            child_difference = parent_difference + 6'sd1;
        end else begin
            child_difference = parent_difference - 6'sd1;
        end
    end

    // Weighted degree registers
    logic loop_clk;
    logic node_clk;
    logic leaf_clk;
    logic loop_load;
    logic node_load;
    logic leaf_load;

    assign loop_load = pass_valid[3] & ~pass_tree[3];
    assign node_load = pass_valid[3] & (pass_tree[3] ? (pass_node[3] < 5'd15) : pass_root[3]);
    assign leaf_load = pass_valid[3] & pass_tree[3] & (pass_node[3] >= 5'd15);

    rsdec_clock_gate u_loop_gate (
        .clk         (clk),
        .enable      (loop_load),
        .test_enable (scan_en),
        .gated_clk   (loop_clk)
    );

    rsdec_clock_gate u_node_gate (
        .clk         (clk),
        .enable      (node_load),
        .test_enable (scan_en),
        .gated_clk   (node_clk)
    );

    rsdec_clock_gate u_leaf_gate (
        .clk         (clk),
        .enable      (leaf_load),
        .test_enable (scan_en),
        .gated_clk   (leaf_clk)
    );

    always_ff @(posedge loop_clk) begin
        if (loop_load) begin
            loop_difference <= child_difference;
        end
    end

    always_ff @(posedge node_clk) begin
        if (node_load) begin
            if (!pass_tree[3]) begin
                node_difference[0] <= child_difference;
            end else begin
                node_difference[pass_node[3][3:0]] <= child_difference;
            end
        end
    end

    always_ff @(posedge leaf_clk) begin
        if (leaf_load) begin
            leaf_q1[pass_bank[3]][4'(pass_node[3] - 5'd15)] <= child_difference < 0;
        end
    end

    // -------------------------------------------------------------------------
    // Node memory port and search reads
    // -------------------------------------------------------------------------

    // The engine owns the port from the root write to the last leaf write.
    // Search reads are taken outside that window only, because the capture
    // registers hold the parent of each tree pass until its update. The
    // grant is registered: it rises in the cycle after the node memory took
    // the request, so the data in the capture registers is valid in the
    // cycle after the grant. No request is taken in a grant cycle, as the
    // request still shows the address just read.
    logic       engine_enable;
    logic       engine_write;
    logic [5:0] engine_addr;
    logic       port_owned;
    logic       last_write;
    logic       search_take;

    assign last_write  = pass_valid[5] & pass_tree[5] & (pass_node[5] == 5'(LAST_NODE));
    assign search_take = search_rd_req & ~port_owned & ~search_rd_grant;
    assign ram_enable  = engine_enable | search_take;
    assign ram_write   = engine_write;
    assign ram_addr    = port_owned ? engine_addr : search_rd_addr;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            engine_enable   <= 1'b0;
            engine_write    <= 1'b0;
            port_owned      <= 1'b0;
            search_rd_grant <= 1'b0;
        end else begin
            engine_enable   <= write_next | issue_tree;
            engine_write    <= write_next;
            search_rd_grant <= search_take;
            if (pass_valid[4] & pass_root[4]) begin
                port_owned <= 1'b1;
            end else if (last_write) begin
                port_owned <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (write_next) begin
            engine_addr <= {pass_bank[4], pass_root[4] ? 5'd0 : pass_node[4]};
        end else begin
            engine_addr <= {bank, 1'b0, 4'((next_node - 5'd1) >> 1)};
        end
    end

    // -------------------------------------------------------------------------
    // Bank handover
    // -------------------------------------------------------------------------

    logic full_clk;

    // Open in reset, as a reset that starts low gives no edge
    rsdec_clock_gate u_full_gate (
        .clk         (clk),
        .enable      (last_write | bank_release[0] | bank_release[1] | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (full_clk)
    );

    always_ff @(posedge full_clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_full <= 2'b00;
        end else begin
            for (int b = 0; b < 2; b++) begin
                if (last_write & (pass_bank[5] == 1'(b))) begin
                    bank_full[b] <= 1'b1;
                end else if (bank_release[b]) begin
                    bank_full[b] <= 1'b0;
                end
            end
        end
    end

    // Descriptor of each bank, loaded with the last point of its codeword
    logic [486:0] bank_descriptor [2];
    logic [486:0] descriptor;

    assign descriptor = {info_chan, info_length, info_enable, info_buffer, info_tree_pos,
                         info_tree_rel, info_tree_y_second, info_u_pos, info_u_y_hard,
                         info_lambda_x};

    for (genvar b = 0; b < 2; b++) begin : g_bank
        logic         descriptor_clk;
        logic [486:0] held;

        rsdec_clock_gate u_descriptor_gate (
            .clk         (clk),
            .enable      (pt_valid & pt_ready & pt_last & (bank == 1'(b))),
            .test_enable (scan_en),
            .gated_clk   (descriptor_clk)
        );

        always_ff @(posedge descriptor_clk) begin
            held <= descriptor;
        end

        assign bank_descriptor[b] = held;
    end

    assign {sd_chan, sd_length, sd_enable, sd_buffer, sd_tree_pos, sd_tree_rel, sd_tree_y_second,
            sd_u_pos, sd_u_y_hard, sd_lambda_x} = bank_descriptor[sd_bank];
    assign sd_leaf_q1 = leaf_q1[sd_bank];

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

    // Node update bound: every child write follows a read of its parent by
    // at most 5 cycles, so write - read + 1 is at most 6.
    logic       child_write;
    logic [5:0] parent_addr;

    assign child_write = ram_enable & ram_write & (ram_addr[4:0] != 5'd0);
    assign parent_addr = {ram_addr[5], 5'((ram_addr[4:0] - 5'd1) >> 1)};

    node_update_bound : assert property (
        @(posedge clk) disable iff (!rst_n || !reset_seen)
        child_write |->
            ($past(ram_enable & ~ram_write, 1) & ($past(ram_addr, 1) == parent_addr)) |
            ($past(ram_enable & ~ram_write, 2) & ($past(ram_addr, 2) == parent_addr)) |
            ($past(ram_enable & ~ram_write, 3) & ($past(ram_addr, 3) == parent_addr)) |
            ($past(ram_enable & ~ram_write, 4) & ($past(ram_addr, 4) == parent_addr)) |
            ($past(ram_enable & ~ram_write, 5) & ($past(ram_addr, 5) == parent_addr))
    ) else $error("node update bound: child write at %0h without a parent read in the last 5 cycles", ram_addr);

    shared_multipliers : assert property (
        @(posedge clk) disable iff (!rst_n || !reset_seen)
        !(pass_valid[2] & pass_valid[4])
    ) else $error("evaluation and update in the same cycle");

    point_order : assert property (
        @(posedge clk) disable iff (!rst_n || !reset_seen)
        (pt_valid & pt_ready) |-> (pt_tree == tree_phase) & (pt_last == (tree_points == 3'd3))
    ) else $error("point out of order");

    single_port : assert property (
        @(posedge clk) disable iff (!rst_n || !reset_seen)
        !(write_next & issue_tree)
    ) else $error("tree read issued against a child write");
`endif

endmodule
