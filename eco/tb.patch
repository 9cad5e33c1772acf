--- a/tb/rsdec_tb.sv
+++ b/tb/rsdec_tb.sv
@@ -35,6 +35,8 @@
     localparam int          WORKLOAD_MINIMUM   = 64;
     localparam int          MIN_LENGTH         = 17;
     localparam int          STAGE_TWO_CYCLES   = 190;
+    localparam int          INDICATOR_INDEX    = 1;
+    localparam logic [7:0]  TRANSPORT_ERROR    = 8'h80;
 
     // =========================================================================
     // Design
@@ -107,6 +109,7 @@
     // =========================================================================
 
     string test_name    = "workload";
+    string cases        = "tests/cases";
     int    seed         = 1;
     real   core_period  = 7.30;
     real   ring_period  = 40.0;
@@ -192,7 +195,7 @@
         logic [31:0] word;
         record_t     record;
 
-        path = $sformatf("tests/cases/%s.e%0d.hex", name, N_EVAL);
+        path = $sformatf("%s/%s.e%0d.hex", cases, name, N_EVAL);
         handle = $fopen(path, "r");
         if (handle == 0) begin
             fail($sformatf("vector file %s is missing", path));
@@ -242,7 +245,14 @@
                     fail($sformatf("%s: bad output word %08h", path, vector_words[address + 1 + int'(record.length) + i]));
                     return;
                 end
-                if (vector_words[address + 1 + int'(record.length) + i][7:0] != word[13:6]) begin
+                if (record.fail && i == INDICATOR_INDEX) begin
+                    if (vector_words[address + 1 + int'(record.length) + i][7:0] != (word[13:6] | TRANSPORT_ERROR)) begin
+                        fail($sformatf("%s: failed record at word %0d expects %02h on byte %0d, not the hard symbol %02h with the transport error indicator",
+                                       path, address - set * SET_REGION, vector_words[address + 1 + int'(record.length) + i][7:0],
+                                       i, word[13:6]));
+                        return;
+                    end
+                end else if (vector_words[address + 1 + int'(record.length) + i][7:0] != word[13:6]) begin
                     differing++;
                 end
             end
@@ -497,6 +507,11 @@
     int         interval_misses    = 0;
     int         output_bytes       = 0;
 
+    // failed codewords checked for the transport error indicator, by hard bit 7 and by length
+    int         marked_codewords[2] = '{0, 0};
+    int         marked_lengths[int];
+    int         unmarked_disabled  = 0;
+
     // expected output of the frame under one setting, its bytes to the primary or alternative queue
     function automatic codeword_t frame_codeword(input int setting, input bit alternative);
         codeword_t  codeword;
@@ -821,6 +836,11 @@
             alternative = alternative_queue[0];
             alternative_match &= (out_byte === alternative_bytes[0] && out_fail === alternative.fail);
         end
+        // transport error indicator of a failed codeword
+        if (output_index == INDICATOR_INDEX && out_fail === 1'b1 && out_byte[7] !== 1'b1) begin
+            fail($sformatf("codeword %0d (channel %0d, vector %0d) byte %0d: out_fail high without the transport error indicator, bit 7 of %02h low",
+                           codeword.number, codeword.chan, codeword.record, output_index, out_byte));
+        end
         primary_match &= (out_byte === expected && out_fail === codeword.fail);
         matched = primary_match || alternative_match;
         if (!matched || out_chan !== codeword.chan || out_start !== first || out_end !== last) begin
@@ -884,9 +904,35 @@
                 counter_total[0][codeword.chan] += int'(codeword.corrected);
                 counter_total[1][codeword.chan] += int'(codeword.fail);
             end
+            count_marked(codeword);
         end
     endtask
 
+    function automatic void count_marked(input codeword_t codeword);
+        int          record;
+        logic [31:0] word;
+        record = int'(codeword.record);
+        if (codeword.record == NO_RECORD || !records[record].fail) begin
+            return;
+        end
+        if (codeword.enable) begin
+            word = input_word(record, INDICATOR_INDEX);
+            marked_codewords[word[13]]++;
+            marked_lengths[int'(codeword.length)]++;
+        end else begin
+            unmarked_disabled++;
+        end
+    endfunction
+
+    function automatic string marked_length_list();
+        string text;
+        text = "";
+        foreach (marked_lengths[length]) begin
+            text = {text, $sformatf(" %0d (%0d)", length, marked_lengths[length])};
+        end
+        return (text == "") ? " none" : text;
+    endfunction
+
     task automatic drive_input(input bit transfer_in);
         symbol_t symbol;
         if (flush_request) begin
@@ -1601,6 +1647,9 @@
         int  pick[int];
         real figure;
         int  length;
+        int  failing[$];
+        int  spare;
+        int  chan;
 
         lengths = '{17, 255, 100, 204};
         foreach (lengths[k]) begin
@@ -1648,6 +1697,29 @@
         output_bounded = 1'b0;
         measured_stream("lengths, mixed", stream_records, stream_chans, 1'b0, figure);
         output_bounded = 1'b1;
+
+        // every failing codeword of the length and skewed sets, on a channel of its length
+        spare = CHANNELS - 1;
+        failing = {set_records[SET_LENGTHS], set_records[SET_SKEWED]};
+        foreach (failing[i]) begin
+            if (!records[failing[i]].fail) continue;
+            length = int'(records[failing[i]].length);
+            chan = -1;
+            for (int c = 0; c < CHANNELS; c++) begin
+                if (int'(config_length[c]) == length) chan = c;
+            end
+            if (chan < 0) begin
+                wait_idle();
+                chan = spare--;
+                set_channel(chan, 1'b1, length);
+            end
+            send_record(failing[i], chan);
+        end
+        wait_idle();
+        if (marked_codewords[0] == 0 || marked_codewords[1] == 0) begin
+            fail($sformatf("bench: %0d failed codewords with hard bit 7 low and %0d with it high, which cannot tell OR from XOR",
+                           marked_codewords[0], marked_codewords[1]));
+        end
         check_all_registers();
     endtask
 
@@ -3009,6 +3081,7 @@
         void'($value$plusargs("seed=%d", seed));
         void'($value$plusargs("period_ns=%f", core_period));
         void'($value$plusargs("ring_period_ns=%f", ring_period));
+        void'($value$plusargs("cases=%s", cases));
         trace_clocks = $test$plusargs("trace_clocks");
         if (trace_clocks) begin
             ring_period = 5.5 * core_period;
@@ -3125,6 +3198,9 @@
                  output_codewords, dropped_codewords, responses_checked, forwarded_frames, $realtime / 1000.0, error_count);
         $display("run: worst ring response %0d ring cycles after the request's last byte, over %0d timed responses, bound %0d",
                  worst_response, timed_responses, RESPONSE_LIMIT);
+        $display("run: %0d failed codewords checked with the transport error indicator, hard bit 7 low in %0d and high in %0d, lengths%s",
+                 marked_codewords[0] + marked_codewords[1], marked_codewords[0], marked_codewords[1], marked_length_list());
+        $display("run: %0d disabled codewords of failing vectors checked without it", unmarked_disabled);
         if (error_count == 0) begin
             $display("BENCH PASS");
         end else begin
