--- a/tb/tb_gaillardia_trg.sv
+++ b/tb/tb_gaillardia_trg.sv
@@ -31,7 +31,8 @@
   localparam logic [11:0] TRIG_ALIGN_ADDRESS = 12'h024;
   localparam logic [11:0] POST_COUNT_ADDRESS = 12'h028;
   localparam logic [11:0] ACQ_COUNT_ADDRESS = 12'h02C;
-  localparam logic [31:0] ID_VALUE = 32'h4754_0210;   // release 2.1, metal revision 0
+  localparam logic [31:0] ID_VALUE = 32'h4754_0211;   // release 2.1, metal revision 1
+  localparam logic [31:0] ID_VALUE_2_1 = 32'h4754_0210;
   localparam logic [31:0] ARM = 32'h1;
   localparam logic [31:0] COMMIT = 32'h2;
   localparam logic [31:0] CLEAR = 32'h4;
@@ -53,6 +54,8 @@
   int single_gaps;
   int single_ready;
   int seed;
+  string release_name;
+  bit release_2_1;                          // release 2.1: no PULSE_OFF, TRIG_CONFIG bit 4 reads 0
   int errors;
   int unsigned random_state;
 
@@ -239,6 +242,21 @@
   int first_out_cycle;
   int first_trig_cycle;
 
+  // PULSE_OFF MODEL
+  bit pulse_off;                            // value after the last TRIG_CONFIG write
+  bit pulse_off_known;                      // cleared by a write that presetn cut
+  bit pulse_off_pending;                    // a TRIG_CONFIG write in flight
+  bit pulse_off_old;
+  bit pulse_off_old_known;
+  bit pulse_off_new;
+  int pulse_off_first_edge;                 // effect edge bounds of the last write
+  int pulse_off_last_edge;
+  bit pulse_off_verdict_due;
+  int window_pulse_cycle [0:7];             // triggers due while the effect edge was open
+  bit window_pulse_seen [0:7];
+  int window_pulse_count;
+  int pulses_withheld;
+
   // CAPTURE MODEL
   int capture_state;                        // 0 idle, 1 recording, 2 readout
   bit capture_unknown;
