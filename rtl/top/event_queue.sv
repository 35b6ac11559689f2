// Queue of accepted triggers waiting for their full-precision line.
module event_queue (
  input  logic        clk,
  input  logic        top_rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [15:0] push_line,       // low-latency line index
  input  logic [1:0]  push_sample,
  input  logic        push_kind,
  input  logic [10:0] trig_align,

  input  logic        fp_slot,         // slot strobe at the saturation stage

  output logic        tag_hit,
  output logic        tag_kind,
  output logic [1:0]  tag_sample,
  output logic [11:0] slot_index,
  output logic        overflow_event
);

  // POINTERS

  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic       empty;
  logic       full;
  logic       behind;
  logic       write;

  assign empty = write_pointer == read_pointer;
  assign full = write_pointer == {~read_pointer[3], read_pointer[2:0]};
  assign write = push & ~full & ~behind;

  always_ff @(posedge clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      overflow_event <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (tag_hit) begin
        read_pointer <= read_pointer + 4'd1;
      end
      overflow_event <= push & (full | behind);
    end
  end

  // TARGET SAMPLE

  logic [17:0] target;

  assign target = {push_line, push_sample} + 18'(trig_align);

  // ENTRIES

  logic [15:0] entry_line [8];
  logic [1:0]  entry_sample [8];
  logic        entry_kind [8];

  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic        entry_clk;
    logic [15:0] line;
    logic [1:0]  sample;
    logic        kind;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write && write_pointer[2:0] == 3'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      line <= target[17:2];
      sample <= target[1:0];
      kind <= push_kind;
    end

    assign entry_line[e] = line;
    assign entry_sample[e] = sample;
    assign entry_kind[e] = kind;
  end

  // ORDER AGAINST THE NEWEST ENTRY

  logic [15:0] newest_line;
  logic [12:0] newest_margin;          // last sample of the newest line less the new target

  // After TRIG_ALIGN is lowered, a new target can lie at or before the newest entry's line. The head is matched by
  // equality, so such an event would never be tagged and would hold back every later tag; it is dropped as an
  // overflow instead. A waiting line lies within 520 lines of a new one, so 13 bits of the sample difference order
  // them. The difference is formed from the target's operands, which keeps one carry chain on the push path.
  assign newest_line = entry_line[3'(write_pointer - 4'd1)];
  assign newest_margin = {newest_line[10:0], 2'b11} - {push_line[10:0], push_sample} - 13'(trig_align);
  assign behind = ~empty & ~newest_margin[12];

  // FULL-PRECISION SLOT COUNT

  logic [15:0] slot_count;
  logic        slot_clk;

  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (fp_slot),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      slot_count <= 16'd0;
    end else begin
      slot_count <= slot_count + 16'd1;
    end
  end

  assign slot_index = slot_count[11:0];

  // HEAD AGAINST THE CURRENT SLOT

  // The head leaves on its line whether or not that line is valid
  assign tag_hit = fp_slot & ~empty & (entry_line[read_pointer[2:0]] == slot_count);
  assign tag_kind = entry_kind[read_pointer[2:0]];
  assign tag_sample = entry_sample[read_pointer[2:0]];

endmodule
