// Read engine: request register, spine register, prefetch queue and readout port register.
module read_engine (
  input  logic        clk,
  input  logic        top_rst_n,
  input  logic        scan_en,

  // capture control
  input  logic        arm,
  input  logic        readout_start,
  input  logic [12:0] line_count,
  input  logic [11:0] line_address,
  output logic        issue,
  output logic        read_done,

  // bank pairs
  output logic [7:0]  read_bank,
  output logic [8:0]  read_row,
  output logic [3:0]  capture,
  input  logic [63:0] channel_data0,
  input  logic [63:0] channel_data1,
  input  logic [63:0] channel_data2,
  input  logic [63:0] channel_data3,

  // readout port
  input  logic        rd_ready,
  output logic        rd_valid,
  output logic [63:0] rd_data
);

  localparam int QUEUE_DEPTH = 6;

  // lines between the request register and the port: the queue and the port register
  localparam logic [2:0] OUTSTANDING_LIMIT = 3'd7;

  // REQUESTS

  logic [12:0] lines_to_request;
  logic [2:0]  outstanding;
  logic        take;
  logic        count_clk;
  logic        row_clk;

  assign issue = (lines_to_request != 13'd0) && (outstanding != OUTSTANDING_LIMIT) && !arm;
  assign take = rd_valid && rd_ready;
  assign read_done = take && (outstanding == 3'd1) && (lines_to_request == 13'd0);

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (arm || readout_start || issue),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  // Clocked only on an arm, a start or an issue, and a start never meets an issue
  always_ff @(posedge count_clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      lines_to_request <= 13'd0;
    end else if (arm) begin
      lines_to_request <= 13'd0;
    end else if (readout_start) begin
      lines_to_request <= line_count;
    end else begin
      lines_to_request <= lines_to_request - 13'd1;
    end
  end

  always_ff @(posedge clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      outstanding <= 3'd0;
    end else if (arm) begin
      outstanding <= 3'd0;
    end else begin
      outstanding <= outstanding + {2'd0, issue} - {2'd0, take};
    end
  end

  // REQUEST REGISTER

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      read_row <= 9'd0;
    end else begin
      read_row <= line_address[8:0];
    end
  end

  always_ff @(posedge clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      read_bank <= 8'd0;
    end else begin
      read_bank <= issue ? 8'd1 << line_address[11:9] : 8'd0;
    end
  end

  // PIPELINE VALIDS

  // An arm flushes every line in flight
  logic [3:0] channel_valid;
  logic       spine_valid;

  always_ff @(posedge clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      capture <= 4'd0;
      channel_valid <= 4'd0;
      spine_valid <= 1'b0;
    end else if (arm) begin
      capture <= 4'd0;
      channel_valid <= 4'd0;
      spine_valid <= 1'b0;
    end else begin
      capture <= {read_bank[7] || read_bank[6], read_bank[5] || read_bank[4], read_bank[3] || read_bank[2], read_bank[1] || read_bank[0]};
      channel_valid <= capture;
      spine_valid <= channel_valid != 4'd0;
    end
  end

  // SPINE REGISTER

  logic        spine_clk;
  logic [63:0] spine_data;

  clock_gate u_spine_gate (
    .clk         (clk),
    .enable      (channel_valid != 4'd0),
    .test_enable (scan_en),
    .gated_clk   (spine_clk)
  );

  always_ff @(posedge spine_clk) begin
    spine_data <= ({64{channel_valid[0]}} & channel_data0) | ({64{channel_valid[1]}} & channel_data1) | ({64{channel_valid[2]}} & channel_data2) | ({64{channel_valid[3]}} & channel_data3);
  end

  // QUEUE CONTROL

  logic [2:0] queue_head;
  logic [2:0] queue_tail;
  logic [2:0] queue_count;
  logic       queue_empty;
  logic       port_free;
  logic       port_load;
  logic       queue_push;
  logic       queue_pop;

  assign queue_empty = queue_count == 3'd0;
  assign port_free = !rd_valid || rd_ready;
  assign port_load = port_free && (spine_valid || !queue_empty) && !arm;
  assign queue_pop = port_free && !queue_empty;
  // an empty queue passes the spine line straight to a free port register
  assign queue_push = spine_valid && !(port_free && queue_empty);

  always_ff @(posedge clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      queue_count <= 3'd0;
    end else if (arm) begin
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      queue_count <= 3'd0;
    end else begin
      if (queue_pop) begin
        queue_head <= (queue_head == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_head + 3'd1;
      end
      if (queue_push) begin
        queue_tail <= (queue_tail == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_tail + 3'd1;
      end
      queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
    end
  end

  // QUEUE STORAGE

  logic [63:0] queue_data [QUEUE_DEPTH];

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : gen_entry
    logic        entry_clk;
    logic [63:0] entry_data;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (queue_push && (queue_tail == 3'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= spine_data;
    end

    assign queue_data[entry] = entry_data;
  end

  // PORT REGISTER

  logic port_clk;

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      rd_data <= 64'd0;
    end else begin
      rd_data <= queue_empty ? spine_data : queue_data[queue_head];
    end
  end

  always_ff @(posedge clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= !arm && (port_load || !port_free);
    end
  end

  // CHECKS

  // Gate simulation powers up in a random state with the resets released, so the checks start at the first reset.
  // Only the assertions read this flag, and synthesis removes it with them.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  queue_bound : assert property (@(posedge clk) disable iff (!reset_seen) !(queue_push && !queue_pop && queue_count == 3'(QUEUE_DEPTH)));

endmodule