@@ -346,12 +364,12 @@
     dynamic = 1'b0;
     if (!address[11]) begin
       case ({address[11:2], 2'b00})
-        ID_ADDRESS: return ID_VALUE;
+        ID_ADDRESS: return release_2_1 ? ID_VALUE_2_1 : ID_VALUE;
         STATUS_ADDRESS, ACQ_COUNT_ADDRESS: begin
           dynamic = 1'b1;
           return '0;
         end
-        TRIG_CONFIG_ADDRESS: return top_shadow[4] & 32'hF;
+        TRIG_CONFIG_ADDRESS: return top_shadow[4] & trig_config_mask();
         TRIG_LEVEL_ADDRESS: return top_shadow[5] & 32'hFFF;
         TRIG_HYSTERESIS_ADDRESS: return top_shadow[6] & 32'hFFF;
         GLITCH_WIDTH_ADDRESS: return top_shadow[7] & 32'hFFFF;
@@ -484,6 +502,55 @@
     return capture_ring[index];
   endfunction
 
+  // PER-CYCLE CHECKS: TRIGGER AGAINST PULSE_OFF
+  // A trigger due while a TRIG_CONFIG write is open is logged and judged once pready bounds the effect edge
+  task automatic check_trigger_slot(input int slot, input logic [83:0] line);
+    bit window_open;
+    bit expected;
+    window_open = pulse_off_pending || (pulse_off_verdict_due && int'(cycle) <= pulse_off_last_edge);
+    expected = line[82] && !pulse_off;
+    if (line[82] && !pulse_off_known) begin
+      if (!trig_pulse) pulses_withheld++;
+    end else if (line[82] && window_open) begin
+      if (window_pulse_count < 8) begin
+        window_pulse_cycle[window_pulse_count] = int'(cycle);
+        window_pulse_seen[window_pulse_count] = trig_pulse;
+        window_pulse_count++;
+      end
+      if (!trig_pulse) pulses_withheld++;
+    end else begin
+      if (line[82] && !expected) pulses_withheld++;
+      if (trig_pulse !== expected)
+        fail($sformatf("slot %0d: trig_pulse %b, expected %b (PULSE_OFF %b)", slot, trig_pulse, expected, pulse_off));
+    end
+    if (trig_pulse === 1'b1 && line[82] && trig_sample !== line[81:80])
+      fail($sformatf("slot %0d: trig_sample %0d, expected %0d", slot, trig_sample, line[81:80]));
+  endtask
+
+  // The write takes effect at one clk edge W after its setup edge and no later than pready. Every trigger due in
+  // that window must fit one such W: the old value up to W, the new one from W + 1.
+  task automatic pulse_off_verdict();
+    int earliest;
+    int latest;
+    if (!pulse_off_old_known) window_pulse_count = 0;
+    earliest = pulse_off_first_edge;
+    latest = pulse_off_last_edge;
+    for (int i = 0; i < window_pulse_count; i++) begin
+      if (window_pulse_seen[i] != pulse_off_old) begin
+        if (window_pulse_cycle[i] > earliest) earliest = window_pulse_cycle[i];
+      end else begin
+        if (window_pulse_cycle[i] - 1 < latest) latest = window_pulse_cycle[i] - 1;
+      end
+      $display("PULSE_OFF write %b of edges %0d to %0d: trigger due in cycle %0d, trig_pulse %b",
+               pulse_off_new, pulse_off_first_edge, pulse_off_last_edge, window_pulse_cycle[i], window_pulse_seen[i]);
+    end
+    if (earliest > latest)
+      fail($sformatf("PULSE_OFF write %b of edges %0d to %0d: the triggers due in it fit no effect edge",
+                     pulse_off_new, pulse_off_first_edge, pulse_off_last_edge));
+    window_pulse_count = 0;
+    pulse_off_verdict_due = 1'b0;
+  endtask
+
   // PER-CYCLE CHECKS: STREAM AND TRIGGER
   task automatic check_stream();
     int slot;
@@ -512,6 +579,7 @@
     if (out_valid && int'(cycle) >= stream_window_start && (stream_window_end == 0 || int'(cycle) <= stream_window_end))
       stream_window_lines++;
 
+    if (pulse_off_verdict_due && !pulse_off_pending && int'(cycle) > pulse_off_last_edge) pulse_off_verdict();
     slot = slot_at[(int'(cycle) - TRIGGER_LATENCY) & 63];
     if (trig_pulse && first_trig_cycle < 0) first_trig_cycle = int'(cycle);
     if (slot == -1) begin
@@ -519,11 +587,7 @@
     end else if (slot >= 0) begin
       if (candidate_count > 0) match_candidates(slot, 1'b0, "trigger");
       line = expected_line(slot);
-      if (candidate_count == 0) begin
-        if (trig_pulse !== line[82]) fail($sformatf("slot %0d: trig_pulse %b, expected %b", slot, trig_pulse, line[82]));
-        else if (trig_pulse && trig_sample !== line[81:80])
-          fail($sformatf("slot %0d: trig_sample %0d, expected %0d", slot, trig_sample, line[81:80]));
-      end
+      if (candidate_count == 0) check_trigger_slot(slot, line);
     end
     if (trig_pulse) trig_pulses++;
     if (!trig_pulse && trig_sample !== last_sample) fail("trig_sample moved between pulses");
@@ -691,6 +755,10 @@
     stream_on = 1'b0;
     junk_stream = 1'b0;
     reset_registers();
+    pulse_off = 1'b0;
+    pulse_off_known = 1'b1;
+    pulse_off_verdict_due = 1'b0;
+    window_pulse_count = 0;
   endtask
 
   always @(negedge rst_n) begin
@@ -846,13 +914,17 @@
     logic [31:0] unused;
     int access_cycles;
     bit is_arm;
+    bit is_config;
     is_arm = !address[11] && {address[11:2], 2'b00} == CONTROL_ADDRESS && data[0];
+    is_config = !address[11] && {address[11:2], 2'b00} == TRIG_CONFIG_ADDRESS;
     if (is_arm) begin
       arm_in_flight = 1'b1;
       abort_seen = 1'b0;
     end
+    if (is_config) pulse_off_write_start(data[4]);
     apb_transfer(1'b1, address, data, start_now, unused, outcome, access_cycles);
     arm_in_flight = 1'b0;
+    if (is_config) pulse_off_write_end(outcome);
     if (outcome == 2) begin
       alternative_valid = 1'b1;
       alternative_address = address;
@@ -863,6 +935,34 @@
       fail("ARM during readout did not abort it");
   endtask
 
+  // PULSE_OFF MODEL: WRITES
+  // only a write that changes the bit opens a window
+  task automatic pulse_off_write_start(input bit value);
+    if (pulse_off_verdict_due) pulse_off_verdict();
+    pulse_off_new = release_2_1 ? 1'b0 : value;
+    pulse_off_old = pulse_off;
+    pulse_off_old_known = pulse_off_known;
+    pulse_off_pending = pulse_off_new != pulse_off || !pulse_off_known;
+    window_pulse_count = 0;
+  endtask
+
+  // outcome as apb_transfer gives it; an error response or a sample reset leaves the model as the reset made it
+  task automatic pulse_off_write_end(input int outcome);
+    if (!pulse_off_pending) return;
+    pulse_off_pending = 1'b0;
+    if (outcome == 0) begin
+      pulse_off = pulse_off_new;
+      pulse_off_known = 1'b1;
+      pulse_off_first_edge = apb_setup_clk_count + 1;
+      pulse_off_last_edge = apb_done_cycle;
+      pulse_off_verdict_due = 1'b1;
+    end else begin
+      if (outcome == 2) pulse_off_known = 1'b0;
+      window_pulse_count = 0;
+      pulse_off_verdict_due = 1'b0;
+    end
+  endtask
+
   task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
     int outcome;
     apb_write_now(address, data, 1'b0, outcome);
@@ -938,11 +1038,15 @@
     return 32'h7;
   endfunction
 
+  function automatic logic [31:0] trig_config_mask();
+    return release_2_1 ? 32'hF : 32'h1F;
+  endfunction
+
   function automatic logic [31:0] register_mask(input logic [11:0] address);
     int register_index;
     if (!address[11]) begin
       case ({address[11:2], 2'b00})
-        TRIG_CONFIG_ADDRESS: return 32'hF;
+        TRIG_CONFIG_ADDRESS: return trig_config_mask();
         TRIG_LEVEL_ADDRESS, TRIG_HYSTERESIS_ADDRESS, POST_COUNT_ADDRESS: return 32'hFFF;
         GLITCH_WIDTH_ADDRESS, HOLDOFF_ADDRESS: return 32'hFFFF;
         TRIG_ALIGN_ADDRESS: return 32'h7FF;
@@ -1157,6 +1261,7 @@
     address = ops[index][75:64];
     data = ops[index][63:32];
     mask = ops[index][31:0];
+    if (kind != 1 && !address[11] && {address[11:2], 2'b00} == TRIG_CONFIG_ADDRESS) data[4] = plan_pulse_off;
     case (kind)
       0: apb_write(address, data);
       1: begin
@@ -1173,6 +1278,13 @@
         if (kind == 3 && !address[11] && data[1]) commit_window_check(slot);
         if (kind == 5) align_window_check(slot);
       end
+      6: begin
+        // the case's own trigger bits and random bits above PULSE_OFF, which the register ignores
+        plan_pulse_off = data[0];
+        data = (top_shadow[4] & 32'hF) | {27'd0, data[0], 4'd0} | (next_random() & 32'hFFFF_FFE0);
+        apb_write_now(TRIG_CONFIG_ADDRESS, data, 1'b0, outcome);
+        if (outcome != 0) fail($sformatf("write of %h to %h: outcome %0d", data, TRIG_CONFIG_ADDRESS, outcome));
+      end
       default: fail($sformatf("case %s: op kind %0d", case_name, kind));
     endcase
   endtask
@@ -1235,12 +1347,48 @@
   // extra bench arm before this slot, -1 for none
   int bench_arm_slot;
 
+  // PULSE_OFF PLAN OF A CASE
+  // The case's own TRIG_CONFIG writes carry plan_pulse_off, and op kind 6 changes it while the stream flows
+  bit plan_start_value;
+  bit plan_pulse_off;
+  int plan_count;
+  int plan_slot [0:7];
+  bit plan_value [0:7];
+
+  task automatic insert_pulse_off_plan();
+    int position;
+    plan_pulse_off = plan_start_value;
+    for (int i = 0; i < plan_count; i++) begin
+      position = op_count;
+      while (position > 0 && int'(ops[position - 1][95:76]) > plan_slot[i]) position--;
+      for (int j = op_count; j > position; j--) ops[j] = ops[j - 1];
+      ops[position] = {4'd6, 20'(plan_slot[i]), TRIG_CONFIG_ADDRESS, 31'd0, plan_value[i], 32'd0};
+      op_count++;
+    end
+  endtask
+
+  task automatic plan_write(input int slot, input bit value);
+    plan_slot[plan_count] = slot;
+    plan_value[plan_count] = value;
+    plan_count++;
+  endtask
+
+  // a case with PULSE_OFF at start_value from its first TRIG_CONFIG write, then as the plan writes it
+  task automatic run_planned_case(input string name, input int gaps, input int ready, input bit start_value);
+    plan_start_value = start_value;
+    run_case(name, gaps, ready);
+    plan_start_value = 1'b0;
+    plan_pulse_off = 1'b0;
+    plan_count = 0;
+  endtask
+
   task automatic run_case_body(input string name, input int gaps, input int ready);
     int index;
     int slot;
     int kind;
     load_case(name);
     if (slot_count == 0) return;
+    insert_pulse_off_plan();
     pulse_sample_reset(RESET_CYCLES * clk_period);
     wait_sample_ready(8);
     case_active = 1'b1;
@@ -1286,6 +1434,7 @@
     candidate_alive = '1;
     out_lines = 0;
     trig_pulses = 0;
+    pulses_withheld = 0;
     first_out_cycle = -1;
     first_trig_cycle = -1;
     readouts_done = 0;
@@ -1350,7 +1499,9 @@
       if (meta[11] != 0 && valid_slots != int'(meta[11])) fail($sformatf("case %s: meta valid count differs", case_name));
     end
     if (out_lines != valid_slots) fail($sformatf("case %s: %0d valid lines seen, %0d expected", case_name, out_lines, valid_slots));
-    if (trig_pulses != pulses) fail($sformatf("case %s: %0d trigger pulses seen, %0d expected", case_name, trig_pulses, pulses));
+    if (trig_pulses != pulses - pulses_withheld)
+      fail($sformatf("case %s: %0d trigger pulses seen, %0d expected (%0d withheld by PULSE_OFF)", case_name, trig_pulses,
+                     pulses - pulses_withheld, pulses_withheld));
 
     // the bench's own packing against the model's readout
     if (meta[5] > 0 && !bench_arms) begin
@@ -1494,6 +1645,14 @@
       junk_words(1);
       for (int b = 0; b < 4; b++) apb_read_check(band_address(b, BAND_STATUS_REGISTER));
     end
+
+    // PULSE_OFF alone, and the bits above it
+    apb_write(TRIG_CONFIG_ADDRESS, 32'h10);
+    apb_read_check(TRIG_CONFIG_ADDRESS);
+    apb_write(TRIG_CONFIG_ADDRESS, 32'hFFFF_FFEF);
+    apb_read_check(TRIG_CONFIG_ADDRESS);
+    apb_write(TRIG_CONFIG_ADDRESS, 32'hFFFF_FFF0);
+    apb_read_check(TRIG_CONFIG_ADDRESS);
   endtask
 
   logic [11:0] unlisted_top [0:5] = '{12'h00C, 12'h030, 12'h0FC, 12'h400, 12'h7FC, 12'h034};
@@ -1580,6 +1739,8 @@
       wait_sample_ready(8);
       start_stream(round == 1 ? 2 : 0, 4);
       run_ops_until(600 + 700 * round);
+      // PULSE_OFF set, so the reads after the reset show it cleared
+      apb_write(TRIG_CONFIG_ADDRESS, top_shadow[4] | 32'h10);
       // mid-traffic: a readout may run, an access may wait
       hold = random_below(40);
       repeat (hold) @(negedge clk);
@@ -1600,10 +1761,12 @@
     wait_sample_ready(8);
     start_stream(0, 1);
     run_ops_until(slot_count);
+    // PULSE_OFF set, and kept through presetn
+    apb_write(TRIG_CONFIG_ADDRESS, top_shadow[4] | 32'h10);
     for (int round = 0; round < 4; round++) begin
       repeat (100 + random_below(200)) @(negedge clk);
       pulse_apb_reset(APB_RESET_CYCLES * pclk_period);
-      first_access_after_apb_reset(TRIG_ALIGN_ADDRESS);
+      first_access_after_apb_reset(round == 1 ? TRIG_CONFIG_ADDRESS : TRIG_ALIGN_ADDRESS);
     end
     pause_at = slot_count;
     wait (next_word >= slot_count);
@@ -1730,7 +1893,7 @@
     stream_on = 1'b0;
     for (int b = 0; b < 4; b++) apb_write(band_address(b, DEPTH_REGISTER), random_below(300));
     apb_write(CONTROL_ADDRESS, COMMIT | ARM);
-    apb_write(TRIG_CONFIG_ADDRESS, next_random());
+    apb_write(TRIG_CONFIG_ADDRESS, next_random() | 32'h10);
     apb_write(TRIG_LEVEL_ADDRESS, random_below(64));
     apb_write(HOLDOFF_ADDRESS, random_below(64));
     apb_write(POST_COUNT_ADDRESS, random_below(64));
@@ -1994,8 +2157,9 @@
     candidate_count = 0;
   endtask
 
-  // One overflow whose trig_pulse is aimed at cycle A + offset; seen returns the offset that the ports show
-  task automatic clear_edge_step(input int offset, output int seen);
+  // One overflow whose trig_pulse is aimed at cycle A + offset; seen returns the offset that the ports show.
+  // With withheld set, PULSE_OFF is 1 and the cycle of the trig_pulse is the one that the trigger would have pulsed in.
+  task automatic clear_edge_step(input int offset, input bit withheld, output int seen);
     int second;
     int third;
     int acq_lines;
@@ -2006,6 +2170,7 @@
     real phase;
     logic [31:0] data;
     logic [31:0] expected_status;
+    string pulse_word;
     int outcome;
     int access_cycles;
     seen = -1000;
@@ -2026,7 +2191,7 @@
     // the first trigger stops the capture 40 lines later
     wait (next_word >= CLEAR_FIRST_SLOT);
     drain_stream();
-    apb_write(TRIG_CONFIG_ADDRESS, 32'h1);
+    apb_write(TRIG_CONFIG_ADDRESS, {27'd0, withheld, 4'h1});
     second = CLEAR_FIRST_SLOT + MINIMUM_HOLDOFF;
     third = second + MINIMUM_HOLDOFF;
     pause_at = CLEAR_FIRST_SLOT + 20;
@@ -2040,8 +2205,10 @@
     drain_stream();
     apb_write(TRIG_ALIGN_ADDRESS, 32'd0);
     apb_write(HOLDOFF_ADDRESS, 32'd4000);
-    if (pulse_log_count != 2 || !pulse_at(slot_cycle[CLEAR_FIRST_SLOT] + TRIGGER_LATENCY) ||
-        !pulse_at(slot_cycle[second] + TRIGGER_LATENCY))
+    if (withheld && pulse_log_count != 0)
+      fail($sformatf("overflow at CLEAR with PULSE_OFF: %0d pulses before the third trigger, expected none", pulse_log_count));
+    else if (!withheld && (pulse_log_count != 2 || !pulse_at(slot_cycle[CLEAR_FIRST_SLOT] + TRIGGER_LATENCY) ||
+                           !pulse_at(slot_cycle[second] + TRIGGER_LATENCY)))
       fail($sformatf("overflow at CLEAR: %0d pulses before the third trigger, expected slots %0d and %0d",
                      pulse_log_count, CLEAR_FIRST_SLOT, second));
     apb_access(1'b0, ACQ_COUNT_ADDRESS, '0, 1'b0, data, outcome, access_cycles);
@@ -2076,14 +2243,16 @@
     // STATUS: recording again after the arm, no tag yet, QUEUE_OVERFLOW set unless the pulse came before A
     pulse = slot_cycle[third] + TRIGGER_LATENCY;
     seen = pulse - abort_cycle;
-    if (!pulse_at(pulse)) fail($sformatf("overflow at CLEAR: no pulse of the third trigger in cycle %0d", pulse));
+    if (withheld && pulse_log_count != 0) fail($sformatf("overflow at CLEAR with PULSE_OFF: a pulse in cycle %0d", pulse_log[0]));
+    else if (!withheld && !pulse_at(pulse)) fail($sformatf("overflow at CLEAR: no pulse of the third trigger in cycle %0d", pulse));
     expected_status = {26'd0, seen >= 0, 1'b0, 4'b0001};
     apb_access(1'b0, STATUS_ADDRESS, '0, 1'b0, data, outcome, access_cycles);
     if (outcome != 0 || data !== expected_status)
-      fail($sformatf("overflow pulsed in cycle %0d, CLEAR effective in cycle %0d (offset %0d): STATUS %h, expected %h",
-                     pulse, abort_cycle, seen, data, expected_status));
-    $display("overflow at CLEAR: pulse in cycle %0d, CLEAR and ARM effective in cycle %0d (offset %0d), STATUS %h",
-             pulse, abort_cycle, seen, data);
+      fail($sformatf("overflow due in cycle %0d, CLEAR effective in cycle %0d (offset %0d, PULSE_OFF %b): STATUS %h, expected %h",
+                     pulse, abort_cycle, seen, withheld, data, expected_status));
+    pulse_word = withheld ? "withheld pulse" : "pulse";
+    $display("overflow at CLEAR: %s in cycle %0d, CLEAR and ARM effective in cycle %0d (offset %0d), STATUS %h",
+             pulse_word, pulse, abort_cycle, seen, data);
     wait (next_word >= slot_count);
     drain_stream();
     stream_on = 1'b0;
@@ -2092,7 +2261,7 @@
   endtask
 
   // review row E3: an overflow one cycle before, in and one cycle after the cycle in which CLEAR takes effect
-  task automatic test_overflow_at_clear();
+  task automatic test_overflow_at_clear(input bit withheld);
     int seen;
     int target;
     bit [2:0] covered;
@@ -2100,7 +2269,7 @@
     covered = '0;
     for (int attempt = 0; attempt < 6 && covered != 3'b111; attempt++) begin
       target = !covered[0] ? -1 : !covered[1] ? 0 : 1;
-      clear_edge_step(target, seen);
+      clear_edge_step(target, withheld, seen);
       if (seen >= -1 && seen <= 1) covered[seen + 1] = 1'b1;
     end
     if (covered != 3'b111) fail($sformatf("overflow at CLEAR: offsets -1, 0, +1 reached %b", covered));
@@ -2108,6 +2277,130 @@
     wait_sample_ready(8);
   endtask
 
+  // DIRECTED: PULSE_OFF AT THE EDGE OF ITS WRITE
+  // Each TRIG_CONFIG write is aimed as the ARM and CLEAR above, and the tone's next trigger is released so that its
+  // trig_pulse is due at the write's effect edge W plus an offset. The bench takes W at clear_aim edges after the
+  // first clk edge that follows the setup edge, as the readout showed for the ARM, since the interface specification
+  // bounds the edge of a write only by its transfer.
+  localparam int PULSE_TONE_SLOTS = 420;
+  localparam int PULSE_FIRST_SLOT = 40;
+
+  task automatic pulse_off_edge_step(input bit value, input int offset, inout int trigger_line);
+    int line;
+    int periods;
+    int edges;
+    int setup_edge;
+    int effect_edge;
+    int earliest;
+    int latest;
+    int pulse;
+    real phase;
+    bit seen;
+    bit follows_old;
+    string place;
+    string outcome_word;
+    logic [31:0] data;
+    logic [31:0] unused;
+    int outcome;
+    int access_cycles;
+    line = trigger_line + MINIMUM_HOLDOFF;
+    pause_at = line;
+    wait (next_word >= line);
+    drain_stream();
+    if (pulse_log_count != 0)
+      fail($sformatf("PULSE_OFF edge: %0d pulses between the triggers of lines %0d and %0d", pulse_log_count, trigger_line, line));
+
+    // aim the setup edge clear of the clk edges, then release the trigger's word
+    @(negedge pclk);
+    periods = 8;
+    forever begin
+      phase = $realtime + (periods + 0.5) * pclk_period - clk_rise_time;
+      edges = int'($floor(phase / clk_period));
+      phase = phase - edges * clk_period;
+      if (phase > 1.0 && clk_period - phase > 1.0) break;
+      periods++;
+    end
+    setup_edge = int'(cycle) + edges + 1;
+    effect_edge = setup_edge + clear_aim;
+    stream_release_cycle = effect_edge + offset - TRIGGER_LATENCY;
+    pause_at = line + 1;
+    repeat (periods) @(negedge pclk);
+    data = {27'd0, value, 4'h1};
+    pulse_log_count = 0;
+    apb_access(1'b1, TRIG_CONFIG_ADDRESS, data, 1'b1, unused, outcome, access_cycles);
+    if (outcome != 0) fail($sformatf("PULSE_OFF edge: TRIG_CONFIG write, outcome %0d", outcome));
+    if (apb_setup_clk_count + 1 != setup_edge)
+      fail($sformatf("PULSE_OFF edge: setup edge before clk edge %0d, aimed at %0d", apb_setup_clk_count + 1, setup_edge));
+    apply_write(TRIG_CONFIG_ADDRESS, data);
+    pulse_off = value;
+    wait (next_word > line);
+    drain_stream();
+
+    // The request passes two clk flops after the setup edge, so the write acts at the third edge at the earliest
+    pulse = slot_cycle[line] + TRIGGER_LATENCY;
+    seen = pulse_at(pulse);
+    follows_old = seen == value;
+    place = $sformatf("W%s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
+    outcome_word = seen ? "pulsed" : "withheld";
+    earliest = apb_setup_clk_count + 3;
+    latest = apb_done_cycle;
+    if (pulse - effect_edge != offset)
+      fail($sformatf("PULSE_OFF edge: trigger due in cycle %0d, aimed at %0d", pulse, effect_edge + offset));
+    if (pulse_log_count != (seen ? 1 : 0))
+      fail($sformatf("PULSE_OFF edge: %0d pulses, the first in cycle %0d, with one trigger due in cycle %0d",
+                     pulse_log_count, pulse_log[0], pulse));
+    if (pulse <= earliest && !follows_old)
+      fail($sformatf("PULSE_OFF %b: trigger due in cycle %0d, at or before the earliest effect edge %0d, took the new value",
+                     value, pulse, earliest));
+    else if (pulse > latest && follows_old)
+      fail($sformatf("PULSE_OFF %b: trigger due in cycle %0d, after pready in cycle %0d, took the old value",
+                     value, pulse, latest));
+    else if (follows_old != (pulse <= effect_edge))
+      fail($sformatf("PULSE_OFF %b: trigger due in cycle %0d, effect edge %0d (%s), %s",
+                     value, pulse, effect_edge, place, outcome_word));
+    $display("PULSE_OFF %b written in edges %0d to %0d, effect edge %0d: trigger due in cycle %0d (%s), %s",
+             value, earliest, latest, effect_edge, pulse, place, outcome_word);
+    pulse_log_count = 0;
+    trigger_line = line;
+  endtask
+
+  // both sides of the rule in both directions: offsets 0 and +1, then -1 and +2
+  task automatic test_pulse_off_edge();
+    int line;
+    int offsets [4] = '{0, 1, -1, 2};
+    pulse_sample_reset(RESET_CYCLES * clk_period);
+    wait_sample_ready(8);
+    for (int s = 0; s < PULSE_TONE_SLOTS; s++) words[s] = {72'd0, 12'hDA8, 12'h258};
+    case_name = "pulse_off_edge";
+    slot_count = PULSE_TONE_SLOTS;
+    op_count = 0;
+    candidate_count = 0;
+    apb_write(TRIG_HYSTERESIS_ADDRESS, 32'd200);
+    stream_unchecked = 1'b1;
+    pulse_log_count = 0;
+    start_stream(0, 0);
+    pause_at = PULSE_FIRST_SLOT;
+    wait (next_word >= PULSE_FIRST_SLOT);
+    drain_stream();
+    apb_write(TRIG_CONFIG_ADDRESS, 32'h1);
+    pause_at = PULSE_FIRST_SLOT + 8;
+    wait (next_word >= pause_at);
+    drain_stream();
+    line = -1;
+    for (int s = PULSE_FIRST_SLOT; s < pause_at; s++) if (line < 0 && pulse_at(slot_cycle[s] + TRIGGER_LATENCY)) line = s;
+    if (line < 0 || pulse_log_count != 1) begin
+      fail($sformatf("PULSE_OFF edge: %0d pulses after the enable, expected one", pulse_log_count));
+    end else begin
+      pulse_log_count = 0;
+      for (int step = 0; step < 8; step++) pulse_off_edge_step(step % 2 == 0, offsets[step / 2], line);
+    end
+    stream_on = 1'b0;
+    stream_unchecked = 1'b0;
+    stream_release_cycle = 0;
+    pulse_sample_reset(RESET_CYCLES * clk_period);
+    wait_sample_ready(8);
+  endtask
+
   // TESTS
   // throughput window over the workload's tail
   int window_slot;
@@ -2149,6 +2442,8 @@
     figure_capacity = last_read_total;
     if (last_read_total != BUFFER_LINES) fail($sformatf("full capture read %0d lines", last_read_total));
     run_case("capture_short", 0, 1);
+    // every trigger withheld, the same tags and STATUS
+    run_planned_case("capture_short", 0, 1, 1'b1);
     test_status_states();
     test_arm_in_readout();
     bench_arm_slot = 40;
@@ -2170,12 +2465,23 @@
     test_registers();
     test_access_in_reset();
     run_case("overflow", 0, 0);
+
+    // the overflows again with PULSE_OFF set, then pulses from slot 590
+    plan_write(590, 1'b0);
+    run_planned_case("overflow", 0, 0, 1'b1);
   endtask
 
   task automatic test_gaps();
     run_case("gaps", seed % 2 == 1 ? 1 : 2, 1);
     run_case("odd_depth", 3, 4);
     run_case("trig_gaps", seed % 2 == 1 ? 2 : 3, 1);
+
+    // PULSE_OFF set and cleared twice, with other gaps
+    plan_write(120, 1'b1);
+    plan_write(260, 1'b0);
+    plan_write(600, 1'b1);
+    plan_write(705, 1'b0);
+    run_planned_case("trig_gaps", seed % 2 == 1 ? 3 : 1, 4, 1'b0);
     if (seed % 2 == 0) run_case("workload", 3, 4);
   endtask
 
@@ -2183,7 +2489,13 @@
     run_case("r1_tone", 0, 0);
     run_case("r4_commit", 0, 0);
     run_case("r5_fullscale", 0, 1);
-    test_overflow_at_clear();
+    test_overflow_at_clear(1'b0);
+
+    // release 2.1 has no PULSE_OFF
+    if (!release_2_1) begin
+      test_overflow_at_clear(1'b1);
+      test_pulse_off_edge();
+    end
     sweep_apb_reset();
   endtask
 
@@ -2195,6 +2507,9 @@
     if (!$value$plusargs("pclk_ns=%f", pclk_period)) pclk_period = 20.0;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    if (!$value$plusargs("release=%s", release_name)) release_name = "2.1.1";
+    release_2_1 = release_name == "2.1";
+    if (!release_2_1 && release_name != "2.1.1") fail($sformatf("unknown release %s", release_name));
     if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
     if (!$value$plusargs("case=%s", single_case)) single_case = "workload";
     if (!$value$plusargs("gaps=%d", single_gaps)) single_gaps = 0;
@@ -2256,6 +2571,9 @@
     case_active = 1'b0;
     bench_arms = 1'b0;
     bench_arm_slot = -1;
+    plan_start_value = 1'b0;
+    plan_pulse_off = 1'b0;
+    plan_count = 0;
     capture_state = 0;
     capture_unknown = 1'b0;
     capture_written = 0;
@@ -2280,8 +2598,14 @@
     apb_done_cycle = 0;
     out_lines = 0;
     trig_pulses = 0;
+    pulses_withheld = 0;
     first_out_cycle = -1;
     first_trig_cycle = -1;
+    pulse_off = 1'b0;
+    pulse_off_known = 1'b1;
+    pulse_off_pending = 1'b0;
+    pulse_off_verdict_due = 1'b0;
+    window_pulse_count = 0;
     stream_window_start = 32'h7fffffff;
     stream_window_end = 0;
     stream_window_lines = 0;
@@ -2317,11 +2641,27 @@
         run_case("edge", 0, 0);
         run_case("low_latency", 0, 0);
         run_case("short_boundary", 0, 0);
+
+        // PULSE_OFF set and cleared while the edge trigger fires
+        plan_write(220, 1'b1);
+        plan_write(420, 1'b0);
+        plan_write(1300, 1'b1);
+        plan_write(1500, 1'b0);
+        plan_write(2190, 1'b1);
+        plan_write(2210, 1'b0);
+        plan_write(2275, 1'b1);
+        plan_write(2290, 1'b0);
+        run_planned_case("edge", 0, 0, 1'b0);
       end
       "case": run_case(single_case, single_gaps, single_ready);
       "glitch": begin
         run_case("glitch", 0, 0);
         run_case("glitch_long", 0, 0);
+
+        // PULSE_OFF set and cleared while the glitch trigger fires
+        plan_write(130, 1'b1);
+        plan_write(270, 1'b0);
+        run_planned_case("glitch", 0, 0, 1'b0);
       end
       "apb": test_apb();
       "align_write": begin
