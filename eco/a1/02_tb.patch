--- a/tb/icc_model_pkg.sv
+++ b/tb/icc_model_pkg.sv
@@ -9,6 +9,8 @@
   localparam int BASE_ENTRIES = 96;
   localparam int SHIFT = 6;
   localparam int MAX_COUNT = 31;
+  localparam int LLR_MAX = 7;
+  localparam int LLR_MIN = -7;     // symmetric range, so 4'b1000 is never returned
 
   typedef logic [127:0] word_t;
   typedef logic [575:0] base_table_t;  // entry n at [6n+5:6n]
@@ -106,11 +108,12 @@
     return (sum + (1 << (SHIFT - 1))) >>> SHIFT;
   endfunction
 
+  // A rounded sum of exactly -8 is inside four bits but still returns -7.
   function automatic int saturate4(input int value);
-    if (value > 7)
-      return 7;
-    if (value < -8)
-      return -8;
+    if (value > LLR_MAX)
+      return LLR_MAX;
+    if (value < LLR_MIN)
+      return LLR_MIN;
     return value;
   endfunction
 
--- a/tb/icc_tb.sv
+++ b/tb/icc_tb.sv
@@ -392,6 +392,7 @@
   bit llr_pending;
   logic [63:0] llr_last_data;
   logic [13:0] llr_last_tag;
+  logic [63:0] llr_taken_data;     // data of the last output transfer
   int apb_low_run;
   int apb_release_edges;
   bit apb_armed;
@@ -760,6 +761,7 @@
       fail($sformatf("LLR tag %h, expected %h (stream %0d, context %0d): a beat was lost, repeated or reordered",
                      llr_tag, output_tag(beat.tag), stream, beat.tag.context_id));
     check_llr(stream, beat, llr_data);
+    llr_taken_data = llr_data;
     accepted_count++;
     if (beat.last && stimulus::open_codewords[stream].size() > 0 && stimulus::open_codewords[stream][0].codeword == beat.codeword)
       void'(stimulus::open_codewords[stream].pop_front());
@@ -961,6 +963,17 @@
         take_output();
     end
 
