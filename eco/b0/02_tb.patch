--- a/tb/icc_model_pkg.sv
+++ b/tb/icc_model_pkg.sv
@@ -9,9 +9,11 @@
   localparam int BASE_ENTRIES = 96;
   localparam int SHIFT = 6;
   localparam int MAX_COUNT = 31;
+  localparam int LOWER_ENTRIES = 8;
 
   typedef logic [127:0] word_t;
   typedef logic [575:0] base_table_t;  // entry n at [6n+5:6n]
+  typedef logic [47:0] lower_table_t;  // entry j at [6j+5:6j]
 
   // input tag, bit 27 down to bit 0
   typedef struct packed {
@@ -34,6 +36,10 @@
     return int'(data[5*lane+3 +: 2]);
   endfunction
 
+  function automatic int cell_below(input logic [127:0] data, input int lane);
+    return int'(data[80+3*lane +: 3]);
+  endfunction
+
   function automatic logic [13:0] output_tag(input tag_t tag);
     return {tag.sequence_bit, tag.channel, tag.word};
   endfunction
@@ -96,9 +102,13 @@
     return int'($signed(base[6*index +: 6]));
   endfunction
 
-  function automatic int accumulate(input int back, input int lateral, input int count,
+  function automatic int lower_value(input lower_table_t lower_table, input int index);
+    return int'($signed(lower_table[6*index +: 6]));
+  endfunction
+
+  function automatic int accumulate(input int back, input int lateral, input int lower, input int count,
                                     input int retention);
-    return back * count + lateral * retention;
+    return back * count + lateral * retention + lower * retention;
   endfunction
 
   // round half up, then arithmetic shift
@@ -119,10 +129,12 @@
     int last_state;
     int state;
     int soft_value;
+    int below;
     int back_class;
     int lateral_class;
     int back;
     int lateral;
+    int lower;
     int base;
     int sum;
     int correction;
@@ -131,20 +143,22 @@
   } lane_t;
 
   function automatic lane_t lane_compute(input logic [7:0] old_entry, input int state, input int soft_value,
-                                         input int page, input logic [127:0] back_row,
-                                         input logic [127:0] lateral_row, input int retention,
-                                         input base_table_t base, input int classes);
+                                         input int below, input int page, input logic [127:0] back_row,
+                                         input logic [127:0] lateral_row, input lower_table_t lower_table,
+                                         input int retention, input base_table_t base, input int classes);
     lane_t lane;
     lane.count = int'(old_entry[7:3]);
     lane.last_state = int'(old_entry[2:0]);
     lane.state = state;
     lane.soft_value = soft_value;
+    lane.below = below;
     lane.back_class = back_class(lane.count, classes);
     lane.lateral_class = lateral_class(lane.last_state, state, classes);
     lane.back = coefficient(back_row, lane.back_class);
     lane.lateral = coefficient(lateral_row, lane.lateral_class);
+    lane.lower = lower_value(lower_table, below);
     lane.base = base_value(base, base_index(page, state, soft_value));
-    lane.sum = accumulate(lane.back, lane.lateral, lane.count, retention);
+    lane.sum = accumulate(lane.back, lane.lateral, lane.lower, lane.count, retention);
     lane.correction = correction(lane.sum);
     lane.total = lane.base + lane.correction;
     lane.llr = saturate4(lane.total);
@@ -153,15 +167,15 @@
 
   function automatic logic [63:0] beat_llr(input word_t stored, input logic [127:0] data,
                                            input tag_t tag, input logic [127:0] back_row,
-                                           input logic [127:0] lateral_row, input int retention,
-                                           input base_table_t base, input int classes);
+                                           input logic [127:0] lateral_row, input lower_table_t lower_table,
+                                           input int retention, input base_table_t base, input int classes);
     word_t old_word;
     logic [63:0] llr;
     lane_t lane;
     old_word = history_seen(stored, tag.restart);
     for (int i = 0; i < CELLS; i++) begin
