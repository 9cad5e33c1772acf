// -----------------------------------------------------------------------------
// reenc_tb.sv  Re-encoder unit bench against the model's vectors
// -----------------------------------------------------------------------------

module reenc_tb;

    localparam int RECORD_WORDS = 34;
    localparam int MAX_WORDS    = 65536;
    localparam int TIMEOUT      = 200000;

    // -------------------------------------------------------------------------
    // Clock, reset and device
    // -------------------------------------------------------------------------

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5 clk = ~clk;

    logic         desc_valid;
    logic         desc_ready;
    logic [3:0]   desc_chan;
    logic [7:0]   desc_length;
    logic         desc_enable;
    logic [1:0]   desc_buffer;
    logic [127:0] desc_syndrome;
    logic [127:0] desc_pos;
    logic [127:0] desc_locator;
    logic [127:0] desc_hard;
    logic [127:0] desc_second;
    logic [95:0]  desc_rel;
    logic         pt_valid;
    logic         pt_ready;
    logic [7:0]   pt_x;
    logic [7:0]   pt_y;
    logic [7:0]   pt_y_second;
    logic         pt_tree;
    logic         pt_last;
    logic [3:0]   info_chan;
    logic [7:0]   info_length;
    logic         info_enable;
    logic [1:0]   info_buffer;
    logic [31:0]  info_tree_pos;
    logic [23:0]  info_tree_rel;
    logic [31:0]  info_tree_y_second;
    logic [127:0] info_u_pos;
    logic [127:0] info_u_y_hard;
    logic [127:0] info_lambda_x;

    rsdec_reenc u_dut (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (1'b0),
        .desc_valid         (desc_valid),
        .desc_ready         (desc_ready),
        .desc_chan          (desc_chan),
        .desc_length        (desc_length),
        .desc_enable        (desc_enable),
        .desc_buffer        (desc_buffer),
        .desc_syndrome      (desc_syndrome),
        .desc_pos           (desc_pos),
        .desc_locator       (desc_locator),
        .desc_hard          (desc_hard),
        .desc_second        (desc_second),
        .desc_rel           (desc_rel),
        .pt_valid           (pt_valid),
        .pt_ready           (pt_ready),
        .pt_x               (pt_x),
        .pt_y               (pt_y),
        .pt_y_second        (pt_y_second),
        .pt_tree            (pt_tree),
        .pt_last            (pt_last),
        .info_chan          (info_chan),
        .info_length        (info_length),
        .info_enable        (info_enable),
        .info_buffer        (info_buffer),
        .info_tree_pos      (info_tree_pos),
        .info_tree_rel      (info_tree_rel),
        .info_tree_y_second (info_tree_y_second),
        .info_u_pos         (info_u_pos),
        .info_u_y_hard      (info_u_y_hard),
        .info_lambda_x      (info_lambda_x)
    );

    // -------------------------------------------------------------------------
    // Vectors
    // -------------------------------------------------------------------------

    logic [31:0] vectors [MAX_WORDS];
    int          records;
    int          errors;
    int          reported;

    function automatic logic [127:0] field128(int base);
        return {vectors[base + 3], vectors[base + 2], vectors[base + 1], vectors[base]};
    endfunction

    function automatic logic [7:0] element(logic [127:0] packed_field, int index);
        return packed_field[8*index +: 8];
    endfunction

    task automatic mismatch(string what, int record, logic [127:0] got, logic [127:0] expected);
        errors++;
        if (reported < 20) begin
            reported++;
            $display("MISMATCH record %0d %s: got %0h expected %0h", record, what, got, expected);
        end
    endtask

    task automatic check(string what, int record, logic [127:0] got, logic [127:0] expected);
        if (got !== expected) begin
            mismatch(what, record, got, expected);
        end
    endtask

    // -------------------------------------------------------------------------
    // Descriptor driver
    // -------------------------------------------------------------------------

    longint take_time [$];

    // Inputs change 1 ns after the rising edge and outputs are sampled at the
    // falling edge, so no input changes on the edge that gated clocks use.
    task automatic drive_edge();
        @(posedge clk);
        #1;
    endtask

    task automatic send_descriptors();
        for (int r = 0; r < records; r++) begin
            int base = r * RECORD_WORDS;
            repeat ($urandom_range(0, 3)) drive_edge();
            drive_edge();
            desc_valid    = 1'b1;
            desc_length   = vectors[base][23:16];
            desc_enable   = vectors[base][7];
            desc_buffer   = vectors[base][5:4];
            desc_chan     = vectors[base][3:0];
            desc_syndrome = field128(base + 1);
            desc_pos      = field128(base + 5);
            desc_locator  = field128(base + 9);
            desc_hard     = field128(base + 13);
            desc_second   = field128(base + 17);
            desc_rel      = {vectors[base + 23], vectors[base + 22], vectors[base + 21]};
            @(negedge clk);
            while (!desc_ready) begin
                drive_edge();
                @(negedge clk);
            end
            take_time.push_back($time / 10);

            // the fields change once taken, so nothing may read them later
            drive_edge();
            desc_valid    = 1'b0;
            desc_syndrome = {$urandom, $urandom, $urandom, $urandom};
            desc_locator  = {$urandom, $urandom, $urandom, $urandom};
            desc_pos      = {$urandom, $urandom, $urandom, $urandom};
            desc_hard     = {$urandom, $urandom, $urandom, $urandom};
            desc_second   = {$urandom, $urandom, $urandom, $urandom};
        end
    endtask

    // -------------------------------------------------------------------------
    // Point checker
    // -------------------------------------------------------------------------

    int first_point_worst;
    int last_point_worst;

    task automatic check_points();
        for (int r = 0; r < records; r++) begin
            int           base = r * RECORD_WORDS;
            logic [127:0] locator = field128(base + 9);
            logic [127:0] position = field128(base + 5);
            logic [127:0] y_hard = field128(base + 24);
            logic [31:0]  p_value = vectors[base + 28];
            logic [31:0]  y_second = vectors[base + 29];
            logic [127:0] lambda_x = field128(base + 30);
            logic [127:0] rel = {32'd0, vectors[base + 23], vectors[base + 22], vectors[base + 21]};
            logic [23:0]  tree_rel;
            logic [31:0]  tree_pos;
            logic [255:0] info_first;
            longint       start;

            for (int l = 0; l < 4; l++) begin
                tree_rel[6*l +: 6] = rel[6*l +: 6];
                tree_pos[8*l +: 8] = position[8*l +: 8];
            end

            for (int i = 0; i < 16; i++) begin
                int   entry = (i + 4) % 16;
                logic tree = (i >= 12);
                do begin
                    drive_edge();
                    pt_ready = ($urandom_range(0, 3) != 0);
                    @(negedge clk);
                    if (i == 0 && pt_valid && take_time.size() != 0) begin
                        start = take_time.pop_front();
                        if ($time / 10 - start + 1 > first_point_worst) begin
                            first_point_worst = int'($time / 10 - start + 1);
                        end
                        info_first = {info_u_y_hard, info_lambda_x};
                    end
                end while (!(pt_valid && pt_ready));

                check($sformatf("point %0d x", i), r, pt_x, element(locator, entry));
                check($sformatf("point %0d y", i), r, pt_y, element(y_hard, entry));
                check($sformatf("point %0d y_second", i), r, pt_y_second,
                      tree ? y_second[8*(entry % 4) +: 8] : 8'h00);
                check($sformatf("point %0d tree", i), r, pt_tree, tree);
                check($sformatf("point %0d last", i), r, pt_last, i == 15);
            end

            if ($time / 10 - start + 1 > last_point_worst) begin
                last_point_worst = int'($time / 10 - start + 1);
            end

            check("info_chan", r, info_chan, vectors[base][3:0]);
            check("info_length", r, info_length, vectors[base][23:16]);
            check("info_enable", r, info_enable, vectors[base][7]);
            check("info_buffer", r, info_buffer, vectors[base][5:4]);
            check("info_tree_pos", r, info_tree_pos, tree_pos);
            check("info_tree_rel", r, info_tree_rel, tree_rel);
            check("info_tree_y_second", r, info_tree_y_second, y_second);
            check("info_u_pos", r, info_u_pos, position);
            check("info_u_y_hard", r, info_u_y_hard, y_hard);
            check("info_u_y_hard stable", r, info_u_y_hard, info_first[255:128]);
            check("info_lambda_x stable", r, info_lambda_x, info_first[127:0]);
            check("info_lambda_x", r, info_lambda_x, lambda_x);
            for (int l = 0; l < 4; l++) begin
                check($sformatf("P of entry %0d", l), r, u_dut.p_sum[l], p_value[8*l +: 8]);
            end
        end
    endtask

    // -------------------------------------------------------------------------
    // Sequence
    // -------------------------------------------------------------------------

    initial begin
        string path;
        int    corrupt;

        if (!$value$plusargs("vectors=%s", path)) begin
            path = "tests/cases/reenc.hex";
        end
        for (int i = 0; i < MAX_WORDS; i++) begin
            vectors[i] = 32'hffffffff;
        end
        $readmemh(path, vectors);
        records = 0;
        while (vectors[records * RECORD_WORDS][31:24] == 8'hd1) begin
            records++;
        end
        if (records == 0 || vectors[records * RECORD_WORDS] != 32'hffffffff) begin
            $display("BENCH FAIL: %s holds no readable re-encoder records", path);
            $finish;
        end

        // a flipped expected word shows that the bench can fail
        if ($value$plusargs("corrupt=%d", corrupt)) begin
            vectors[corrupt] = vectors[corrupt] ^ 32'h1;
            $display("expected word %0d flipped", corrupt);
        end

        desc_valid = 1'b0;
        pt_ready   = 1'b0;
        repeat (3) drive_edge();
        rst_n = 1'b1;

        fork
            send_descriptors();
            check_points();
        join

        $display("records %0d, cycles from taking the descriptor to the first point %0d, to the last %0d",
                 records, first_point_worst, last_point_worst);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d mismatches", errors);
        end
        $finish;
    end

    initial begin
        #(TIMEOUT * 10);
        $display("BENCH FAIL: time-out");
        $finish;
    end

endmodule
