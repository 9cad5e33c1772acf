// -----------------------------------------------------------------------------
// rsdec_interp_slice.sv  Interpolation slice of one node memory macro
// -----------------------------------------------------------------------------

module rsdec_interp_slice #(
    parameter int SLICE = 0
) (
    input  logic        clk,
    input  logic        scan_en,

    // node memory macro
    input  logic        capture_enable,
    input  logic [63:0] ram_rdata,
    output logic [63:0] capture,

    // point powers of coefficients 2m and 2m+1
    input  logic        point_load,
    input  logic [7:0]  point_x,
    input  logic [15:0] point_power,
    input  logic [15:0] point_y_power,

    // state selection and mode of the next cycle, registered here
    input  logic        use_init_next,
    input  logic        use_loop_next,
    input  logic        update_next,

    // discrepancies and pivot, registered here
    input  logic [7:0]  disc0,
    input  logic [7:0]  disc1,
    input  logic        pivot,
    input  logic        keep,

    // coefficient 2m-1 from the slice below, 2m+1 to the slice above
    input  logic [31:0] lower_state,
    output logic [31:0] upper_state,

    // evaluation partial sums
    output logic [7:0]  partial0,
    output logic [7:0]  partial1,

    // update
    input  logic        update_enable,
    output logic [63:0] wdata
);

    // Byte [32j + 8p] is coefficient 2m+j of polynomial p (q00, q01, q10, q11)

    // -------------------------------------------------------------------------
    // Capture registers
    // -------------------------------------------------------------------------

    logic capture_clk;

    rsdec_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (capture_enable),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        capture <= ram_rdata;
    end

    // -------------------------------------------------------------------------
    // Point registers
    // -------------------------------------------------------------------------

    logic       point_clk;
    logic [7:0] x_point;
    logic [7:0] power [2];
    logic [7:0] y_power [2];

    rsdec_clock_gate u_point_gate (
        .clk         (clk),
        .enable      (point_load),
        .test_enable (scan_en),
        .gated_clk   (point_clk)
    );

    always_ff @(posedge point_clk) begin
        x_point    <= point_x;
        power[1]   <= point_power[15:8];
        y_power[0] <= point_y_power[7:0];
        y_power[1] <= point_y_power[15:8];
    end

    // x^0 is one and needs no register
    if (SLICE == 0) begin : g_power_one
        assign power[0] = 8'h01;
    end else begin : g_power_register
        always_ff @(posedge point_clk) begin
            power[0] <= point_power[7:0];
        end
    end

    // -------------------------------------------------------------------------
    // Discrepancy copies
    // -------------------------------------------------------------------------

    logic [7:0] disc0_copy;
    logic [7:0] disc1_copy;
    logic       pivot_copy;
    logic       keep_copy;

    always_ff @(posedge clk) begin
        disc0_copy <= disc0;
        disc1_copy <= disc1;
        pivot_copy <= pivot;
        keep_copy  <= keep;
    end

    // -------------------------------------------------------------------------
    // State selection
    // -------------------------------------------------------------------------

    // Local copies keep the select of 64 state bytes off the long wires
    logic       use_init;
    logic       use_loop;
    logic       update_mode;
    logic [7:0] state [2][4];

    always_ff @(posedge clk) begin
        use_init    <= use_init_next;
        use_loop    <= use_loop_next;
        update_mode <= update_next;
    end

    logic [7:0] below [4];

    always_comb begin
        for (int j = 0; j < 2; j++) begin
            for (int p = 0; p < 4; p++) begin
                if (use_init) begin
                    state[j][p] = (SLICE == 0 && j == 0 && (p == 0 || p == 3)) ? 8'h01 : 8'h00;
                end else if (use_loop) begin
                    state[j][p] = wdata[32*j + 8*p +: 8];
                end else begin
                    state[j][p] = capture[32*j + 8*p +: 8];
                end
            end
        end
        for (int p = 0; p < 4; p++) begin
            below[p]              = lower_state[8*p +: 8];
            upper_state[8*p +: 8] = state[1][p];
        end
    end

    // -------------------------------------------------------------------------
    // Products
    // -------------------------------------------------------------------------

    // For coefficient j and half c (x part or y part), two multipliers
    // evaluate q0c and q1c at the point and later scale them by D1 and D0 in
    // the update. The third multiplies the pivot's coefficient by x.
    logic [7:0] eval_factor [2][2];
    logic [7:0] scale0 [2][2];
    logic [7:0] scale1 [2][2];
    logic [7:0] shift_in [2][2];
    logic [7:0] product0 [2][2];
    logic [7:0] product1 [2][2];
    logic [7:0] product_pivot [2][2];

    always_comb begin
        for (int j = 0; j < 2; j++) begin
            eval_factor[j][0] = power[j];
            eval_factor[j][1] = y_power[j];
            for (int c = 0; c < 2; c++) begin
                scale0[j][c] = update_mode ? disc1_copy : eval_factor[j][c];
                scale1[j][c] = update_mode ? disc0_copy : eval_factor[j][c];
            end
        end
    end

    for (genvar j = 0; j < 2; j++) begin : g_coefficient
        for (genvar c = 0; c < 2; c++) begin : g_half
            logic [7:0] pivot_state;

            assign pivot_state = pivot_copy ? state[j][2 + c] : state[j][c];

            gf_mul u_mul_q0 (
                .a       (state[j][c]),
                .b       (scale0[j][c]),
                .product (product0[j][c])
            );

            gf_mul u_mul_q1 (
                .a       (state[j][2 + c]),
                .b       (scale1[j][c]),
                .product (product1[j][c])
            );

            gf_mul u_mul_pivot (
                .a       (pivot_state),
                .b       (x_point),
                .product (product_pivot[j][c])
            );
        end
    end

    // -------------------------------------------------------------------------
    // Partial sums
    // -------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        partial0 <= product0[0][0] ^ product0[0][1] ^ product0[1][0] ^ product0[1][1];
        partial1 <= product1[0][0] ^ product1[0][1] ^ product1[1][0] ^ product1[1][1];
    end

    // -------------------------------------------------------------------------
    // Update
    // -------------------------------------------------------------------------

    // The non-pivot becomes D_p Q_j + D_j Q_p, which is D1 Q0 + D0 Q1 for
    // either pivot. The pivot becomes (x + x_i) Q_p, each coefficient the one
    // below it plus x_i times itself.
    logic       wdata_clk;
    logic [7:0] combined [2][2];
    logic [7:0] shifted [2][2];
    logic [7:0] next0 [2][2];
    logic [7:0] next1 [2][2];

    always_comb begin
        for (int c = 0; c < 2; c++) begin
            shift_in[0][c] = pivot_copy ? below[2 + c] : below[c];
            shift_in[1][c] = pivot_copy ? state[0][2 + c] : state[0][c];
        end
        for (int j = 0; j < 2; j++) begin
            for (int c = 0; c < 2; c++) begin
                combined[j][c] = product0[j][c] ^ product1[j][c];
                shifted[j][c]  = product_pivot[j][c] ^ shift_in[j][c];
                if (keep_copy) begin
                    next0[j][c] = state[j][c];
                    next1[j][c] = state[j][2 + c];
                end else if (pivot_copy) begin
                    next0[j][c] = combined[j][c];
                    next1[j][c] = shifted[j][c];
                end else begin
                    next0[j][c] = shifted[j][c];
                    next1[j][c] = combined[j][c];
                end
            end
        end
    end

    rsdec_clock_gate u_wdata_gate (
        .clk         (clk),
        .enable      (update_enable),
        .test_enable (scan_en),
        .gated_clk   (wdata_clk)
    );

    always_ff @(posedge wdata_clk) begin
        for (int j = 0; j < 2; j++) begin
            for (int c = 0; c < 2; c++) begin
                wdata[32*j + 8*c +: 8]       <= next0[j][c];
                wdata[32*j + 8*(2 + c) +: 8] <= next1[j][c];
            end
        end
    end

endmodule
