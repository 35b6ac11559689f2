// Edge and glitch triggers on the low-latency stream, with holdoff and tag alignment.
module trigger_unit (
  input  logic        clk,
  input  logic        top_rst_n,
  input  logic        scan_en,

  input  logic        sum_lt_valid,
  input  logic [47:0] sum_lt_data,

  input  logic        edge_enable,
  input  logic        edge_falling,
  input  logic        glitch_enable,
  input  logic        glitch_below,
  input  logic [11:0] trig_level,
  input  logic [11:0] trig_hysteresis,
  input  logic [15:0] glitch_width,
  input  logic [15:0] holdoff,
  input  logic [10:0] trig_align,

  output logic        trig_fire,
  output logic [1:0]  trig_fire_sample,

  output logic        tag_hit,
  output logic        tag_kind,
  output logic [1:0]  tag_sample,
  output logic [11:0] slot_index,
  output logic        queue_overflow_event
);

  // LEVEL COMPARISONS

  logic signed [13:0] level;
  logic signed [13:0] rearm_below;     // rising slope rearms under this
  logic signed [13:0] rearm_above;     // falling slope rearms over this

  assign level = 14'(signed'(trig_level));
  assign rearm_below = level - 14'(trig_hysteresis);
  assign rearm_above = level + 14'(trig_hysteresis);

  logic [3:0] edge_level_next;
  logic [3:0] edge_rearm_next;
  logic [3:0] glitch_inside_next;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic signed [13:0] sample;
      logic               at_or_above;
      logic               at_or_below;
      sample = 14'(signed'(sum_lt_data[12*k +: 12]));
      at_or_above = sample >= level;
      at_or_below = sample <= level;
      edge_level_next[k] = edge_falling ? at_or_below : at_or_above;
      edge_rearm_next[k] = edge_falling ? sample > rearm_above : sample < rearm_below;
      glitch_inside_next[k] = glitch_below ? at_or_below : at_or_above;
    end
  end

  logic       compare_valid;
  logic       compare_clk;
  logic [3:0] edge_level;
  logic [3:0] edge_rearm;
  logic [3:0] glitch_inside;

  clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (sum_lt_valid),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    edge_level <= edge_level_next;
    edge_rearm <= edge_rearm_next;
    glitch_inside <= glitch_inside_next;
  end

  // TRIGGERS

  logic [3:0] edge_fire;
  logic [3:0] glitch_fire;

  edge_trigger u_edge (
    .clk        (clk),
    .top_rst_n  (top_rst_n),
    .line_valid (compare_valid),
    .level_hit  (edge_level),
    .rearm_hit  (edge_rearm),
    .fire       (edge_fire)
  );

  glitch_trigger u_glitch (
    .clk          (clk),
    .top_rst_n    (top_rst_n),
    .scan_en      (scan_en),
    .line_valid   (compare_valid),
    .in_pulse     (glitch_inside),
    .glitch_width (glitch_width),
    .fire         (glitch_fire)
  );

  // FIRST FIRING SAMPLE

  logic [3:0] edge_candidate;
  logic [3:0] candidate;
  logic       any_candidate;
  logic [1:0] first_sample;
  logic       first_kind;              // 0 edge, 1 glitch

  assign edge_candidate = edge_fire & {4{edge_enable}};
  assign candidate = edge_candidate | (glitch_fire & {4{glitch_enable}});
  assign any_candidate = |candidate;

  always_comb begin
    if (candidate[0]) begin
      first_sample = 2'd0;
    end else if (candidate[1]) begin
      first_sample = 2'd1;
    end else if (candidate[2]) begin
      first_sample = 2'd2;
    end else begin
      first_sample = 2'd3;
    end
  end

  assign first_kind = ~edge_candidate[first_sample];

  // HOLDOFF

  logic [15:0] hold_count;             // lines still ignored
  logic [15:0] hold_span;
  logic        hold_clear;
  logic        accept;
  logic        line_clk;

  assign hold_span = holdoff > 16'd36 ? holdoff - 16'd1 : 16'd35;
  assign hold_clear = hold_count == 16'd0;
  assign accept = compare_valid & hold_clear & any_candidate;

  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (compare_valid),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      hold_count <= 16'd0;
    end else if (!hold_clear) begin
      hold_count <= hold_count - 16'd1;
    end else if (any_candidate) begin
      hold_count <= hold_span;
    end
  end

  // LINE INDEX

  logic [15:0] line_count;

  always_ff @(posedge line_clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      line_count <= 16'd0;
    end else begin
      line_count <= line_count + 16'd1;
    end
  end

  // DECISION

  logic        decision_clk;
  logic        fire_kind;
  logic [15:0] fire_line;

  clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    trig_fire_sample <= first_sample;
    fire_kind <= first_kind;
    fire_line <= line_count;
  end

  always_ff @(posedge clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      compare_valid <= 1'b0;
      trig_fire <= 1'b0;
    end else begin
      compare_valid <= sum_lt_valid;
      trig_fire <= accept;
    end
  end

  // FULL-PRECISION SLOT STROBE

  // The full-precision stream reaches its saturation stage nine cycles after the low-latency sum, at any depth
  logic [7:0] slot_delay;

  always_ff @(posedge clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      slot_delay <= 8'd0;
    end else begin
      slot_delay <= {slot_delay[6:0], compare_valid};
    end
  end

  // EVENT QUEUE

  event_queue u_queue (
    .clk            (clk),
    .top_rst_n      (top_rst_n),
    .scan_en        (scan_en),
    .push           (trig_fire),
    .push_line      (fire_line),
    .push_sample    (trig_fire_sample),
    .push_kind      (fire_kind),
    .trig_align     (trig_align),
    .fp_slot        (slot_delay[7]),
    .tag_hit        (tag_hit),
    .tag_kind       (tag_kind),
    .tag_sample     (tag_sample),
    .slot_index     (slot_index),
    .overflow_event (queue_overflow_event)
  );

endmodule
