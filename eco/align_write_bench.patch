--- a/tb/tb_gaillardia_trg.sv
+++ b/tb/tb_gaillardia_trg.sv
@@ -8,6 +8,7 @@
   localparam int MAX_OPS = 1024;
   localparam int MAX_CANDIDATES = 16;
   localparam int CANDIDATE_SLOTS = 1024;
+  localparam int ALIGN_LEAD = 12;           // first candidate of a streaming TRIG_ALIGN write, slots before its op
   localparam int OUT_LATENCY = 19;
   localparam int TRIGGER_LATENCY = 12;
   localparam int FIRST_READ_DELAY = 5;      // first rd_valid in cycle E+5
@@ -240,6 +241,7 @@
   int capture_state;                        // 0 idle, 1 recording, 2 readout
   bit capture_unknown;
   logic [63:0] capture_ring [0:BUFFER_LINES-1];
+  int capture_slot [0:BUFFER_LINES-1];
   int capture_written;
   int capture_address;
   bit capture_triggered;
@@ -409,6 +411,7 @@
   task automatic record_line(input int slot, input logic [63:0] data, input logic [15:0] tag);
     if (capture_state != 1 || int'(cycle) < record_from) return;
     capture_ring[capture_address] = pack_line(data, tag);
+    capture_slot[capture_address] = slot;
     capture_address = (capture_address + 1) % BUFFER_LINES;
     capture_written++;
     if (!capture_triggered && tag[15]) begin
@@ -456,6 +459,29 @@
     end
   endtask
 
+  // READOUT LINES BY CANDIDATE
+  // Candidates of a TRIG_ALIGN write differ in tags alone, and only the readout shows a tag
+  function automatic logic [63:0] candidate_readout(input int k, input int index);
+    logic [83:0] line;
+    line = candidates[k*CANDIDATE_SLOTS + capture_slot[index]];
+    return {line[79:64], capture_ring[index][47:0]};
+  endfunction
+
+  task automatic match_readout(input int index);
+    logic [MAX_CANDIDATES-1:0] alive_before;
+    alive_before = candidate_alive;
+    for (int k = 0; k < candidate_count; k++)
+      if (candidate_alive[k] && rd_data !== candidate_readout(k, index)) candidate_alive[k] = 1'b0;
+    if (candidate_alive == '0) candidate_alive = alive_before;
+  endtask
+
+  function automatic logic [63:0] readout_line(input int index);
+    if (candidate_count == 0) return capture_ring[index];
+    for (int k = 0; k < candidate_count; k++)
+      if (candidate_alive[k]) return candidate_readout(k, index);
+    return capture_ring[index];
+  endfunction
+
   // PER-CYCLE CHECKS: STREAM AND TRIGGER
   task automatic check_stream();
     int slot;
@@ -506,6 +532,7 @@
   task automatic check_readout(input logic ready);
     bit expect_line;
     logic [63:0] line;
+    int index;
     expect_line = capture_state == 2 && int'(cycle) >= stop_cycle + FIRST_READ_DELAY && read_index < read_total;
     if (capture_state == 2 && first_read_cycle < 0 && rd_valid) begin
       first_read_cycle = int'(cycle);
@@ -525,7 +552,9 @@
       if (prev_rd_valid && !prev_rd_ready && !rd_valid && !arm_in_flight) fail("rd_valid fell before its line was taken");
       if (prev_rd_valid && !prev_rd_ready && rd_valid && rd_data !== last_rd) fail("rd_data moved before its line was taken");
     end else if (expect_line) begin
-      line = capture_ring[(read_start + read_index) % BUFFER_LINES];
+      index = (read_start + read_index) % BUFFER_LINES;
+      if (candidate_count > 0 && rd_valid === 1'b1) match_readout(index);
+      line = readout_line(index);
       if (rd_valid !== 1'b1) fail($sformatf("readout line %0d of %0d: rd_valid low (stop cycle %0d)", read_index, read_total, stop_cycle));
       else if (rd_data !== line) fail($sformatf("readout line %0d of %0d: rd_data %h, expected %h", read_index, read_total, rd_data, line));
     end else begin
@@ -1061,6 +1090,7 @@
     folder = {case_root, "/", name, "/"};
     case_name = name;
     candidate_count = 0;
+    align_op_slot = -1;
     if (!file_exists({folder, "meta.memh"})) begin
       fail($sformatf("case %s: no vectors", name));
       slot_count = 0;
@@ -1134,10 +1164,11 @@
           apb_read_expect(address, data, mask);
       end
       2: wait_readout_done(4 * BUFFER_LINES * 3);
-      3, 4: begin
+      3, 4, 5: begin
         apb_write_now(address, data, 1'b0, outcome);
         if (outcome != 0) fail($sformatf("write of %h to %h: outcome %0d", data, address, outcome));
         if (kind == 3 && !address[11] && data[1]) commit_window_check(slot);
+        if (kind == 5) align_window_check(slot);
       end
       default: fail($sformatf("case %s: op kind %0d", case_name, kind));
     endcase
@@ -1153,6 +1184,51 @@
     commit_done_cycle = apb_done_cycle;
   endtask
 
+  int align_op_slot;                        // -1 without a streaming TRIG_ALIGN write
+  int align_setup_clk;
+  int align_done_cycle;
+
+  task automatic align_window_check(input int slot);
+    align_op_slot = slot;
+    align_setup_clk = apb_setup_clk_count;
+    align_done_cycle = apb_done_cycle;
+  endtask
+
+  // The write takes effect at one clk edge E after the setup edge and no later than pready. Some candidate left
+  // by the ports and the readout must fit one such E, with the new value in every trigger pulsed at E + 2 or
+  // later and the old value in every earlier one.
+  task automatic align_window_verdict();
+    int boundary;
+    int last_old;
+    int first_new;
+    int earliest;
+    int latest;
+    int pulse;
+    bit fitted;
+    fitted = 1'b0;
+    for (int k = 0; k < candidate_count && !fitted; k++) begin
+      if (!candidate_alive[k]) continue;
+      boundary = align_op_slot - ALIGN_LEAD + k;
+      last_old = -1000000;
+      first_new = 1000000000;
+      for (int s = 0; s < slot_count; s++) begin
+        if (!candidates[k*CANDIDATE_SLOTS + s][82]) continue;
+        pulse = slot_cycle[s] + TRIGGER_LATENCY;
+        if (s < boundary) last_old = pulse;
+        else if (first_new == 1000000000) first_new = pulse;
+      end
+      earliest = last_old - 1 > align_setup_clk + 1 ? last_old - 1 : align_setup_clk + 1;
+      latest = first_new - 2 < align_done_cycle ? first_new - 2 : align_done_cycle;
+      if (earliest <= latest) begin
+        fitted = 1'b1;
+        $display("case %s: TRIG_ALIGN write applied before slot %0d (candidate %0d), write %0d to %0d, last old pulse %0d, first new pulse %0d",
+                 case_name, boundary, k, align_setup_clk, align_done_cycle, last_old, first_new);
+      end
+    end
+    if (!fitted) fail($sformatf("case %s: TRIG_ALIGN write of cycles %0d to %0d applied outside the rule's window",
+                                case_name, align_setup_clk, align_done_cycle));
+  endtask
+
   // extra bench arm before this slot, -1 for none
   int bench_arm_slot;
 
@@ -1243,12 +1319,15 @@
     int valid_slots;
     int pulses;
     int chosen;
+    logic [63:0] bench_line;
     valid_slots = 0;
     pulses = 0;
     chosen = -1;
     if (candidate_count > 0) begin
       for (int k = 0; k < candidate_count; k++) if (candidate_alive[k] && chosen < 0) chosen = k;
-      if (chosen >= 0) begin
+      if (chosen >= 0 && align_op_slot >= 0) begin
+        align_window_verdict();
+      end else if (chosen >= 0) begin
         $display("case %s: commit applied before slot %0d (candidate %0d), word input in cycle %0d, write %0d to %0d",
                  case_name, commit_op_slot + chosen, chosen, slot_cycle[commit_op_slot + chosen], commit_setup_cycle,
                  commit_done_cycle);
@@ -1275,12 +1354,15 @@
       if (readouts_done == 0 || last_read_total != int'(meta[5]))
         fail($sformatf("case %s: model reads %0d lines, bench %0d (readouts %0d)", case_name, meta[5], last_read_total, readouts_done));
       else
-        for (int i = 0; i < int'(meta[5]); i++)
-          if (capture_ring[(read_start + i) % BUFFER_LINES] !== model_readout[i]) begin
-            fail($sformatf("case %s: bench packs line %0d as %h, model %h", case_name, i,
-                           capture_ring[(read_start + i) % BUFFER_LINES], model_readout[i]));
+        for (int i = 0; i < int'(meta[5]); i++) begin
+          // the model's readout is that of the first candidate
+          bench_line = candidate_count > 0 ? candidate_readout(0, (read_start + i) % BUFFER_LINES)
+                                           : capture_ring[(read_start + i) % BUFFER_LINES];
+          if (bench_line !== model_readout[i]) begin
+            fail($sformatf("case %s: bench packs line %0d as %h, model %h", case_name, i, bench_line, model_readout[i]));
             break;
           end
+        end
     end
     $display("case %s: %0d slots, %0d valid lines, %0d trigger pulses, %0d readouts, last %0d lines, cycle %0d",
              case_name, slot_count, out_lines, trig_pulses, readouts_done, last_read_total, cycle);
@@ -2076,6 +2158,12 @@
         run_case("glitch_long", 0, 0);
       end
       "apb": test_apb();
+      "align_write": begin
+        run_case("align_write", 0, 1);
+        run_case("align_write", 1, 4);
+        run_case("align_wrap", 0, 0);
+        run_case("align_wrap", 1, 4);
+      end
       "gaps": test_gaps();
       "review": test_review();
       "reset_alone": test_reset_alone();
