// -----------------------------------------------------------------------------
// schedule_monitor.sv  Leaf loads against the scan start, bound into rsdec
// -----------------------------------------------------------------------------

module schedule_monitor (
    input logic       clk,
    input logic       rst_n,
    input logic       ram_enable,
    input logic       ram_write,
    input logic [5:0] ram_addr,
    input logic       search_rd_grant,
    input logic       load_begin,
    input logic       load_done,
    input logic       scan_start,
    input logic       scan_last
);

    // last leaf write to the scan start, and the result latency
    localparam int SCAN_OFFSET    = 56;
    localparam int RESULT_LATENCY = 67;

    // Every codeword passes the last leaf write, the end of its leaf loads and
    // its scan start in that order, so each event is matched by a queue.
    longint cycle;
    longint leaf_written [$];
    longint loaded [$];
    int     load_reads [$];
    int     reads;
    int     scans;
    int     lead_least = 1 << 30;
    int     lead_most;
    int     need_most;
    int     spare_least = 1 << 30;
    int     reads_least = 1 << 30;
    int     reads_most;
    int     spare_at_most_reads = 1 << 30;
    longint window_closed = -1;
    int     free_least = 1 << 30;
    int     free_most;
    longint previous_done = -1;
    longint scan_began = -1;
    longint scan_ended = -1;
    int     scan_length = 1 << 30;
    int     off_schedule;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle = 0;
            leaf_written.delete();
            loaded.delete();
            load_reads.delete();
        end else begin
            if (ram_enable && ram_write && ram_addr[4:0] == 5'd30) begin
                leaf_written.push_back(cycle);
                window_closed = cycle;
            end

            // free port cycles between a last leaf write and the next root write
            if (ram_enable && ram_write && ram_addr[4:0] == 5'd0 && window_closed >= 0) begin
                automatic int free = int'(cycle - window_closed - 1);
                free_least = (free < free_least) ? free : free_least;
                free_most  = (free > free_most) ? free : free_most;
            end

            if (load_begin) begin
                reads = 0;
            end
            if (search_rd_grant) begin
                reads++;
            end
            if (load_done) begin
                loaded.push_back(cycle);
                load_reads.push_back(reads);
            end

            if (scan_last) begin
                scan_ended  = cycle;
                scan_length = int'(cycle - scan_began);
            end

            // A ranking begins once the bank is full and the load before has
            // ended, and the scan starts at the latest of the offset from
            // there, the end of its own load and the last position of the
            // scan before. A result waiting for its pick can hold a start
            // after a scan shorter than the result latency, so only the
            // earliest start is checked there.
            if (scan_start && (leaf_written.size() == 0 || loaded.size() == 0)) begin
                $error("scan start in cycle %0d with no leaf write or load before it", cycle);
            end
            if (scan_start && leaf_written.size() != 0 && loaded.size() != 0) begin
                automatic longint written  = leaf_written.pop_front();
                automatic longint done     = loaded.pop_front();
                automatic int     count    = load_reads.pop_front();
                automatic int     lead     = int'(cycle - written);
                automatic int     need     = int'(done + 1 - written);
                automatic int     spare    = int'(cycle - done - 1);
                automatic longint ranked   = (written > previous_done) ? written : previous_done;
                automatic longint expected = ranked + SCAN_OFFSET;

                expected = (done + 1 > expected) ? done + 1 : expected;
                expected = (scan_ended > expected) ? scan_ended : expected;
                if (cycle < expected || (cycle != expected && scan_length >= RESULT_LATENCY)) begin
                    $error("scan %0d started in cycle %0d, %0d cycles after its last leaf write, expected in cycle %0d",
                           scans, cycle, lead, expected);
                    off_schedule++;
                end
                previous_done = done;
                scan_began    = cycle;

                scans++;
                lead_least  = (lead < lead_least) ? lead : lead_least;
                lead_most   = (lead > lead_most) ? lead : lead_most;
                need_most   = (need > need_most) ? need : need_most;
                spare_least = (spare < spare_least) ? spare : spare_least;
                reads_least = (count < reads_least) ? count : reads_least;
                if (count > reads_most) begin
                    reads_most          = count;
                    spare_at_most_reads = spare;
                end else if (count == reads_most && spare < spare_at_most_reads) begin
                    spare_at_most_reads = spare;
                end
            end
            cycle++;
        end
    end

    final begin
        $display("SCHEDULE scans %0d", scans);
        $display("SCHEDULE last leaf write to scan start %0d to %0d cycles, offset %0d, %0d scans off schedule",
                 lead_least, lead_most, SCAN_OFFSET, off_schedule);
        $display("SCHEDULE last leaf write to the first possible scan start, at most %0d cycles", need_most);
        $display("SCHEDULE leaf reads per codeword %0d to %0d", reads_least, reads_most);
        $display("SCHEDULE spare cycles before the scan start %0d at least, %0d at %0d reads",
                 spare_least, spare_at_most_reads, reads_most);
        $display("SCHEDULE free port from a last leaf write to the next root write %0d to %0d cycles",
                 free_least, free_most);
    end

endmodule

bind rsdec schedule_monitor u_schedule_monitor (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .ram_enable      (ram_enable),
    .ram_write       (ram_write),
    .ram_addr        (ram_addr),
    .search_rd_grant (search_rd_grant),
    .load_begin      (u_search.read_begin),
    .load_done       (u_search.read_done),
    .scan_start      (u_search.start),
    .scan_last       (u_search.front_valid && u_search.front_last)
);
