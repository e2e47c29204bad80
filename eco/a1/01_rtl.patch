--- a/rtl/icc_llr_out.sv
+++ b/rtl/icc_llr_out.sv
@@ -35,6 +35,7 @@
   logic                                  queue_empty;
   logic                                  queue_full;
   logic [ENTRY_BITS-1:0]                 head_entry;
+  logic [LLR_DATA_WIDTH-1:0]             llr_symmetric;
 
   // TAG AND VALID UP TO E5
   assign beat_llr_tag = {beat_tag[TAG_SEQUENCE],
@@ -53,13 +54,22 @@
     tag_delay <= {tag_delay[LATENCY-1:1], beat_llr_tag};
   end
 
+  // SYMMETRIC RANGE (A1, B1)
+  // A lane result of -8 (4'b1000) is written to the queue as -7 (4'b1001), so the port's
+  // LLRs lie between -7 and +7. The change is made at the queue's write, where the lane
+  // results have the most slack, and the lane registers still hold -8.
+  for (genvar lane = 0; lane < CELLS; lane++) begin : g_symmetric
+    assign llr_symmetric[LLR_WIDTH*lane +: LLR_WIDTH] =
+        (llr_e5[LLR_WIDTH*lane +: LLR_WIDTH] == 4'b1000) ? 4'b1001 : llr_e5[LLR_WIDTH*lane +: LLR_WIDTH];
+  end
+
   // QUEUE (WRITTEN AT E6)
   assign queue_empty = (write_pointer == read_pointer);
   assign queue_full = (write_pointer == {~read_pointer[POINTER_WIDTH-1], read_pointer[QUEUE_INDEX_WIDTH-1:0]});
 
   always_ff @(posedge clk) begin
     if (valid_delay[LATENCY]) begin
-      storage[write_pointer[QUEUE_INDEX_WIDTH-1:0]] <= {tag_delay[LATENCY], llr_e5};
+      storage[write_pointer[QUEUE_INDEX_WIDTH-1:0]] <= {tag_delay[LATENCY], llr_symmetric};
     end
   end
 
