--- a/rtl/top/east_output.sv
+++ b/rtl/top/east_output.sv
@@ -8,6 +8,7 @@
   input  logic [63:0] sum_fp_data,
   input  logic        trig_fire,
   input  logic [1:0]  trig_fire_sample,
+  input  logic        pulse_off,
 
   output logic        out_valid,
   output logic [63:0] out_data,
@@ -52,7 +53,12 @@
 
   // OUTPUT REGISTERS
 
+  // While pulse_off is set, a fire that reaches the output registers neither pulses nor loads the sample, so the
+  // port registers and their paths to the ports stay as they are
   logic out_clk;
+  logic out_fire;
+
+  assign out_fire = cross_fire && !pulse_off;
 
   clock_gate u_out_gate (
     .clk         (clk),
@@ -76,8 +82,8 @@
       trig_sample <= 2'd0;
     end else begin
       out_valid <= cross_valid;
-      trig_pulse <= cross_fire;
-      if (cross_fire) begin
+      trig_pulse <= out_fire;
+      if (out_fire) begin
         trig_sample <= cross_sample;
       end
     end
--- a/rtl/top/gaillardia_trg.sv
+++ b/rtl/top/gaillardia_trg.sv
@@ -94,6 +94,7 @@
   logic        edge_falling;
   logic        glitch_enable;
   logic        glitch_below;
+  logic        pulse_off;
   logic [11:0] trig_level;
   logic [11:0] trig_hysteresis;
   logic [15:0] glitch_width;
@@ -149,6 +150,7 @@
     .edge_falling         (edge_falling),
     .glitch_enable        (glitch_enable),
     .glitch_below         (glitch_below),
+    .pulse_off            (pulse_off),
     .trig_level           (trig_level),
     .trig_hysteresis      (trig_hysteresis),
     .glitch_width         (glitch_width),
@@ -378,6 +380,7 @@
     .sum_fp_data      (sum_fp_data),
     .trig_fire        (trig_fire),
     .trig_fire_sample (trig_fire_sample),
+    .pulse_off        (pulse_off),
     .out_valid        (out_valid),
     .out_data         (out_data),
     .trig_pulse       (trig_pulse),
--- a/rtl/top/register_file.sv
+++ b/rtl/top/register_file.sv
@@ -35,6 +35,7 @@
   output logic        edge_falling,
   output logic        glitch_enable,
   output logic        glitch_below,
+  output logic        pulse_off,
   output logic [11:0] trig_level,
   output logic [11:0] trig_hysteresis,
   output logic [15:0] glitch_width,
@@ -45,7 +46,7 @@
 
   // device code, base-layer release 2.1, then the metal revision from tie cells
   localparam logic [27:0] IDENTIFICATION = 28'h4754_021;
-  localparam logic [3:0]  METAL_REVISION = 4'h0;
+  localparam logic [3:0]  METAL_REVISION = 4'h1;
 
   // word addresses of the top registers
   localparam logic [5:0] ID_WORD = 6'h00;
@@ -243,11 +244,13 @@
       edge_falling <= 1'b0;
       glitch_enable <= 1'b0;
       glitch_below <= 1'b0;
+      pulse_off <= 1'b0;
     end else begin
       edge_enable <= held_wdata[0];
       edge_falling <= held_wdata[1];
       glitch_enable <= held_wdata[2];
       glitch_below <= held_wdata[3];
+      pulse_off <= held_wdata[4];
     end
   end
 
@@ -322,7 +325,7 @@
       case (word)
         ID_WORD:              top_value = {IDENTIFICATION, metal_revision};
         STATUS_WORD:          top_value = {26'd0, queue_overflow, triggered, 2'd0, acq_state};
-        TRIG_CONFIG_WORD:     top_value = {28'd0, glitch_below, glitch_enable, edge_falling, edge_enable};
+        TRIG_CONFIG_WORD:     top_value = {27'd0, pulse_off, glitch_below, glitch_enable, edge_falling, edge_enable};
         TRIG_LEVEL_WORD:      top_value = {20'd0, trig_level};
         TRIG_HYSTERESIS_WORD: top_value = {20'd0, trig_hysteresis};
         GLITCH_WIDTH_WORD:    top_value = {16'd0, glitch_width};
