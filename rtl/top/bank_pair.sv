// Two acquisition banks sharing one pin channel, with their write, address and read-capture logic.
module bank_pair (
  input  logic        clk,
  input  logic        top_rst_n,
  input  logic        scan_en,

  // write of one line
  input  logic        write_enable,
  input  logic        write_high,
  input  logic [8:0]  write_row,
  input  logic [63:0] write_data,

  // read from the request register
  input  logic        read_low,
  input  logic        read_high,
  input  logic [8:0]  read_row,
  input  logic        capture,
  output logic [63:0] read_data
);

  // WRITE REGISTERS

  logic        write_low_bank;
  logic        write_high_bank;
  logic        line_clk;
  logic [8:0]  line_row;
  logic [63:0] line_data;

  always_ff @(posedge clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      write_low_bank <= 1'b0;
      write_high_bank <= 1'b0;
    end else begin
      write_low_bank <= write_enable && !write_high;
      write_high_bank <= write_enable && write_high;
    end
  end

  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      line_row <= 9'd0;
    end else begin
      line_row <= write_row;
    end
  end

  always_ff @(posedge line_clk) begin
    line_data <= write_data;
  end

  // BANKS

  // Reads and writes never share a cycle, so one address mux serves both banks
  logic [8:0]  bank_row;
  logic [63:0] low_data;
  logic [63:0] high_data;

  assign bank_row = (write_low_bank || write_high_bank) ? line_row : read_row;

  sram_1p_512x64 u_bank_low (
    .clk        (clk),
    .enable     (write_low_bank || read_low),
    .write      (write_low_bank),
    .addr       (bank_row),
    .write_data (line_data),
    .read_data  (low_data)
  );

  sram_1p_512x64 u_bank_high (
    .clk        (clk),
    .enable     (write_high_bank || read_high),
    .write      (write_high_bank),
    .addr       (bank_row),
    .write_data (line_data),
    .read_data  (high_data)
  );

  // READ CAPTURE

  logic select_high;
  logic capture_clk;

  always_ff @(posedge clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      select_high <= 1'b0;
    end else begin
      select_high <= read_high;
    end
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // Bank data arrives late in the cycle: only the pair mux stands before this register
  always_ff @(posedge capture_clk) begin
    read_data <= select_high ? high_data : low_data;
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

  low_bank_single : assert property (@(posedge clk) disable iff (!reset_seen) !(write_low_bank && read_low));
  high_bank_single : assert property (@(posedge clk) disable iff (!reset_seen) !(write_high_bank && read_high));

endmodule
