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

    localparam int MULTIPLIERS = 30;

    // -------------------------------------------------------------------------
    // Sequence
    // -------------------------------------------------------------------------

    // BUILD multiplies the locator and the evaluator by (1 + X_i x) for one
    // entry per cycle, HORNER evaluates both at every locator in steps 1 to 15,
    // STREAM sends the points.
    typedef enum logic [1:0] {
        IDLE,
        BUILD,
        HORNER,
        STREAM
    } phase_t;

    phase_t     phase;
    logic [3:0] step;
    logic       stream_first;
    logic [3:0] point_index;
    logic       points_left;
    logic       take;
    logic       point_load;
    logic       last_sent;

    assign desc_ready = (phase == IDLE);
    assign take       = desc_valid & desc_ready;
    assign last_sent  = pt_valid & pt_ready & pt_last;
    assign point_load = (phase == STREAM) & points_left & (~pt_valid | pt_ready);

    logic sequence_clk;
    logic count_clk;

    // Open in reset, as a reset that starts low gives no edge
    rsdec_clock_gate u_sequence_gate (
        .clk         (clk),
        .enable      (take | (phase == BUILD) | (phase == HORNER) | last_sent | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (sequence_clk)
    );

    rsdec_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (take | point_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always_ff @(posedge sequence_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= IDLE;
            step  <= 4'd0;
        end else begin
            case (phase)
                IDLE: begin
                    if (take) begin
                        phase <= BUILD;
                        step  <= 4'd0;
                    end
                end
                BUILD: begin
                    if (step == 4'd15) begin
                        phase <= HORNER;
                        step  <= 4'd1;
                    end else begin
                        step <= step + 4'd1;
                    end
                end
                HORNER: begin
                    if (step == 4'd15) begin
                        phase <= STREAM;
                    end
                    step <= step + 4'd1;
                end
                STREAM: begin
                    if (last_sent) begin
                        phase <= IDLE;
                    end
                end
                default: begin
                    phase <= IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_first <= 1'b0;
        end else begin
            stream_first <= (phase == HORNER) & (step == 4'd15);
        end
    end

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            point_index <= 4'd0;
            points_left <= 1'b0;
        end else begin
            if (take) begin
                point_index <= 4'd0;
                points_left <= 1'b1;
            end else if (point_load) begin
                point_index <= point_index + 4'd1;
                points_left <= (point_index != 4'd15);
            end
        end
    end

    // -------------------------------------------------------------------------
    // Descriptor copy
    // -------------------------------------------------------------------------

    logic       take_clk;
    logic [7:0] locator [16];
    logic [7:0] position [16];
    logic [7:0] tree_delta [4];
    logic [5:0] tree_rel [4];

    rsdec_clock_gate u_take_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (take_clk)
    );

    always_ff @(posedge take_clk) begin
        info_chan   <= desc_chan;
        info_length <= desc_length;
        info_enable <= desc_enable;
        info_buffer <= desc_buffer;
        for (int u = 0; u < 16; u++) begin
            locator[u]  <= desc_locator[8*u +: 8];
            position[u] <= desc_pos[8*u +: 8];
        end
        for (int l = 0; l < 4; l++) begin
            tree_delta[l] <= desc_hard[8*l +: 8] ^ desc_second[8*l +: 8];
            tree_rel[l]   <= desc_rel[6*l +: 6];
        end
    end

    // -------------------------------------------------------------------------
    // Shared multipliers
    // -------------------------------------------------------------------------

    // In BUILD, multipliers 0 to 14 scale Lambda_1 to Lambda_15 and 15 to 29
    // scale Omega_0 to Omega_14. In HORNER, 0 to 15 step the y_hard sums and
    // 16 to 19 the P sums of the tree entries. Multipliers 20 to 23 form
    // y_second in the first STREAM cycle.
    logic [7:0] lambda [1:16];
    logic [7:0] omega [16];
    logic [7:0] y_hard [16];
    logic [7:0] p_sum [4];
    logic [7:0] y_second [4];
    logic [7:0] build_x;

    logic [7:0] factor_a [MULTIPLIERS];
    logic [7:0] factor_b [MULTIPLIERS];
    logic [7:0] product [MULTIPLIERS];

    always_comb begin
        for (int m = 0; m < MULTIPLIERS; m++) begin
            factor_a[m] = build_x;
            factor_b[m] = (m < 15) ? lambda[m + 1] : omega[m - 15];
        end
        if (phase == HORNER) begin
            for (int u = 0; u < 16; u++) begin
                factor_a[u] = locator[u];
                factor_b[u] = y_hard[u];
            end
            for (int l = 0; l < 4; l++) begin
                factor_a[16 + l] = locator[l];
                factor_b[16 + l] = p_sum[l];
            end
        end
        if (phase == STREAM) begin
            for (int l = 0; l < 4; l++) begin
                factor_a[20 + l] = tree_delta[l];
                factor_b[20 + l] = p_sum[l];
            end
        end
    end

    for (genvar m = 0; m < MULTIPLIERS; m++) begin : g_multiplier
        gf_mul u_mul (
            .a       (factor_a[m]),
            .b       (factor_b[m]),
            .product (product[m])
        );
    end

    // -------------------------------------------------------------------------
    // Locator, evaluator and transformed values
    // -------------------------------------------------------------------------

    logic       work_clk;
    logic       work_enable;
    logic [7:0] omega_step;
    logic [7:0] lambda_step;

    assign work_enable = take | (phase == BUILD) | (phase == HORNER);

    // Horner step j adds Omega_j to y_hard and Lambda_j to P for odd j
    assign omega_step  = omega[step];
    assign lambda_step = step[0] ? lambda[{1'b0, step[3:1], 1'b1}] : 8'h00;

    rsdec_clock_gate u_work_gate (
        .clk         (clk),
        .enable      (work_enable),
        .test_enable (scan_en),
        .gated_clk   (work_clk)
    );

    always_ff @(posedge work_clk) begin
        if (take) begin
            build_x <= desc_locator[7:0];
            for (int k = 1; k <= 16; k++) begin
                lambda[k] <= 8'h00;
            end
            for (int k = 0; k < 16; k++) begin
                omega[k] <= desc_syndrome[8*k +: 8];
            end
            for (int u = 0; u < 16; u++) begin
                y_hard[u] <= desc_syndrome[7:0];
            end
            for (int l = 0; l < 4; l++) begin
                p_sum[l] <= 8'h00;
            end
        end else if (phase == BUILD) begin
            build_x   <= locator[step + 4'd1];
            lambda[1] <= lambda[1] ^ build_x;
            for (int k = 2; k <= 16; k++) begin
                lambda[k] <= lambda[k] ^ product[k - 2];
            end
            for (int k = 1; k < 16; k++) begin
                omega[k] <= omega[k] ^ product[14 + k];
            end
        end else begin
            for (int u = 0; u < 16; u++) begin
                y_hard[u] <= product[u] ^ omega_step;
            end
            for (int l = 0; l < 4; l++) begin
                p_sum[l] <= product[16 + l] ^ lambda_step;
            end
        end
    end

    logic second_clk;

    rsdec_clock_gate u_second_gate (
        .clk         (clk),
        .enable      (stream_first),
        .test_enable (scan_en),
        .gated_clk   (second_clk)
    );

    always_ff @(posedge second_clk) begin
        if (stream_first) begin
            for (int l = 0; l < 4; l++) begin
                y_second[l] <= y_hard[l] ^ product[20 + l];
            end
        end
    end

    // -------------------------------------------------------------------------
    // Point stream
    // -------------------------------------------------------------------------

    // Point i carries entry i + 4 modulo 16, so the common entries 4 to 15
    // come first and the tree entries 0 to 3 last.
    logic [3:0] entry;

    assign entry = point_index + 4'd4;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pt_valid <= 1'b0;
        end else if (point_load) begin
            pt_valid <= 1'b1;
        end else if (pt_ready) begin
            pt_valid <= 1'b0;
        end
    end

    logic stream_clk;

    rsdec_clock_gate u_stream_gate (
        .clk         (clk),
        .enable      (point_load),
        .test_enable (scan_en),
        .gated_clk   (stream_clk)
    );

    always_ff @(posedge stream_clk) begin
        if (point_load) begin
            pt_x        <= locator[entry];
            pt_y        <= y_hard[entry];
            pt_y_second <= (point_index[3:2] == 2'b11) ? y_second[entry[1:0]] : 8'h00;
            pt_tree     <= (point_index[3:2] == 2'b11);
            pt_last     <= (point_index == 4'd15);
        end
    end

    // -------------------------------------------------------------------------
    // Codeword information
    // -------------------------------------------------------------------------

    always_comb begin
        for (int l = 0; l < 4; l++) begin
            info_tree_pos[8*l +: 8]      = position[l];
            info_tree_rel[6*l +: 6]      = tree_rel[l];
            info_tree_y_second[8*l +: 8] = y_second[l];
        end
        for (int u = 0; u < 16; u++) begin
            info_u_pos[8*u +: 8]    = position[u];
            info_u_y_hard[8*u +: 8] = y_hard[u];
            info_lambda_x[8*u +: 8] = lambda[16 - u];
        end
    end

endmodule
