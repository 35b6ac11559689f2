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
 
@@ -83,6 +84,18 @@
     assign entry_kind[e] = kind;
   end
 
+  // ORDER AGAINST THE NEWEST ENTRY
+
+  logic [15:0] newest_line;
+  logic [15:0] line_step;
+
+  // After TRIG_ALIGN is lowered, a new target can lie at or before the newest entry's line. The head is matched by
+  // equality, so such an event would never be tagged and would hold back every later tag; it is dropped as an
+  // overflow instead. Waiting targets lie within 520 lines of each other, so the sign of the difference orders them.
+  assign newest_line = entry_line[3'(write_pointer - 4'd1)];
+  assign line_step = target[17:2] - newest_line;
+  assign behind = ~empty & (line_step == 16'd0 | line_step[15]);
+
   // FULL-PRECISION SLOT COUNT
 
   logic [15:0] slot_count;
