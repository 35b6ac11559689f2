--- a/rtl/top/event_queue.sv
+++ b/rtl/top/event_queue.sv
@@ -25,11 +25,12 @@
   logic [3:0] read_pointer;
   logic       empty;
   logic       full;
+  logic       behind;
   logic       write;
 
   assign empty = write_pointer == read_pointer;
   assign full = write_pointer == {~read_pointer[3], read_pointer[2:0]};
-  assign write = push & ~full;
+  assign write = push & ~full & ~behind;
 
   always_ff @(posedge clk or negedge top_rst_n) begin
     if (!top_rst_n) begin
@@ -43,7 +44,7 @@
       if (tag_hit) begin
         read_pointer <= read_pointer + 4'd1;
       end
-      overflow_event <= push & full;
+      overflow_event <= push & (full | behind);
     end
   end
 
@@ -83,6 +84,19 @@
     assign entry_kind[e] = kind;
   end
 
+  // ORDER AGAINST THE NEWEST ENTRY
+
+  logic [15:0] newest_line;
+  logic [12:0] newest_margin;          // last sample of the newest line less the new target
+
+  // After TRIG_ALIGN is lowered, a new target can lie at or before the newest entry's line. The head is matched by
+  // equality, so such an event would never be tagged and would hold back every later tag; it is dropped as an
+  // overflow instead. A waiting line lies within 520 lines of a new one, so 13 bits of the sample difference order
+  // them. The difference is formed from the target's operands, which keeps one carry chain on the push path.
+  assign newest_line = entry_line[3'(write_pointer - 4'd1)];
+  assign newest_margin = {newest_line[10:0], 2'b11} - {push_line[10:0], push_sample} - 13'(trig_align);
+  assign behind = ~empty & ~newest_margin[12];
+
   // FULL-PRECISION SLOT COUNT
 
   logic [15:0] slot_count;