-      lane = lane_compute(old_word[8*i +: 8], cell_state(data, i), cell_soft(data, i),
-                          int'(tag.page), back_row, lateral_row, retention, base, classes);
+      lane = lane_compute(old_word[8*i +: 8], cell_state(data, i), cell_soft(data, i), cell_below(data, i),
+                          int'(tag.page), back_row, lateral_row, lower_table, retention, base, classes);
       llr[4*i +: 4] = lane.llr[3:0];
     end
     return llr;
--- a/tb/icc_tb.sv
+++ b/tb/icc_tb.sv
@@ -38,7 +38,7 @@
   localparam logic [11:0] BASE_ADDR = 12'h100;
   localparam logic [11:0] LOWER_ADDR = 12'h300;
   localparam logic [15:0] ID_DESIGN = 16'h1CC0;
-  localparam logic [7:0] ID_VARIANT = 8'hA0;
+  localparam logic [7:0] ID_VARIANT = 8'hB0;
   localparam logic [31:0] COEF_WRITE = 32'h100;
 
   // PORTS
@@ -378,10 +378,30 @@
     logic [127:0] lateral;
     int row;
     int number;
+    lower_table_t lower;
+    int lower_number;
   } row_choice_t;
 
   row_choice_t row_register [2][$];
   longint row_register_load [2];
+  longint lower_copy_load [2];
+
+  typedef struct {
+    lower_table_t entries;
+    longint start_cycle;
+    longint done_cycle;           // first clk edge that sees apb_pready high
+    bit done;
+    int number;
+    longint first_load;
+    longint last_load;
+  } lower_version_t;
+
+  lower_version_t lower_versions [$];
+  int lower_version_count;
+  bit llr_ready_dropped;          // since the last rst_n, so acceptance edges are known only while 0
+  bit lower_write_open;
+  bit apb_pready_last;
+  longint apb_pready_cycle;
 
   // MONITOR STATE
   longint accepted_count;
@@ -444,6 +464,11 @@
   bit cover_edge_low;
   bit cover_base_minimum;
   bit cover_base_maximum;
+  bit lower_seen [string];
+  bit zero_field_on;              // beats without states below also checked against the table at zero
+  int zero_field_beats;
+  int lower_window_old;
+  int lower_window_new;
 
   // MODEL STATE
   function automatic void clear_registers();
@@ -456,6 +481,24 @@
     coef_cmd_shadow = '0;
     for (int k = 0; k < 8; k++)
       staging_shadow[k] = '0;
+    clear_lower_table();
+  endfunction
+
+  function automatic void clear_lower_table();
+    lower_version_t version;
+    version.entries = '0;
+    version.start_cycle = cycle;
+    version.done_cycle = cycle;
+    version.done = 1;
+    version.number = lower_version_count++;
+    version.first_load = -1;
+    version.last_load = -1;
+    lower_versions.delete();
+    lower_versions.push_back(version);
+  endfunction
+
+  function automatic lower_table_t latest_lower();
+    return lower_versions[lower_versions.size() - 1].entries;
   endfunction
 
   function automatic void clear_row_registers();
@@ -464,10 +507,13 @@
     zero_row.lateral = '0;
     zero_row.row = -1;
     zero_row.number = -1;
+    zero_row.lower = '0;
+    zero_row.lower_number = -1;
     for (int s = 0; s < 2; s++) begin
       row_register[s].delete();
       row_register[s].push_back(zero_row);
       row_register_load[s] = -1;
+      lower_copy_load[s] = -1;
     end
   endfunction
 
@@ -499,6 +545,7 @@
     end
     recent.delete();
     last_accepted_stream = -1;
+    llr_ready_dropped = 0;
     clear_registers();
     clear_row_registers();
   endfunction
@@ -514,6 +561,8 @@
     choice.lateral = row_versions[row][last].lateral;
     choice.row = row;
     choice.number = row_versions[row][last].number;
+    choice.lower = latest_lower();
+    choice.lower_number = -1;
     return choice;
   endfunction
 
@@ -547,14 +596,33 @@
       void'(row_versions[row].pop_front());
   endfunction
 
+  function automatic void prune_lower();
+    while (lower_versions.size() > 1 && lower_versions[1].done && lower_versions[1].done_cycle + 2 < oldest_inflight())
+      void'(lower_versions.pop_front());
+  endfunction
+
+  // With llr_ready high since the last rst_n every LLR beat leaves exactly eight edges after its acceptance.
+  function automatic longint earliest_acceptance(input beat_t beat);
+    return llr_ready_dropped ? beat.input_cycle + 1 : cycle - 8;
+  endfunction
+
   // A word-0 beat loads whichever version was current at some point between its input transfer and its output.
+  // A lower table version counts from its write's apb_pready, against the beat's acceptance.
   function automatic void load_row_register(input int stream, input beat_t beat);
     int row;
     row_choice_t choice;
+    lower_version_t lowers [$];
+    row_choice_t rows [$];
+    longint accepted;
     row = int'(beat.tag.row);
     if (row_versions[row].size() == 0)
       fail($sformatf("testbench uses row %0d before writing it", row));
     row_register[stream].delete();
+    accepted = earliest_acceptance(beat);
+    foreach (lower_versions[k])
+      if ((k == 0 || lower_versions[k].start_cycle < cycle) &&
+          !(k + 1 < lower_versions.size() && lower_versions[k+1].done && lower_versions[k+1].done_cycle <= accepted))
+        lowers.push_back(lower_versions[k]);
     foreach (row_versions[row][k]) begin
       bit starts;
       bit superseded;
@@ -566,12 +634,24 @@
         choice.lateral = row_versions[row][k].lateral;
         choice.row = row;
         choice.number = row_versions[row][k].number;
-        row_register[stream].push_back(choice);
+        rows.push_back(choice);
       end
     end
-    if (row_register[stream].size() == 0)
+    if (rows.size() == 0)
       fail($sformatf("no row version of row %0d fits the beat's window", row));
+    if (lowers.size() == 0)
+      fail("no lower table version fits the beat's window");
+    foreach (rows[r])
+      foreach (lowers[k]) begin
+        choice = rows[r];
+        choice.lower = lowers[k].entries;
+        choice.lower_number = lowers[k].number;
+        row_register[stream].push_back(choice);
+      end
     row_register_load[stream] = accepted_count;
+    lower_copy_load[stream] = accepted_count;
+    if (lowers.size() == 1)
+      record_lower_load(stream);
   endfunction
 
   // Loads in acceptance order must never go back to an older version of a row.
@@ -602,6 +682,45 @@
     row_register_load[stream] = -1;
   endfunction
 
+  // Both streams copy the one live table, so copies in acceptance order never go back to an older table.
+  function automatic void record_lower_load(input int stream);
+    int number;
+    longint load;
+    number = row_register[stream][0].lower_number;
+    load = lower_copy_load[stream];
+    if (number < 0 || load < 0)
+      return;
+    foreach (lower_versions[k]) begin
+      if (lower_versions[k].number < number && lower_versions[k].last_load > load)
+        fail($sformatf("lower table: the copy at beat %0d took version %0d after the copy at beat %0d took an older one",
+                       load, number, lower_versions[k].last_load));
+      if (lower_versions[k].number > number && lower_versions[k].first_load >= 0 && lower_versions[k].first_load < load)
+        fail($sformatf("lower table: the copy at beat %0d took version %0d after an earlier copy took a newer one",
+                       load, number));
+      if (lower_versions[k].number == number) begin
+        if (lower_versions[k].first_load < 0 || load < lower_versions[k].first_load)
+          lower_versions[k].first_load = load;
+        if (load > lower_versions[k].last_load)
+          lower_versions[k].last_load = load;
+      end
+    end
+    lower_copy_load[stream] = -1;
+  endfunction
+
+  function automatic int row_numbers(input row_choice_t choices [$]);
+    int numbers [int];
+    foreach (choices[k])
+      numbers[choices[k].number] = 1;
+    return numbers.num();
+  endfunction
+
+  function automatic int lower_numbers(input row_choice_t choices [$]);
+    int numbers [int];
+    foreach (choices[k])
+      numbers[choices[k].lower_number] = 1;
+    return numbers.num();
+  endfunction
+
   // LLR CHECK
   function automatic void record_coverage(input word_t stored, input beat_t beat, input row_choice_t choice);
     word_t seen;
@@ -610,8 +729,9 @@
     seen = history_seen(stored, beat.tag.restart);
     retention = int'(retention_shadow[beat.tag.context_id]);
     for (int i = 0; i < CELLS; i++) begin
-      lane = lane_compute(seen[8*i +: 8], cell_state(beat.data, i), cell_soft(beat.data, i), int'(beat.tag.page),
-                          choice.back, choice.lateral, retention, base_shadow, classes);
+      lane = lane_compute(seen[8*i +: 8], cell_state(beat.data, i), cell_soft(beat.data, i), cell_below(beat.data, i),
+                          int'(beat.tag.page), choice.back, choice.lateral, choice.lower, retention, base_shadow,
+                          classes);
       cover_combination[beat.tag.page][lane.state][lane.soft_value] = 1;
       cover_back_class[lane.back_class] = 1;
       cover_lateral_class[lane.lateral_class] = 1;
@@ -645,9 +765,128 @@
         cover_base_minimum = 1;
       if (lane.base == 31)
         cover_base_maximum = 1;
+      record_lower_coverage(i, lane, retention);
     end
   endfunction
 
+  // Named cases of the lower-neighbor term. The three-term total is the LLR before saturation without the term.
+  function automatic void record_lower_coverage(input int lane_index, input lane_t lane, input int retention);
+    int three_term;
+    int full_sum;
+    bit all_terms;
+    bit extreme;
+    three_term = lane.base + correction(lane.sum - lane.lower * retention);
+    full_sum = lane.sum + lane.base * 64 + 32;
+    all_terms = lane.back * lane.count != 0 && lane.lateral * retention != 0 && lane.lower * retention != 0 &&
+                lane.base != 0;
+    extreme = lane.lower == -32 || lane.lower == 31;
+    if (retention > 0)
+      lower_seen[$sformatf("lane %0d below %0d", lane_index, lane.below)] = 1;
+    if (extreme)
+      lower_seen[$sformatf("low %0d ret %0d", lane.lower, retention)] = 1;
+    if (lane.back * lane.count == 0 && lane.base == 0)
+      lower_seen[$sformatf("low %0d lat %0d ret %0d", lane.lower, lane.lateral, retention)] = 1;
+    if (extreme && retention == 255) begin
+      if (lane.count == 31 && (lane.back == -128 || lane.back == 127))
+        lower_seen[$sformatf("low %0d bp %0d", lane.lower, lane.back)] = 1;
+      if (lane.lateral == -128 || lane.lateral == 127)
+        lower_seen[$sformatf("low %0d lat %0d", lane.lower, lane.lateral)] = 1;
+      if (lane.base == -32 || lane.base == 31)
+        lower_seen[$sformatf("low %0d base %0d", lane.lower, lane.base)] = 1;
+      if (lane.total >= -8 && lane.total <= 7 && (lane.lateral * retention >= 7000 || lane.lateral * retention <= -7000))
+        lower_seen[$sformatf("low %0d cancelled", lane.lower)] = 1;
+    end
+    if (full_sum == 46243)
+      lower_seen["sum maximum"] = 1;
+    if (full_sum == -46784)
+      lower_seen["sum minimum"] = 1;
+    if (all_terms) begin
+      if (three_term >= -8 && three_term <= 7) begin
+        if (lane.total > 7)
+          lower_seen["pushed above 7"] = 1;
+        if (lane.total == 8)
+          lower_seen["pushed to 8"] = 1;
+        if (lane.total < -8)
+          lower_seen["pushed below -8"] = 1;
+        if (lane.total == -9)
+          lower_seen["pushed to -9"] = 1;
+      end
+      if (three_term > 7) begin
+        if (lane.total >= -8 && lane.total <= 7)
+          lower_seen["pulled in from above"] = 1;
+        if (lane.total == 7)
+          lower_seen["pulled to 7"] = 1;
+        if (lane.total < -8)
+          lower_seen["swung from above to below"] = 1;
+      end
+      if (three_term < -8) begin
+        if (lane.total >= -8 && lane.total <= 7)
+          lower_seen["pulled in from below"] = 1;
+        if (lane.total == -8)
+          lower_seen["pulled to -8"] = 1;
+        if (lane.total > 7)
+          lower_seen["swung from below to above"] = 1;
+      end
+    end
+  endfunction
+
+  function automatic void expect_lower_cases(input string name, input string cases [$]);
+    string missing;
+    missing = "";
+    foreach (cases[i])
+      if (!lower_seen.exists(cases[i]))
+        missing = {missing, " [", cases[i], "]"};
+    if (missing != "")
+      fail($sformatf("%s: stimulus missed%s", name, missing));
+    $display("%s: %0d cases seen", name, cases.size());
+  endfunction
+
+  // With LOWER0 at 0 a beat whose bits 127:80 are zero must give the LLRs of the table at zero.
+  function automatic void check_zero_field(input int stream, input word_t stored, input beat_t beat,
+                                           input row_choice_t kept [$], input int retention [$],
+                                           input logic [63:0] actual);
+    lower_table_t zero_table;
+    logic [63:0] expected;
+    logic [63:0] first_expected;
+    bit same;
+    zero_table = '0;
+    first_expected = '0;
+    same = 0;
+    foreach (kept[k])
+      foreach (retention[r]) begin
+        expected = beat_llr(stored, beat.data, beat.tag, kept[k].back, kept[k].lateral, zero_table, retention[r],
+                            base_shadow, classes);
+        if (k == 0 && r == 0)
+          first_expected = expected;
+        if (expected == actual)
+          same = 1;
+      end
+    zero_field_beats++;
+    if (!same)
+      fail($sformatf("zero field: stream %0d context %0d word %0d differs from the table at zero: expected %h, got %h (expected/actual:%s)",
+                     stream, beat.tag.context_id, beat.tag.word, first_expected, actual,
+                     lane_differences(first_expected, actual)));
+    if (kept.size() == 1 && retention.size() == 1 && retention[0] > 0)
+      record_zero_field(stored, beat, kept[0], retention[0], actual);
+  endfunction
+
+  // A case counts only where another entry in place of LOWER0 would have changed the lane's LLR.
+  function automatic void record_zero_field(input word_t stored, input beat_t beat, input row_choice_t choice,
+                                            input int retention, input logic [63:0] actual);
+    word_t seen;
+    lane_t lane;
+    seen = history_seen(stored, beat.tag.restart);
+    for (int i = 0; i < CELLS; i++)
+      for (int j = 1; j < LOWER_ENTRIES; j++) begin
+        lane = lane_compute(seen[8*i +: 8], cell_state(beat.data, i), cell_soft(beat.data, i), j, int'(beat.tag.page),
+                            choice.back, choice.lateral, choice.lower, retention, base_shadow, classes);
+        if (lane.llr[3:0] != actual[4*i +: 4]) begin
+          lower_seen[$sformatf("lane %0d below 0, another entry differs", i)] = 1;
+          lower_seen[$sformatf("LOWER%0d differs from LOWER0", j)] = 1;
+        end
+      end
+  endfunction
+
   function automatic string lane_differences(input logic [63:0] expected, input logic [63:0] actual);
     string text;
     text = "";
@@ -675,6 +914,8 @@
     bit matched [2];
     int choices;
     int context_id;
+    bit row_resolved;
+    bit lower_resolved;
     context_id = int'(beat.tag.context_id);
     if (!history_readable(beat.tag))
       fail($sformatf("testbench reads context %0d word %0d without restart before the model knows it",
@@ -701,7 +942,7 @@
       keep = 0;
       foreach (retention[r]) begin
         expected = beat_llr(stored, beat.data, beat.tag, row_register[stream][k].back, row_register[stream][k].lateral,
-                            retention[r], base_shadow, classes);
+                            row_register[stream][k].lower, retention[r], base_shadow, classes);
         if (k == 0 && r == 0)
           first_expected = expected;
         if (expected == actual) begin
@@ -721,11 +962,28 @@
       retention_switched[context_id] = 1;
       retention_switches++;
     end
+    row_resolved = row_numbers(row_register[stream]) > 1 && row_numbers(kept) == 1;
+    lower_resolved = lower_numbers(row_register[stream]) > 1 && lower_numbers(kept) == 1;
+    if (lower_resolved) begin
+      int newest;
+      newest = -1;
+      foreach (row_register[stream][k])
+        if (row_register[stream][k].lower_number > newest)
+          newest = row_register[stream][k].lower_number;
+      if (kept[0].lower_number == newest)
+        lower_window_new++;
+      else
+        lower_window_old++;
+    end
     row_register[stream] = kept;
-    if (choices > 1 && kept.size() == 1)
+    if (row_resolved)
       record_resolution(stream);
+    if (lower_resolved)
+      record_lower_load(stream);
     if (coverage_on && kept.size() == 1)
       record_coverage(stored, beat, kept[0]);
+    if (zero_field_on && beat.data[127:80] == '0)
+      check_zero_field(stream, stored, beat, kept, retention, actual);
     history_apply(beat.tag, beat.data);
   endfunction
 
@@ -946,6 +1204,13 @@
       end else if (!core_armed && rs_valid[s] && rs_ready[s])
         stream_offering[s] = 0;
 
+    // acceptance edges and APB completions for the lower table windows
+    if (core_armed && !llr_ready)
+      llr_ready_dropped = 1;
+    if (apb_pready && !apb_pready_last)
+      apb_pready_cycle = cycle;
+    apb_pready_last = apb_pready;
+
     // output transfers and the valid/ready rule
     if (core_armed) begin
       if (llr_pending && core_low_run == 0 && core_release_edges == 0) begin
@@ -1074,6 +1339,8 @@
     apb_paddr = address;
     apb_pwdata = write ? wdata : random32();
     apb_start_cycle = cycle;
+    if (lower_write_open)
+      lower_versions[lower_versions.size() - 1].start_cycle = cycle;
     start_pclk = pclk_cycle;
     apb_setup_count++;
     pclk_step_wait();
@@ -1121,6 +1388,28 @@
     row_versions[row].push_back(version);
   endfunction
 
+  // A new table version starts only when its transfer's setup phase is driven.
+  function automatic void open_lower_version(input int entry, input logic [5:0] value);
+    lower_version_t version;
+    version = lower_versions[lower_versions.size() - 1];
+    version.entries[6*entry +: 6] = value;
+    version.start_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
+    version.done = 0;
+    version.done_cycle = 0;
+    version.number = lower_version_count++;
+    version.first_load = -1;
+    version.last_load = -1;
+    lower_versions.push_back(version);
+    lower_write_open = 1;
+  endfunction
+
+  function automatic void close_lower_version();
+    lower_versions[lower_versions.size() - 1].done = 1;
+    lower_versions[lower_versions.size() - 1].done_cycle = apb_pready_cycle;
+    lower_write_open = 0;
+    prune_lower();
+  endfunction
+
   function automatic void close_row_version(input int row);
     row_versions[row][row_versions[row].size() - 1].done = 1;
     row_versions[row][row_versions[row].size() - 1].done_cycle = cycle;
@@ -1153,6 +1442,8 @@
           fail("testbench changes the configuration under traffic");
         if (request.address == COEF_CMD_ADDR && request.data[8])
           open_row_version(int'(request.data[7:0]));
+        if (lower_address(request.address))
+          open_lower_version(int'((request.address - LOWER_ADDR) >> 2), request.data[5:0]);
       end
       apb_transfer(request.write, request.address, request.data, request.hold, rdata, error, done);
       if (done && !error && request.write && request.address == COEF_CMD_ADDR)
@@ -1171,6 +1462,8 @@
             fail($sformatf("APB write of %h to %h: done %0d pslverr %0d", request.data, request.address, done, error));
           if (request.address == COEF_CMD_ADDR && request.data[8])
             close_row_version(int'(request.data[7:0]));
+          if (lower_address(request.address))
+            close_lower_version();
           if (live_retention_allowed && request.address >= RETENTION_ADDR && request.address < RETENTION_ADDR + 16)
             retention_done[(request.address - RETENTION_ADDR) >> 2] = cycle;
           else
@@ -1241,6 +1534,10 @@
     apb_request(APB_ERROR, write, address, data);
   endtask
 
+  function automatic bit lower_address(input logic [11:0] address);
+    return address >= LOWER_ADDR && address < LOWER_ADDR + 4 * LOWER_ENTRIES && address[1:0] == 2'b00;
+  endfunction
+
   function automatic bit config_address(input logic [11:0] address);
     return (address >= RETENTION_ADDR && address < RETENTION_ADDR + 16) ||
            (address >= BASE_ADDR && address < BASE_ADDR + 4 * BASE_ENTRIES);
@@ -1282,6 +1579,11 @@
       return staging_shadow[(address - COEF_DATA_ADDR) >> 2];
     if (address >= BASE_ADDR && address < BASE_ADDR + 4 * BASE_ENTRIES)
       return {26'b0, base_shadow[6 * ((address - BASE_ADDR) >> 2) +: 6]};
+    if (lower_address(address)) begin
+      lower_table_t entries;
+      entries = latest_lower();
+      return {26'b0, entries[6 * ((address - LOWER_ADDR) >> 2) +: 6]};
+    end
     return '0;
   endfunction
 
@@ -2049,7 +2351,10 @@
               apb_write(COEF_CMD_ADDR, 32'(row));
               apb_check(COEF_DATA_ADDR + 12'(4 * random_below(8)));
             end
-            3: apb_expect_error(chance(50), LOWER_ADDR + 12'(4 * random_below(8)), random32());
+            3: begin
+              write_lower(random_below(LOWER_ENTRIES), random_range(-32, 31));
+              apb_check(LOWER_ADDR + 12'(4 * random_below(LOWER_ENTRIES)));
+            end
             4: begin
               int c;
               c = random_below(CONTEXTS);
@@ -2109,7 +2414,7 @@
     apb_check(BASE_ADDR + 12'(4 * (BASE_ENTRIES - 1)));
     apb_check(BASE_ADDR + 12'(4 * (BASE_ENTRIES - 2)));
 
-    // errors: read-only, unmapped and the B0 table
+    // errors: read-only and unmapped
     apb_expect_error(1, ID_ADDR, 32'h0);
     apb_expect_error(1, STATUS_ADDR, 32'hFFFF_FFFF);
     apb_check(ID_ADDR);
@@ -2120,9 +2425,10 @@
       apb_expect_error(0, unmapped[i], 0);
       apb_expect_error(1, unmapped[i], random32());
     end
-    for (int n = 0; n < 8; n++) begin
-      apb_expect_error(0, LOWER_ADDR + 12'(4 * n), 0);
-      apb_expect_error(1, LOWER_ADDR + 12'(4 * n), random32());
+    for (int n = 0; n < LOWER_ENTRIES; n++) begin
+      apb_check(LOWER_ADDR + 12'(4 * n));
+      apb_write(LOWER_ADDR + 12'(4 * n), random32());
+      apb_check(LOWER_ADDR + 12'(4 * n));
     end
     unmapped = '{12'h001, 12'h005, 12'h006, 12'h007, 12'h012, 12'h023, 12'h041, 12'h05E, 12'h102, 12'h27F};
     foreach (unmapped[i]) begin
@@ -2725,6 +3031,511 @@
     check_idle();
   endtask
 
+  // LOWER-NEIGHBOR TABLE
+  // Bits 31:6 carry noise on every table write, which the register must drop.
+  task automatic write_lower(input int entry, input int value);
+    logic [31:0] noise;
+    noise = random32();
+    apb_write(LOWER_ADDR + 12'(4 * entry), {noise[31:6], 6'(value)});
+  endtask
+
+  task automatic write_lower_table(input int values [LOWER_ENTRIES]);
+    string text;
+    text = "";
+    for (int j = 0; j < LOWER_ENTRIES; j++) begin
+      write_lower(j, values[j]);
+      text = {text, $sformatf(" %0d", values[j])};
+    end
+    $display("LOWER0 to LOWER7:%s", text);
+  endtask
+
+  task automatic write_base_values(input int page, input int low, input int high);
+    for (int n = 32 * page; n < 32 * page + 32; n++)
+      apb_write(BASE_ADDR + 12'(4 * n), 32'(random_range(low, high)) & 32'h3F);
+  endtask
+
+  // eight distinct values, shuffled
+  function automatic void distinct_values(input int low, input int high, output int values [LOWER_ENTRIES]);
+    int pool [$];
+    for (int v = low; v <= high; v++)
+      pool.push_back(v);
+    for (int j = 0; j < LOWER_ENTRIES; j++) begin
+      int pick;
+      pick = random_below(pool.size());
+      values[j] = pool[pick];
+      pool.delete(pick);
+    end
+  endfunction
+
+  // Lane i of the n-th beat of the last queued run gets state below (n + i) mod 8, so any eight
+  // beats in a row show every lane every state.
+  function automatic void sweep_below(input int s, input int words);
+    int first;
+    first = stimulus::drive_queue[s].size() - words;
+    for (int n = 0; n < words; n++)
+      for (int i = 0; i < CELLS; i++)
+        stimulus::drive_queue[s][first + n].data[80+3*i +: 3] = 3'(n + i);
+  endfunction
+
+  function automatic void expect_every_below(input string name);
+    string cases [$];
+    for (int i = 0; i < CELLS; i++)
+      for (int j = 0; j < LOWER_ENTRIES; j++)
+        cases.push_back($sformatf("lane %0d below %0d", i, j));
+    expect_lower_cases(name, cases);
+  endfunction
+
+  // Beats of an engine with no state below carry zero in bits 127:80.
+  function automatic void clear_below(input int s, input int words);
+    int first;
+    first = stimulus::drive_queue[s].size() - words;
+    for (int n = 0; n < words; n++)
+      stimulus::drive_queue[s][first + n].data[127:80] = '0;
+  endfunction
+
+  task automatic start_lower_part();
+    wait_drain();
+    lower_seen.delete();
+    coverage_on = 1;
+  endtask
+
+  task automatic finish_lower_part();
+    wait_drain();
+    coverage_on = 0;
+  endtask
+
+  // The worked cases of the lane result, first through the model alone.
+  task automatic lower_specification_cases();
+    int cases [6][5];
+    string names [$];
+    cases = '{'{1, 0, 32, 32, 1}, '{-1, 0, 32, -32, 0}, '{-1, 0, 33, -33, -1}, '{1, 1, 16, 32, 1},
+              '{-32, 0, 255, -8160, -127}, '{31, 0, 255, 7905, 124}};
+    foreach (cases[n]) begin
+      int acc;
+      acc = accumulate(0, cases[n][1], cases[n][0], 0, cases[n][2]);
+      if (acc != cases[n][3] || correction(acc) != cases[n][4])
+        fail($sformatf("model: low %0d lat %0d ret %0d gives acc %0d corr %0d, expected %0d and %0d", cases[n][0],
+                       cases[n][1], cases[n][2], acc, correction(acc), cases[n][3], cases[n][4]));
+      names.push_back($sformatf("low %0d lat %0d ret %0d", cases[n][0], cases[n][1], cases[n][2]));
+    end
+
+    // Restart beats see count 0 and last state 0, so the zero back-pattern row leaves lat alone.
+    start_lower_part();
+    apb_write(RETENTION_ADDR + 12'h0, 32);
+    apb_write(RETENTION_ADDR + 12'h4, 33);
+    apb_write(RETENTION_ADDR + 12'h8, 16);
+    apb_write(RETENTION_ADDR + 12'hC, 255);
+    write_base_values(0, 0, 0);
+    write_row(50, '0, '0);
+    write_row(51, '0, {16{8'h01}});
+    write_lower_table('{1, -1, -32, 31, 1, -1, 0, 0});
+    set_enable(1);
+    for (int c = 0; c < CONTEXTS; c++) begin
+      queue_codeword(c % 2, c, 50, 0, 0, 1, 0, 8);
+      sweep_below(c % 2, 8);
+      queue_codeword(c % 2, c, 51, 0, 0, 1, 0, 8);
+      sweep_below(c % 2, 8);
+    end
+    finish_lower_part();
+    expect_lower_cases("specification cases", names);
+  endtask
+
+  task automatic lower_states();
+    int values [LOWER_ENTRIES];
+    int rows [3];
+    lower_specification_cases();
+
+    // Retention 64 makes a coefficient step one LLR step, with every other term at 0. The second
+    // table is the bitwise complement of the first, so every table bit takes both values.
+    for (int pass = 0; pass < 2; pass++) begin
+      start_lower_part();
+      write_retention(64);
+      write_base_values(1, 0, 0);
+      if (pass == 0)
+        distinct_values(-4, 3, values);
+      else
+        foreach (values[j])
+          values[j] = -1 - values[j];
+      write_lower_table(values);
+      for (int s = 0; s < 2; s++) begin
+        queue_codeword(s, s, 50, 1, 0, 1, 0, 16);
+        sweep_below(s, 16);
+      end
+      finish_lower_part();
+      expect_every_below($sformatf("one step per coefficient, table %0d", pass));
+    end
+
+    // distinct values over the whole range, with every term and the history in play
+    start_lower_part();
+    distinct_values(-32, 31, values);
+    write_lower_table(values);
+    write_retention(-1);
+    for (int p = 0; p < 3; p++)
+      write_base_page(p);
+    for (int r = 0; r < 3; r++) begin
+      rows[r] = 52 + r;
+      write_random_row(rows[r], r);
+    end
+    for (int c = 0; c < CONTEXTS; c++) begin
+      queue_safe_codeword(c / 2, c, rows[c % 3], c % 4, 64);
+      sweep_below(c / 2, 16);
+    end
+    for (int round = 0; round < 4; round++)
+      for (int c = 0; c < CONTEXTS; c++)
+        queue_codeword(c / 2, c, rows[(round + c) % 3], random_below(4), chance(60), 0, 0, 32, 20, 3, 60);
+    finish_lower_part();
+    expect_every_below("distinct coefficients");
+  endtask
+
+  task automatic lower_extremes();
+    logic [127:0] cancel;
+    string cases [$];
+    start_lower_part();
+    apb_write(RETENTION_ADDR + 12'h0, 255);
+    apb_write(RETENTION_ADDR + 12'h4, 0);
+    apb_write(RETENTION_ADDR + 12'h8, 255);
+    apb_write(RETENTION_ADDR + 12'hC, 0);
+    write_base_values(0, 31, 31);
+    write_base_values(1, -32, -32);
+    write_base_values(2, -3, 3);
+    write_row(60, {16{8'h7F}}, {16{8'h7F}});
+    write_row(61, {16{8'h80}}, {16{8'h80}});
+    // lateral coefficients that cancel -32 x 255 and 31 x 255 to within a few LLR steps
+    for (int k = 0; k < 16; k++)
+      cancel[8*k +: 8] = k % 2 == 0 ? 8'sd32 : -8'sd31;
+    write_row(62, {16{8'h01}}, cancel);
+    write_lower_table('{-32, 31, -32, 31, -32, 31, 0, -1});
+    set_enable(1);
+
+    // words 0 to 7 of every context committed 32 times with every cell high, so the count saturates
+    for (int round = 0; round < 32; round++)
+      for (int c = 0; c < CONTEXTS; c++)
+        for (int w = 0; w < 8; w++)
+          queue_beat(c / 2, c, w, 60, 0, 1, round == 0, 0, random_data(100));
+    wait_drain();
+
+    // every row on every page, reads only
+    for (int c = 0; c < CONTEXTS; c++)
+      for (int row = 60; row <= 62; row++)
+        for (int page = 0; page < 3; page++) begin
+          queue_codeword(c / 2, c, row, page, 0, 0, 0, 8);
+          sweep_below(c / 2, 8);
+        end
+    finish_lower_part();
+    for (int e = 0; e < 2; e++) begin
+      int low;
+      low = e == 0 ? -32 : 31;
+      cases.push_back($sformatf("low %0d ret 0", low));
+      cases.push_back($sformatf("low %0d ret 255", low));
+      cases.push_back($sformatf("low %0d bp -128", low));
+      cases.push_back($sformatf("low %0d bp 127", low));
+      cases.push_back($sformatf("low %0d lat -128", low));
+      cases.push_back($sformatf("low %0d lat 127", low));
+      cases.push_back($sformatf("low %0d base -32", low));
+      cases.push_back($sformatf("low %0d base 31", low));
+      cases.push_back($sformatf("low %0d cancelled", low));
+    end
+    cases.push_back("sum maximum");
+    cases.push_back("sum minimum");
+    expect_lower_cases("coefficient extremes", cases);
+  endtask
+
+  task automatic lower_saturation();
+    int rows [4];
+    int values [LOWER_ENTRIES];
+    start_lower_part();
+    for (int c = 0; c < CONTEXTS; c++)
+      apb_write(RETENTION_ADDR + 12'(4 * c), 32'(random_range(32 + 48 * c, 72 + 48 * c)));
+    for (int p = 0; p < 3; p++)
+      write_base_values(p, -7, 7);
+    for (int r = 0; r < 4; r++) begin
+      rows[r] = 70 + r;
+      write_random_row(rows[r], r < 3 ? 2 : 0);
+    end
+    // pairs of opposite sign, from one or two LLR steps up to the whole range
+    values[0] = random_range(1, 2);
+    values[2] = random_range(3, 5);
+    values[4] = random_range(6, 10);
+    values[6] = random_range(20, 31);
+    for (int j = 1; j < LOWER_ENTRIES; j += 2)
+      values[j] = -values[j-1] - random_below(2);
+    write_lower_table(values);
+    set_enable(1);
+    for (int c = 0; c < CONTEXTS; c++)
+      queue_safe_codeword(c / 2, c, rows[c], c % 3, 64, 0, 0, 80);
+    for (int round = 0; round < 10; round++)
+      for (int c = 0; c < CONTEXTS; c++)
+        queue_codeword(c / 2, c, rows[(round + c) % 4], random_below(4), 1, 0, 0, 64, 0, 0, 30 + 5 * round);
+    finish_lower_part();
+    expect_lower_cases("saturation", '{"pushed above 7", "pushed to 8", "pushed below -8", "pushed to -9",
+                                       "pulled in from above", "pulled to 7", "pulled in from below", "pulled to -8",
+                                       "swung from above to below", "swung from below to above"});
+  endtask
+
+  task automatic lower_apb();
+    logic [31:0] value;
+    logic [31:0] rdata;
+    bit error;
+    bit done;
+    logic [11:0] unmapped [$];
+    int values [LOWER_ENTRIES];
+
+    // reset values and the variant
+    for (int j = 0; j < LOWER_ENTRIES; j++)
+      apb_check_value(LOWER_ADDR + 12'(4 * j), 0);
+    apb_read(ID_ADDR, value);
+    if (value[15:8] != 8'hB0)
+      fail($sformatf("ID reads %h, variant %h", value, value[15:8]));
+
+    // read-back of distinct values with bits 31:6 set, then with them clear
+    for (int pass = 0; pass < 4; pass++) begin
+      for (int j = 0; j < LOWER_ENTRIES; j++) begin
+        logic [5:0] entry;
+        entry = 6'(pass * 17 + 9 * j);
+        if (pass == 3)
+          entry = ~entry;
+        apb_write(LOWER_ADDR + 12'(4 * j), pass % 2 == 0 ? {26'h3FF_FFFF, entry} : {26'h0, entry});
+      end
+      for (int j = 0; j < LOWER_ENTRIES; j++)
+        apb_check(LOWER_ADDR + 12'(4 * j));
+    end
+
+    // neighbours, misaligned addresses and aliases of the table still fail and change nothing
+    unmapped = '{12'h2FC, 12'h2F0, 12'h301, 12'h302, 12'h303, 12'h305, 12'h30E, 12'h31D, 12'h31F, 12'h320, 12'h324,
+                 12'h33C, 12'h340, 12'h380, 12'h2E0, 12'h700, 12'hB00, 12'hF1C};
+    foreach (unmapped[i]) begin
+      apb_expect_error(0, unmapped[i], 0);
+      apb_expect_error(1, unmapped[i], random32());
+    end
+    for (int j = 0; j < LOWER_ENTRIES; j++)
+      apb_check(LOWER_ADDR + 12'(4 * j));
+
+    // presetn alone leaves the table, and the lanes go on using it
+    distinct_values(-32, 31, values);
+    write_lower_table(values);
+    write_retention(-1);
+    write_row(80, random_coefficients(2), random_coefficients(2));
+    pulse_apb_reset();
+    apb_check(LOWER_ADDR + 12'h1C);
+    for (int j = 0; j < LOWER_ENTRIES; j++)
+      apb_check(LOWER_ADDR + 12'(4 * j));
+    set_enable(1);
+    queue_safe_codeword(0, 0, 80, 0, 32);
+    queue_safe_codeword(1, 1, 80, 1, 32);
+    wait_drain();
+
+    // A write wholly inside rst_n is dropped, and rst_n clears the table.
+    step();
+    rst_n = 1'b0;
+    step(3);
+    apb_raw(1, LOWER_ADDR + 12'h8, 32'h15, rdata, error, done);
+    if (!done || !error)
+      fail($sformatf("table write inside rst_n: done %0d pslverr %0d", done, error));
+    step(3);
+    rst_n = 1'b1;
+    step(2);
+    apb_check_value(LOWER_ADDR + 12'h8, 0);
+    for (int j = 0; j < LOWER_ENTRIES; j++)
+      apb_check_value(LOWER_ADDR + 12'(4 * j), 0);
+
+    // rst_n clears both stream copies as well: with a new live table, beats without word 0 take no lower term
+    write_lower_table(values);
+    write_retention(-1);
+    set_enable(1);
+    queue_safe_codeword(0, 2, 80, 2, 24);
+    queue_safe_codeword(1, 3, 80, 0, 24);
+    wait_drain();
+    pulse_core_reset();
+    apb_check_value(LOWER_ADDR, 0);
+    distinct_values(-32, 31, values);
+    write_lower_table(values);
+    write_retention(-1);
+    set_enable(1);
+    for (int i = 0; i < 16; i++)
+      queue_beat(i % 2, 2 + i % 2, 1 + i, 80, i % 3, 0, 0, 0, random_data(50));
+    wait_drain();
+    queue_codeword(0, 3, 80, 1, 0, 0, 0, 16);
+    queue_codeword(1, 2, 80, 2, 0, 0, 0, 16);
+    wait_drain();
+    check_idle();
+  endtask
+
+  // Table writes while both streams send short codewords, with llr_ready high so that the acceptance edge
+  // of every beat is known.
+  task automatic lower_traffic();
+    int rows [4];
+    int traffic_done;
+    int writes;
+    if (llr_ready_dropped)
+      fail("lower table traffic needs llr_ready high since the last rst_n");
+    write_retention(64);
+    for (int p = 0; p < 3; p++)
+      write_base_values(p, -3, 3);
+    for (int r = 0; r < 4; r++) begin
+      rows[r] = 90 + r;
+      write_random_row(rows[r], 2);
+    end
+    begin
+      int values [LOWER_ENTRIES];
+      distinct_values(-8, 7, values);
+      write_lower_table(values);
+    end
+    set_enable(1);
+    for (int c = 0; c < CONTEXTS; c++)
+      queue_safe_codeword(c / 2, c, rows[c], 0, 48);
+    wait_drain();
+
+    lower_window_old = 0;
+    lower_window_new = 0;
+    writes = 0;
+    traffic_done = 0;
+    fork
+      begin
+        for (int n = 0; n < 50; n++) begin
+          for (int s = 0; s < 2; s++)
+            if (stimulus::drive_queue[s].size() < 60)
+              queue_codeword(s, 2 * s + random_below(2), rows[random_below(4)], random_below(4), chance(50), 0, 0,
+                             random_range(4, 48), chance(30) ? 20 : 0, 3, 50);
+          while (stimulus::drive_queue[0].size() > 40 && stimulus::drive_queue[1].size() > 40)
+            step();
+        end
+        wait_drain();
+        traffic_done = 1;
+      end
+      begin
+        while (!traffic_done) begin
+          int entry;
+          int value;
+          lower_table_t live;
+          step(random_below(40));
+          entry = random_below(LOWER_ENTRIES);
+          live = latest_lower();
+          value = random_range(-8, 7);
+          if (value == int'($signed(live[6*entry +: 6])))
+            value = value == 7 ? -8 : value + 1;
+          write_lower(entry, value);
+          writes++;
+          if (chance(20))
+            apb_check(LOWER_ADDR + 12'(4 * random_below(LOWER_ENTRIES)));
+        end
+      end
+    join
+
+    // word-0 beats on both streams in every cycle: a table write takes no cycle from them
+    for (int i = 0; i < 600; i++) begin
+      queue_beat(0, i % 4, 0, rows[i % 4], i % 3, 0, i % 5 == 0, 0, random_data(50));
+      queue_beat(1, (i + 1) % 4, 0, rows[(i + 2) % 4], i % 3, 0, 1, 0, random_data(50));
+    end
+    step(30);
+    start_phase();
+    for (int i = 0; i < 4; i++) begin
+      write_lower(random_below(LOWER_ENTRIES), random_range(-8, 7));
+      writes++;
+    end
+    step(30);
+    phase_logging = 0;
+    if (stimulus::drive_queue[0].size() == 0 || stimulus::drive_queue[1].size() == 0)
+      fail("word-0 traffic ended before the table writes");
+    for (int i = 1; i < phase_log.size(); i++)
+      if (phase_log[i].cycle != phase_log[i-1].cycle + 1)
+        fail($sformatf("table writes under word-0 traffic lost %0d cycles", phase_log[i].cycle - phase_log[i-1].cycle - 1));
+    wait_drain();
+
+    $display("lower table writes under traffic: %0d, word-0 copies between write and apb_pready: %0d old, %0d new",
+             writes, lower_window_old, lower_window_new);
+    if (lower_window_old == 0 || lower_window_new == 0)
+      fail("table writes under traffic never met a word-0 beat in both outcomes of the window");
+    check_idle();
+  endtask
+
+  // LOWER0 at 0 under the firmware rule, every other entry nonzero, both extremes among them.
+  task automatic lower_zero_field();
+    int values [LOWER_ENTRIES];
+    int pool [$];
+    int rows [3];
+    string cases [$];
+    start_lower_part();
+    pool = '{-32, 31};
+    while (pool.size() < LOWER_ENTRIES - 1) begin
+      int value;
+      bit taken;
+      value = random_range(-31, 30);
+      taken = value == 0;
+      foreach (pool[k])
+        if (pool[k] == value)
+          taken = 1;
+      if (!taken)
+        pool.push_back(value);
+    end
+    values[0] = 0;
+    for (int j = 1; j < LOWER_ENTRIES; j++) begin
+      int pick;
+      pick = random_below(pool.size());
+      values[j] = pool[pick];
+      pool.delete(pick);
+    end
+    write_lower_table(values);
+
+    // Small coefficients and base values keep most LLRs inside the range, where a wrong entry shows.
+    write_retention(-1);
+    for (int p = 0; p < 3; p++)
+      write_base_values(p, -6, 6);
+    for (int r = 0; r < 3; r++) begin
+      rows[r] = 56 + r;
+      write_random_row(rows[r], 2);
+    end
+    set_enable(1);
+
+    zero_field_on = 1;
+    zero_field_beats = 0;
+    for (int c = 0; c < CONTEXTS; c++) begin
+      queue_safe_codeword(c / 2, c, rows[c % 3], c % 3, 64);
+      clear_below(c / 2, 64);
+    end
+    for (int round = 0; round < 3; round++)
+      for (int c = 0; c < CONTEXTS; c++) begin
+        queue_codeword(c / 2, c, rows[(round + c) % 3], random_below(4), chance(60), 0, 0, 32, 20, 3, 60);
+        clear_below(c / 2, 32);
+      end
+    wait_drain();
+    zero_field_on = 0;
+    $display("zero field: %0d beats against the table at zero", zero_field_beats);
+
+    // one swept codeword per stream shows that the copies hold the nonzero entries
+    for (int s = 0; s < 2; s++) begin
+      queue_codeword(s, 2 * s, rows[s], 0, 0, 0, 0, 8);
+      sweep_below(s, 8);
+    end
+    finish_lower_part();
+    for (int i = 0; i < CELLS; i++)
+      cases.push_back($sformatf("lane %0d below 0, another entry differs", i));
+    for (int j = 1; j < LOWER_ENTRIES; j++)
+      cases.push_back($sformatf("LOWER%0d differs from LOWER0", j));
+    expect_lower_cases("zero field", cases);
+    expect_every_below("zero field, table in use");
+  endtask
+
+  task automatic test_lower(input string part);
+    case (part)
+      "all": begin
+        lower_apb();
+        lower_states();
+        lower_zero_field();
+        lower_extremes();
+        lower_saturation();
+        lower_traffic();
+      end
+      "states": lower_states();
+      "zero": lower_zero_field();
+      "extremes": lower_extremes();
+      "saturation": lower_saturation();
+      "apb": lower_apb();
+      "traffic": lower_traffic();
+      default: fail($sformatf("unknown part %s", part));
+    endcase
+    check_idle();
+  endtask
+
   // MAIN
   int seed;
   real watchdog_us;
@@ -2794,6 +3605,15 @@
     {cover_count_full, cover_count_zero, cover_retention_full, cover_back_minimum, cover_back_maximum,
      cover_lateral_minimum, cover_lateral_maximum, cover_half_positive, cover_half_negative, cover_saturate_high,
      cover_saturate_low, cover_edge_high, cover_edge_low, cover_base_minimum, cover_base_maximum} = '0;
+    lower_version_count = 0;
+    lower_window_old = 0;
+    lower_window_new = 0;
+    zero_field_on = 0;
+    zero_field_beats = 0;
+    llr_ready_dropped = 0;
+    lower_write_open = 0;
+    apb_pready_last = 0;
+    apb_pready_cycle = 0;
     classes = 16;
     model_power_up();
 
@@ -2820,6 +3640,12 @@
       "reset": test_reset();
       "restart": test_restart();
       "model": test_model();
+      "lower": begin
+        string part;
+        if (!$value$plusargs("part=%s", part))
+          part = "all";
+        test_lower(part);
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     step(4);