+    // LLR range
+    if (core_armed && llr_valid) begin
+      string lanes;
+      lanes = "";
+      for (int i = 0; i < CELLS; i++)
+        if (llr_data[4*i +: 4] == 4'b1000)
+          lanes = {lanes, $sformatf(" %0d", i)};
+      if (lanes != "")
+        fail($sformatf("llr_data %h shows 4'b1000 in lanes%s while llr_valid is high", llr_data, lanes));
+    end
+
     if (core_low_run == 2)
       flush_core_reset();
 
@@ -1906,8 +1919,82 @@
     check_idle();
   endtask
 
+  // SYMMETRIC RANGE
+  // Lane i gets the state and soft value that select base entry entries[i] of a page.
+  function automatic logic [127:0] entry_beat(input int entries [CELLS]);
+    logic [127:0] data;
+    data = '0;
+    for (int i = 0; i < CELLS; i++) begin
+      data[5*i +: 3] = 3'(entries[i] / 4);
+      data[5*i+3 +: 2] = 2'(entries[i] % 4);
+    end
+    return data;
+  endfunction
+
+  // One word-0 restart beat without commit on stream 0, page 1, checked lane by lane as well as by the model.
+  task automatic range_beat(input string name, input int context_id, input int row, input logic [127:0] data,
+                            input int expected [CELLS]);
+    logic [63:0] expected_data;
+    longint beats_before;
+    int floor_lanes;
+    for (int i = 0; i < CELLS; i++)
+      expected_data[4*i +: 4] = 4'(expected[i]);
+    beats_before = accepted_count;
+    queue_beat(0, context_id, 0, row, 1, 0, 1, 0, data);
+    wait_drain();
+    if (accepted_count != beats_before + 1)
+      fail($sformatf("%s: %0d LLR beats, expected 1", name, accepted_count - beats_before));
+    if (llr_taken_data != expected_data)
+      fail($sformatf("%s: LLR beat %h, expected %h (expected/actual:%s)", name, llr_taken_data, expected_data,
+                     lane_differences(expected_data, llr_taken_data)));
+    floor_lanes = 0;
+    for (int i = 0; i < CELLS; i++)
+      if (llr_taken_data[4*i +: 4] == 4'b1001)
+        floor_lanes++;
+    $display("%s: LLR beat %h, %0d lanes at -7", name, llr_taken_data, floor_lanes);
+  endtask
+
+  // Restart beats see count 0 and last state 0, and each row holds the same lateral coefficient in every
+  // class. Every lane of a beat then gets the same correction, and its base entry alone sets the sum.
+  task automatic lanes_symmetric_range();
+    int bases [32];
+    int entries [CELLS];
+    int expected [CELLS];
+
+    // configuration
+    apb_write(RETENTION_ADDR + 12'h0, 48);
+    apb_write(RETENTION_ADDR + 12'h4, 32);
+    apb_write(RETENTION_ADDR + 12'h8, 33);
+    bases = '{-6, -32, -5, -4, -7, 9, 31, 2, -6, -20, -3, 0, -6, -10, 1, 10,
+              -7, -8, -6, 7, -32, 0, -7, -5, -8, 3, -7, -1, -9, -7, 31, -4};
+    foreach (bases[n])
+      apb_write(BASE_ADDR + 12'(4 * (32 + n)), 32'(bases[n]) & 32'h3F);
+    write_row(200, '0, {16{8'hFD}});
+    write_row(201, '0, {16{8'hFF}});
+    set_enable(1);
+
+    // lat -3 at retention 48 gives acc -144 and corr -2. Lanes 0, 8 and 12 sum to exactly -8, and lanes
+    // 1, 4, 9 and 13 to less.
+    foreach (entries[i])
+      entries[i] = i;
+    expected = '{-7, -7, -7, -6, -7, 7, 7, 0, -7, -7, -5, -2, -7, -7, -1, 7};
+    range_beat("range, corr -2", 0, 200, entry_beat(entries), expected);
+
+    // lat -1 gives acc -32 at retention 32, which rounds up to corr 0, and acc -33 at retention 33, which
+    // rounds to corr -1. The same bases sum to exactly -8 in lanes 1 and 8 at retention 32, and in lanes 0,
+    // 6, 10 and 13 at retention 33.
+    foreach (entries[i])
+      entries[i] = 16 + i;
+    expected = '{-7, -7, -6, 7, -7, 0, -7, -5, -7, 3, -7, -1, -7, -7, 7, -4};
+    range_beat("range, corr 0 from acc -32", 1, 201, entry_beat(entries), expected);
+    expected = '{-7, -7, -7, 6, -7, -1, -7, -6, -7, 2, -7, -2, -7, -7, 7, -5};
+    range_beat("range, corr -1 from acc -33", 2, 201, entry_beat(entries), expected);
+  endtask
+
   task automatic test_lanes();
     int rows [3];
+    lanes_symmetric_range();
+
     write_retention(-1);
     apb_write(RETENTION_ADDR + 0, 255);
     apb_write(RETENTION_ADDR + 4, 0);
@@ -2713,8 +2800,11 @@
     wait_drain();
 
     // counts saturate at 31: one word of each context committed with every cell high 36 times from a restart,
-    // on a row with back-pattern coefficients of -16, where counts 30 and 31 round to -7 and -8
+    // on a row with back-pattern coefficients of -16 and page 2's bases at +1, where counts 30 and 31 give -6
+    // and -7 inside the symmetric range (at a base of 0 both would give -7)
     write_row(30, {16{8'hF0}}, '0);
+    for (int n = 64; n < 96; n++)
+      apb_write(BASE_ADDR + 12'(4 * n), 32'd1);
     for (int c = 0; c < 4; c++) begin
       queue_beat(c % 2, c, 0, 30, 2, 0, 1, 0, random_data(100));
       for (int i = 0; i < 36; i++)
@@ -2740,6 +2830,7 @@
     llr_pending = 0;
     llr_last_data = '0;
     llr_last_tag = '0;
+    llr_taken_data = '0;
     apb_low_run = 0;
     apb_release_edges = 0;
     apb_armed = 0;
