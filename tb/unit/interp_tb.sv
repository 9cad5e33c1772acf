// -----------------------------------------------------------------------------
// interp_tb.sv  Interpolation engine unit bench against the model's vectors
// -----------------------------------------------------------------------------

module interp_tb;

    localparam int INTERP_WORDS = 436;
    localparam int REENC_WORDS  = 34;
    localparam int NODE_WORDS   = 13;
    localparam int NODES        = 31;
    localparam int MAX_WORDS    = 65536;
    localparam int TIMEOUT      = 400000;
    localparam int BOUND        = 6;
    localparam int PASSES       = 3;

    // -------------------------------------------------------------------------
    // Clock, reset and devices
    // -------------------------------------------------------------------------

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5 clk = ~clk;

    // descriptor into the re-encoder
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

    // point stream and information from the re-encoder
    logic         reenc_pt_valid;
    logic         reenc_pt_ready;
    logic [7:0]   reenc_pt_x;
    logic [7:0]   reenc_pt_y;
    logic [7:0]   reenc_pt_y_second;
    logic         reenc_pt_tree;
    logic         reenc_pt_last;
    logic [486:0] reenc_info;

    // point stream and information from the bench
    logic         bench_pt_valid;
    logic [7:0]   bench_pt_x;
    logic [7:0]   bench_pt_y;
    logic [7:0]   bench_pt_y_second;
    logic         bench_pt_tree;
    logic         bench_pt_last;
    logic [486:0] bench_info;

    // engine side
    logic         chained;
    logic         pt_valid;
    logic         pt_ready;
    logic [7:0]   pt_x;
    logic [7:0]   pt_y;
    logic [7:0]   pt_y_second;
    logic         pt_tree;
    logic         pt_last;
    logic [486:0] info;
    logic         ram_enable;
    logic         ram_write;
    logic [5:0]   ram_addr;
    logic [383:0] ram_wdata;
    logic [383:0] ram_rdata;
    logic         search_rd_req;
    logic [5:0]   search_rd_addr;
    logic         search_rd_grant;
    logic [383:0] node_rdata;
    logic [1:0]   bank_full;
    logic [1:0]   bank_release;
    logic         sd_bank;
    logic [486:0] sd_descriptor;
    logic [15:0]  sd_leaf_q1;

    rsdec_reenc u_reenc (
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
        .pt_valid           (reenc_pt_valid),
        .pt_ready           (reenc_pt_ready),
        .pt_x               (reenc_pt_x),
        .pt_y               (reenc_pt_y),
        .pt_y_second        (reenc_pt_y_second),
        .pt_tree            (reenc_pt_tree),
        .pt_last            (reenc_pt_last),
        .info_chan          (reenc_info[486:483]),
        .info_length        (reenc_info[482:475]),
        .info_enable        (reenc_info[474]),
        .info_buffer        (reenc_info[473:472]),
        .info_tree_pos      (reenc_info[471:440]),
        .info_tree_rel      (reenc_info[439:416]),
        .info_tree_y_second (reenc_info[415:384]),
        .info_u_pos         (reenc_info[383:256]),
        .info_u_y_hard      (reenc_info[255:128]),
        .info_lambda_x      (reenc_info[127:0])
    );

    assign pt_valid       = chained ? reenc_pt_valid : bench_pt_valid;
    assign pt_x           = chained ? reenc_pt_x : bench_pt_x;
    assign pt_y           = chained ? reenc_pt_y : bench_pt_y;
    assign pt_y_second    = chained ? reenc_pt_y_second : bench_pt_y_second;
    assign pt_tree        = chained ? reenc_pt_tree : bench_pt_tree;
    assign pt_last        = chained ? reenc_pt_last : bench_pt_last;
    assign info           = chained ? reenc_info : bench_info;
    assign reenc_pt_ready = chained & pt_ready;

    rsdec_interp u_interp (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (1'b0),
        .pt_valid           (pt_valid),
        .pt_ready           (pt_ready),
        .pt_x               (pt_x),
        .pt_y               (pt_y),
        .pt_y_second        (pt_y_second),
        .pt_tree            (pt_tree),
        .pt_last            (pt_last),
        .info_chan          (info[486:483]),
        .info_length        (info[482:475]),
        .info_enable        (info[474]),
        .info_buffer        (info[473:472]),
        .info_tree_pos      (info[471:440]),
        .info_tree_rel      (info[439:416]),
        .info_tree_y_second (info[415:384]),
        .info_u_pos         (info[383:256]),
        .info_u_y_hard      (info[255:128]),
        .info_lambda_x      (info[127:0]),
        .ram_enable         (ram_enable),
        .ram_write          (ram_write),
        .ram_addr           (ram_addr),
        .ram_wdata          (ram_wdata),
        .ram_rdata          (ram_rdata),
        .search_rd_req      (search_rd_req),
        .search_rd_addr     (search_rd_addr),
        .search_rd_grant    (search_rd_grant),
        .node_rdata         (node_rdata),
        .bank_full          (bank_full),
        .bank_release       (bank_release),
        .sd_bank            (sd_bank),
        .sd_chan            (sd_descriptor[486:483]),
        .sd_length          (sd_descriptor[482:475]),
        .sd_enable          (sd_descriptor[474]),
        .sd_buffer          (sd_descriptor[473:472]),
        .sd_tree_pos        (sd_descriptor[471:440]),
        .sd_tree_rel        (sd_descriptor[439:416]),
        .sd_tree_y_second   (sd_descriptor[415:384]),
        .sd_u_pos           (sd_descriptor[383:256]),
        .sd_u_y_hard        (sd_descriptor[255:128]),
        .sd_lambda_x        (sd_descriptor[127:0]),
        .sd_leaf_q1         (sd_leaf_q1)
    );

    rsdec_node_ram u_ram (
        .clk     (clk),
        .scan_en (1'b0),
        .enable  (ram_enable),
        .write   (ram_write),
        .addr    (ram_addr),
        .wdata   (ram_wdata),
        .rdata   (ram_rdata)
    );

    // -------------------------------------------------------------------------
    // Vectors and checks
    // -------------------------------------------------------------------------

    logic [31:0] interp_vectors [MAX_WORDS];
    logic [31:0] reenc_vectors [MAX_WORDS];
    int          records;
    int          errors;
    int          reported;

    function automatic int record_base(int record);
        return record * INTERP_WORDS;
    endfunction

    function automatic logic [383:0] expected_node(int record, int node);
        logic [383:0] word;
        int           base = record_base(record) + 32 + NODE_WORDS * node;
        for (int w = 0; w < 12; w++) begin
            word[32*w +: 32] = interp_vectors[base + w];
        end
        return word;
    endfunction

    function automatic int expected_difference(int record, int node);
        logic [31:0] counters = interp_vectors[record_base(record) + 32 + NODE_WORDS * node + 12];
        return int'($signed(counters[15:8])) - int'($signed(counters[7:0]));
    endfunction

    function automatic logic [486:0] expected_descriptor(int record);
        int           base = record_base(record);
        logic [511:0] fields;
        for (int w = 0; w < 16; w++) begin
            fields[32*w +: 32] = interp_vectors[base + w];
        end
        return {fields[3:0], fields[23:16], fields[7], fields[5:4], fields[63:32],
                fields[87:64], fields[127:96], fields[255:128], fields[383:256], fields[511:384]};
    endfunction

    task automatic fail(string message);
        errors++;
        if (reported < 20) begin
            reported++;
            $display("MISMATCH at cycle %0d: %s", $time / 10, message);
        end
    endtask

    function automatic int pass_of(int k);
        return (k / records < PASSES) ? k / records : PASSES - 1;
    endfunction

    // Inputs change 1 ns after the rising edge and outputs are sampled at the
    // falling edge, so no input changes on the edge that gated clocks use.
    task automatic drive_edge();
        @(posedge clk);
        #1;
    endtask

    // -------------------------------------------------------------------------
    // Codeword bookkeeping
    // -------------------------------------------------------------------------

    // Codeword k of the run uses bank k mod 2 and the record order[k]. Its
    // search stand-in reads nodes first_read[k] to 30.
    int     order [$];
    int     first_read [$];
    int     codeword_reads [int];
    longint take_cycle [int];
    longint root_write_cycle [int];
    longint last_write_cycle [int];
    int     started;
    int     rooted;
    int     searched;
    int     bank_codeword [2];
    int     bank_writes [2];
    int     search_delay_max;
    int     search_first;

    // -------------------------------------------------------------------------
    // Engine window on the node memory port
    // -------------------------------------------------------------------------

    // The window runs from a root write to the next last leaf write, both
    // cycles included, as seen at the port. A search read is taken in the
    // cycle before its registered grant, and it must be a read of the
    // requested address outside the window.
    logic root_write;
    logic last_leaf_write;
    logic window_open;
    logic in_window;
    logic in_window_before;
    int   window_reads;

    assign root_write      = ram_enable & ram_write & (ram_addr[4:0] == 5'd0);
    assign last_leaf_write = ram_enable & ram_write & (ram_addr[4:0] == 5'(NODES - 1));
    assign in_window       = root_write | window_open;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_open      <= 1'b0;
            in_window_before <= 1'b0;
        end else begin
            in_window_before <= in_window;
            if (root_write) begin
                window_open <= 1'b1;
            end else if (last_leaf_write) begin
                window_open <= 1'b0;
            end
        end
    end

    search_read_outside_window : assert property (
        @(posedge clk) disable iff (!rst_n)
        search_rd_grant |-> $past(!in_window && ram_enable && !ram_write && ram_addr == search_rd_addr)
    ) else $error("search read taken in cycle %0d inside the engine window or at another address",
                  $time / 10 - 1);

    always @(negedge clk) begin
        if (rst_n && search_rd_grant && in_window_before) begin
            window_reads++;
        end
    end

    // -------------------------------------------------------------------------
    // Node memory monitor
    // -------------------------------------------------------------------------

    // Every read inside the window is the parent read of a tree pass, and
    // the passes write their children in the order of those reads.
    longint parent_read_cycle [$];
    int     parent_read_addr [$];
    int     worst_count;
    int     least_count;
    int     bank_wait_cycles [PASSES];
    int     search_reads;
    int     search_held;

    // Coverage of the bank wait and of search reads held off by the tree
    always @(negedge clk) begin
        if (rst_n && !u_interp.tree_phase && u_interp.common_count == 4'd11 && pt_valid
                && bank_full[u_interp.bank]) begin
            bank_wait_cycles[pass_of(rooted)]++;
        end
        if (rst_n && search_rd_grant) begin
            search_reads++;
        end
        if (rst_n && search_rd_req && u_interp.port_owned) begin
            search_held++;
        end
    end

    // Free port cycles before the root write of codeword k, from the last
    // leaf write before it, and the search reads taken in them
    longint free_from = -1;
    int     free_reads;
    int     free_cycles [int];
    int     free_cycle_reads [int];

    always @(negedge clk) begin
        if (rst_n && search_rd_grant) begin
            free_reads++;
        end
        if (rst_n && ram_enable && !ram_write && in_window) begin
            parent_read_cycle.push_back($time / 10);
            parent_read_addr.push_back(int'(ram_addr));
        end
        if (rst_n && ram_enable && ram_write) begin
            automatic int     b = int'(ram_addr[5]);
            automatic int     node = int'(ram_addr[4:0]);
            automatic int     record;
            automatic longint cycle = $time / 10;

            if (node == 0) begin
                if (rooted >= order.size()) begin
                    fail("root write of a codeword that was never sent");
                end else begin
                    if (free_from >= 0) begin
                        free_cycles[rooted]      = int'(cycle - free_from - 1);
                        free_cycle_reads[rooted] = free_reads;
                        if (free_reads > (free_cycles[rooted] + 1) / 2) begin
                            fail($sformatf("%0d search reads in %0d free cycles", free_reads, free_cycles[rooted]));
                        end
                    end
                    root_write_cycle[rooted] = cycle;
                    bank_codeword[b]         = rooted;
                    bank_writes[b]           = 0;
                    rooted++;
                end
            end else begin
                automatic int parent = 32 * b + (node - 1) / 2;
                automatic int count;
                if (parent_read_cycle.size() == 0) begin
                    fail($sformatf("node %0d of bank %0d written without a parent read", node, b));
                    count = 0;
                end else begin
                    count = int'(cycle - parent_read_cycle.pop_front() + 1);
                    if (parent_read_addr.pop_front() != parent) begin
                        fail($sformatf("node %0d of bank %0d written after a read of another node", node, b));
                    end
                end
                if (count > worst_count) begin
                    worst_count = count;
                end
                if (count < least_count) begin
                    least_count = count;
                end
                if (count > BOUND) begin
                    fail($sformatf("node %0d of bank %0d written %0d cycles after its parent read", node, b, count));
                end
            end

            record = order[bank_codeword[b]];
            bank_writes[b]++;
            if (ram_wdata !== expected_node(record, node)) begin
                fail($sformatf("record %0d node %0d written %h expected %h", record, node,
                               ram_wdata, expected_node(record, node)));
            end
            if (node < 15 && int'(u_interp.node_difference[node]) != expected_difference(record, node)) begin
                fail($sformatf("record %0d node %0d w1 - w0 is %0d expected %0d", record, node,
                               int'(u_interp.node_difference[node]), expected_difference(record, node)));
            end
            if (node == NODES - 1) begin
                last_write_cycle[bank_codeword[b]] = cycle;
                free_from  = cycle;
                free_reads = 0;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Root search stand-in
    // -------------------------------------------------------------------------

    // Reads the nodes of a full bank through the arbiter, checks the search
    // descriptor and releases the bank after a random delay.
    task automatic search_codeword(int k);
        int     b = k % 2;
        int     record;
        int     sent;
        int     checked;
        longint due [$];
        int     due_node [$];

        do begin
            drive_edge();
            @(negedge clk);
        end while (!bank_full[b]);
        record  = order[k];
        sent    = first_read[k];
        checked = first_read[k];
        if (bank_writes[b] != NODES) begin
            fail($sformatf("record %0d: %0d node writes before the bank was full", record, bank_writes[b]));
        end

        repeat ($urandom_range(0, search_delay_max)) drive_edge();

        // The request holds its address until the grant, and the data
        // follows in the cycle after the grant.
        while (checked < NODES) begin
            drive_edge();
            search_rd_req  = (sent < NODES);
            search_rd_addr = {b[0], 5'(sent)};
            @(negedge clk);
            if (due.size() != 0 && due[0] == $time / 10) begin
                if (node_rdata !== expected_node(record, due_node[0])) begin
                    fail($sformatf("record %0d node %0d read %h expected %h", record, due_node[0],
                                   node_rdata, expected_node(record, due_node[0])));
                end
                void'(due.pop_front());
                void'(due_node.pop_front());
                checked++;
            end
            if (search_rd_grant) begin
                if (!search_rd_req) begin
                    fail("search grant without a request");
                end
                due.push_back($time / 10 + 1);
                due_node.push_back(sent);
                sent++;
            end
        end

        codeword_reads[k] = NODES - first_read[k];

        drive_edge();
        search_rd_req = 1'b0;
        sd_bank       = b[0];
        @(negedge clk);
        if (sd_descriptor !== expected_descriptor(record)) begin
            fail($sformatf("record %0d search descriptor %h expected %h", record, sd_descriptor,
                           expected_descriptor(record)));
        end
        if (sd_leaf_q1 !== interp_vectors[record_base(record) + 435][15:0]) begin
            fail($sformatf("record %0d leaf_q1 %h expected %h", record, sd_leaf_q1,
                           interp_vectors[record_base(record) + 435][15:0]));
        end

        drive_edge();
        bank_release[b] = 1'b1;
        drive_edge();
        bank_release = 2'b00;
        searched++;
    endtask

    initial begin
        search_rd_req = 1'b0;
        search_rd_addr = 6'd0;
        sd_bank = 1'b0;
        bank_release = 2'b00;
        @(posedge rst_n);
        for (int k = 0; ; k++) begin
            search_codeword(k);
        end
    end

    // -------------------------------------------------------------------------
    // Point drivers
    // -------------------------------------------------------------------------

    // Points of each record straight from the vectors, with random gaps
    task automatic send_points(int record);
        int base = record_base(record);
        order.push_back(record);
        first_read.push_back(search_first);
        started++;
        bench_info = expected_descriptor(record);
        for (int i = 0; i < 16; i++) begin
            logic [31:0] word = interp_vectors[base + 16 + i];
            drive_edge();
            bench_pt_valid = 1'b0;
            repeat ($urandom_range(0, 4) == 0 ? $urandom_range(1, 6) : 0) drive_edge();
            bench_pt_valid    = 1'b1;
            bench_pt_x        = word[7:0];
            bench_pt_y        = word[15:8];
            bench_pt_y_second = word[23:16];
            bench_pt_tree     = word[24];
            bench_pt_last     = word[25];
            @(negedge clk);
            while (!pt_ready) begin
                drive_edge();
                @(negedge clk);
            end
        end
        drive_edge();
        bench_pt_valid = 1'b0;
        bench_info     = {487{1'b1}};
    endtask

    // Descriptors of the matching re-encoder records
    task automatic send_descriptor(int record);
        int base = record * REENC_WORDS;
        drive_edge();
        desc_valid    = 1'b1;
        desc_length   = reenc_vectors[base][23:16];
        desc_enable   = reenc_vectors[base][7];
        desc_buffer   = reenc_vectors[base][5:4];
        desc_chan     = reenc_vectors[base][3:0];
        desc_syndrome = {reenc_vectors[base + 4], reenc_vectors[base + 3], reenc_vectors[base + 2], reenc_vectors[base + 1]};
        desc_pos      = {reenc_vectors[base + 8], reenc_vectors[base + 7], reenc_vectors[base + 6], reenc_vectors[base + 5]};
        desc_locator  = {reenc_vectors[base + 12], reenc_vectors[base + 11], reenc_vectors[base + 10], reenc_vectors[base + 9]};
        desc_hard     = {reenc_vectors[base + 16], reenc_vectors[base + 15], reenc_vectors[base + 14], reenc_vectors[base + 13]};
        desc_second   = {reenc_vectors[base + 20], reenc_vectors[base + 19], reenc_vectors[base + 18], reenc_vectors[base + 17]};
        desc_rel      = {reenc_vectors[base + 23], reenc_vectors[base + 22], reenc_vectors[base + 21]};
        @(negedge clk);
        while (!desc_ready) begin
            drive_edge();
            @(negedge clk);
        end
        take_cycle[order.size()] = $time / 10;
        order.push_back(record);
        first_read.push_back(search_first);
        started++;
        drive_edge();
        desc_valid = 1'b0;
    endtask

    task automatic wait_searched(int count);
        while (searched < count) begin
            drive_edge();
        end
    endtask

    // -------------------------------------------------------------------------
    // Sequence
    // -------------------------------------------------------------------------

    initial begin
        string  interp_path;
        string  reenc_path;
        int     corrupt;

        if (!$value$plusargs("interp=%s", interp_path)) begin
            interp_path = "tests/cases/interp.hex";
        end
        if (!$value$plusargs("reenc=%s", reenc_path)) begin
            reenc_path = "tests/cases/reenc.hex";
        end
        for (int i = 0; i < MAX_WORDS; i++) begin
            interp_vectors[i] = 32'hffffffff;
            reenc_vectors[i]  = 32'hffffffff;
        end
        $readmemh(interp_path, interp_vectors);
        $readmemh(reenc_path, reenc_vectors);
        records = 0;
        while (interp_vectors[records * INTERP_WORDS][31:24] == 8'hd3) begin
            if (reenc_vectors[records * REENC_WORDS][23:0] != interp_vectors[records * INTERP_WORDS][23:0]) begin
                $display("BENCH FAIL: record %0d differs between the re-encoder and interpolation vectors", records);
                $finish;
            end
            records++;
        end
        if (records == 0 || interp_vectors[records * INTERP_WORDS] != 32'hffffffff) begin
            $display("BENCH FAIL: %s holds no readable interpolation records", interp_path);
            $finish;
        end

        // a flipped expected word shows that the bench can fail
        if ($value$plusargs("corrupt=%d", corrupt)) begin
            interp_vectors[corrupt] = interp_vectors[corrupt] ^ 32'h1;
            $display("expected word %0d flipped", corrupt);
        end

        chained        = 1'b0;
        search_first   = 0;
        desc_valid     = 1'b0;
        bench_pt_valid = 1'b0;
        bench_info     = '0;
        least_count    = 1 << 30;
        repeat (3) drive_edge();
        rst_n = 1'b1;

        // pass 1: points from the vectors, slow and random search
        search_delay_max = 60;
        for (int r = 0; r < records; r++) begin
            send_points(r);
        end
        wait_searched(records);

        // pass 2: re-encoder in front, one codeword at a time
        chained          = 1'b1;
        search_delay_max = 10;
        for (int r = 0; r < records; r++) begin
            automatic int k = order.size();
            send_descriptor(r);
            wait_searched(k + 1);
        end

        // pass 3: re-encoder in front, descriptors back to back, and the 16
        // leaves read at once, the most that root search loads
        search_delay_max = 0;
        search_first     = NODES - 16;
        for (int r = 0; r < records; r++) begin
            send_descriptor(r);
        end
        wait_searched(order.size());

        report();
        $finish;
    end

    // -------------------------------------------------------------------------
    // Figures
    // -------------------------------------------------------------------------

    task automatic report();
        int     reads_least;
        int     reads_most;
        int     reads_total;
        int     reads_all;
        int     stage2_least;
        int     stage2_most;
        int     spacing_least;
        int     spacing_most;
        int     free_least;
        int     free_most;
        int     free_reads_most;
        int     window_least;
        int     window_most;
        int     from;
        int     to;
        longint stage2;
        longint spacing;
        longint window;
        bit     complete;

        $display("codewords %0d (%0d records, %0d passes)", order.size(), records, PASSES);
        $display("node update count (write - read + 1) %0d to %0d", least_count, worst_count);
        reads_all = 0;
        complete  = 1'b1;
        for (int p = 0; p < PASSES; p++) begin
            from            = p * records;
            to              = (p + 1) * records;
            reads_least     = 1 << 30;
            reads_most      = 0;
            reads_total     = 0;
            stage2_least    = 1 << 30;
            stage2_most     = 0;
            spacing_least   = 1 << 30;
            spacing_most    = 0;
            free_least      = 1 << 30;
            free_most       = 0;
            free_reads_most = 0;
            window_least    = 1 << 30;
            window_most     = 0;
            for (int k = from; k < to; k++) begin
                if (!codeword_reads.exists(k) || !last_write_cycle.exists(k)) begin
                    complete = 1'b0;
                    continue;
                end
                reads_least = (codeword_reads[k] < reads_least) ? codeword_reads[k] : reads_least;
                reads_most  = (codeword_reads[k] > reads_most) ? codeword_reads[k] : reads_most;
                reads_total += codeword_reads[k];
                window       = last_write_cycle[k] - root_write_cycle[k] + 1;
                window_least = (window < window_least) ? int'(window) : window_least;
                window_most  = (window > window_most) ? int'(window) : window_most;
                if (take_cycle.exists(k)) begin
                    stage2       = last_write_cycle[k] - take_cycle[k] + 1;
                    stage2_least = (stage2 < stage2_least) ? int'(stage2) : stage2_least;
                    stage2_most  = (stage2 > stage2_most) ? int'(stage2) : stage2_most;
                end
                if (k > from) begin
                    spacing         = last_write_cycle[k] - last_write_cycle[k - 1];
                    spacing_least   = (spacing < spacing_least) ? int'(spacing) : spacing_least;
                    spacing_most    = (spacing > spacing_most) ? int'(spacing) : spacing_most;
                    free_least      = (free_cycles[k] < free_least) ? free_cycles[k] : free_least;
                    free_most       = (free_cycles[k] > free_most) ? free_cycles[k] : free_most;
                    free_reads_most = (free_cycle_reads[k] > free_reads_most) ? free_cycle_reads[k] : free_reads_most;
                end
            end
            reads_all += reads_total;
            $display("pass %0d: search reads per codeword %0d to %0d, %0d in all", p + 1,
                     reads_least, reads_most, reads_total);
            if (stage2_most > 0) begin
                $display("pass %0d: stage 2 cycles, descriptor taken to last leaf write, %0d to %0d", p + 1,
                         stage2_least, stage2_most);
            end
            $display("pass %0d: engine window, root write to last leaf write, %0d to %0d cycles", p + 1,
                     window_least, window_most);
            $display("pass %0d: last leaf writes %0d to %0d cycles apart, mean %0.1f", p + 1,
                     spacing_least, spacing_most,
                     real'(last_write_cycle[to - 1] - last_write_cycle[from]) / real'(records - 1));
            $display("pass %0d: free port from a last leaf write to the next root write %0d to %0d cycles, at most %0d search reads in one",
                     p + 1, free_least, free_most, free_reads_most);
            $display("pass %0d: cycles the root write waited for its bank %0d", p + 1, bank_wait_cycles[p]);
        end
        $display("search reads %0d in all (%0d grants), %0d taken inside an engine window, requests held off by the engine for %0d cycles",
                 reads_all, search_reads, window_reads, search_held);

        if (errors == 0 && complete && worst_count > 0 && worst_count <= BOUND && reads_all == search_reads
                && window_reads == 0 && bank_wait_cycles[0] > 0 && search_held > 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d mismatches", errors);
        end
    endtask

    initial begin
        #(TIMEOUT * 10);
        $display("BENCH FAIL: time-out after %0d cycles, %0d codewords searched", TIMEOUT, searched);
        $finish;
    end

endmodule
