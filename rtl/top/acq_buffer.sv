// Acquisition buffer: capture control over eight banks in four pairs, drained by the read engine.
module acq_buffer (
  input  logic        clk,
  input  logic        top_rst_n,
  input  logic        scan_en,

  // packed lines
  input  logic        pack_valid,
  input  logic [63:0] pack_data,

  // registers
  input  logic        arm_write,
  input  logic [11:0] post_count,
  output logic [1:0]  acq_state,
  output logic        triggered,
  output logic [12:0] acq_count,

  // readout port
  input  logic        rd_ready,
  output logic        rd_valid,
  output logic [63:0] rd_data
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] RECORDING = 2'd1;
  localparam logic [1:0] READOUT = 2'd2;

  // ARM

  logic arm;

  always_ff @(posedge clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      arm <= 1'b0;
    end else begin
      arm <= arm_write;
    end
  end

  // RECORDING

  logic        record;
  logic        first_tag;
  logic        last_line;
  logic [11:0] post_remaining;
  logic [12:0] count_next;
  logic        issue;
  logic        read_done;

  assign record = (acq_state == RECORDING) && pack_valid && !arm;
  assign first_tag = record && pack_data[63] && !triggered;
  assign last_line = (first_tag && (post_count == 12'd0)) || (record && triggered && (post_remaining == 12'd1));
  assign count_next = acq_count[12] ? acq_count : acq_count + 13'd1;

  always_ff @(posedge clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      acq_state <= IDLE;
      triggered <= 1'b0;
    end else if (arm) begin
      acq_state <= RECORDING;
      triggered <= 1'b0;
    end else begin
      if (last_line) begin
        acq_state <= READOUT;
      end else if (read_done) begin
        acq_state <= IDLE;
      end
      if (first_tag) begin
        triggered <= 1'b1;
      end
    end
  end

  // POST-TRIGGER COUNT

  logic post_clk;

  clock_gate u_post_gate (
    .clk         (clk),
    .enable      (record && (first_tag || triggered)),
    .test_enable (scan_en),
    .gated_clk   (post_clk)
  );

  always_ff @(posedge post_clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      post_remaining <= 12'd0;
    end else if (first_tag) begin
      post_remaining <= post_count;
    end else begin
      post_remaining <= post_remaining - 12'd1;
    end
  end

  // LINE COUNT

  logic count_clk;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (arm || (record && !acq_count[12])),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      acq_count <= 13'd0;
    end else if (arm) begin
      acq_count <= 13'd0;
    end else begin
      acq_count <= count_next;
    end
  end

  // LINE ADDRESS

  // The next write while recording and the next read request in readout.
  // At the stop it moves to the oldest line: address 0, or the next write address once the buffer has wrapped.
  logic [11:0] line_address;
  logic        address_clk;

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (arm || record || issue),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      line_address <= 12'd0;
    end else if (arm || (last_line && !count_next[12])) begin
      line_address <= 12'd0;
    end else begin
      line_address <= line_address + 12'd1;
    end
  end

  // BANK PAIRS

  logic [3:0]  write_pair;
  logic [7:0]  read_bank;
  logic [8:0]  read_row;
  logic [3:0]  capture;
  logic [63:0] channel_data0;
  logic [63:0] channel_data1;
  logic [63:0] channel_data2;
  logic [63:0] channel_data3;

  // bank = line address [11:9], pair = [11:10]
  assign write_pair = record ? 4'd1 << line_address[11:10] : 4'd0;

  bank_pair u_pair0 (
    .clk          (clk),
    .top_rst_n    (top_rst_n),
    .scan_en      (scan_en),
    .write_enable (write_pair[0]),
    .write_high   (line_address[9]),
    .write_row    (line_address[8:0]),
    .write_data   (pack_data),
    .read_low     (read_bank[0]),
    .read_high    (read_bank[1]),
    .read_row     (read_row),
    .capture      (capture[0]),
    .read_data    (channel_data0)
  );

  bank_pair u_pair1 (
    .clk          (clk),
    .top_rst_n    (top_rst_n),
    .scan_en      (scan_en),
    .write_enable (write_pair[1]),
    .write_high   (line_address[9]),
    .write_row    (line_address[8:0]),
    .write_data   (pack_data),
    .read_low     (read_bank[2]),
    .read_high    (read_bank[3]),
    .read_row     (read_row),
    .capture      (capture[1]),
    .read_data    (channel_data1)
  );

  bank_pair u_pair2 (
    .clk          (clk),
    .top_rst_n    (top_rst_n),
    .scan_en      (scan_en),
    .write_enable (write_pair[2]),
    .write_high   (line_address[9]),
    .write_row    (line_address[8:0]),
    .write_data   (pack_data),
    .read_low     (read_bank[4]),
    .read_high    (read_bank[5]),
    .read_row     (read_row),
    .capture      (capture[2]),
    .read_data    (channel_data2)
  );

  bank_pair u_pair3 (
    .clk          (clk),
    .top_rst_n    (top_rst_n),
    .scan_en      (scan_en),
    .write_enable (write_pair[3]),
    .write_high   (line_address[9]),
    .write_row    (line_address[8:0]),
    .write_data   (pack_data),
    .read_low     (read_bank[6]),
    .read_high    (read_bank[7]),
    .read_row     (read_row),
    .capture      (capture[3]),
    .read_data    (channel_data3)
  );

  // READ ENGINE

  read_engine u_read (
    .clk           (clk),
    .top_rst_n     (top_rst_n),
    .scan_en       (scan_en),
    .arm           (arm),
    .readout_start (last_line),
    .line_count    (count_next),
    .line_address  (line_address),
    .issue         (issue),
    .read_done     (read_done),
    .read_bank     (read_bank),
    .read_row      (read_row),
    .capture       (capture),
    .channel_data0 (channel_data0),
    .channel_data1 (channel_data1),
    .channel_data2 (channel_data2),
    .channel_data3 (channel_data3),
    .rd_ready      (rd_ready),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data)
  );

endmodule
