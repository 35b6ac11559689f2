// Short crossover filter of the trigger branch, four taps a phase with 8-bit coefficients.
module short_filter (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [3:0][11:0]     in_line,
  input  logic [3:0][3:0][7:0] coefficients,
  output logic                 out_valid,
  output logic [3:0][11:0]     out_line
);

  // Four products of 12 x 8 bits and the rounding half LSB stay within 22 bits
  localparam int SUM_WIDTH = 22;

  // Sign constant of the four radix-4 rows of one product, modulo the sum width
  localparam logic [SUM_WIDTH-1:0] PRODUCT_CONSTANT = SUM_WIDTH'(-(2 ** 12 + 2 ** 14 + 2 ** 16 + 2 ** 18));
  localparam logic [SUM_WIDTH-1:0] ROUNDING = SUM_WIDTH'(64);

  logic [2:0][11:0]          history;        // v[4m-1] first
  logic [6:0][11:0]          window;         // v[4m+3] down to v[4m-3]
  logic [8:0]                coefficient_bits;
  logic [SUM_WIDTH-1:0]      sum [4];
  logic [3:0][14:0]          shifted;        // sum bits 21:7
  logic [3:0][11:0]          line;
  logic                      sum_clk;
  logic                      out_clk;
  logic                      sum_valid;

  // SAMPLE WINDOW
  always_comb begin
    for (int phase = 0; phase < 4; phase++) begin
      window[3 - phase] = in_line[phase];
    end
    for (int index = 0; index < 3; index++) begin
      window[4 + index] = history[index];
    end
  end

  // PRODUCT ROWS
  // Radix-4 digits of the coefficient select 0, v or 2v, and the row sign bit is inverted against a constant,
  // so no row needs sign extension
  function automatic logic [SUM_WIDTH-1:0] product_row(logic [11:0] sample, logic [2:0] digit_bits, int digit);
    logic        one;
    logic        two;
    logic        negative;
    logic [12:0] extended;
    logic [12:0] row;

    one = digit_bits[1] ^ digit_bits[0];
    two = (digit_bits[2] & ~digit_bits[1] & ~digit_bits[0]) | (~digit_bits[2] & digit_bits[1] & digit_bits[0]);
    negative = digit_bits[2];
    extended = {sample[11], sample};
    row = ({13{one}} & extended) | ({13{two}} & {extended[11:0], 1'b0});
    row = row ^ {13{negative}};
    row[12] = ~row[12];
    return (SUM_WIDTH'(row) << (2 * digit)) + (SUM_WIDTH'(negative) << (2 * digit));
  endfunction

  // PHASE SUMS
  // All rows of a phase and the rounding half LSB meet in one adder tree
  always_comb begin
    for (int phase = 0; phase < 4; phase++) begin
      sum[phase] = 4 * PRODUCT_CONSTANT + ROUNDING;
      for (int tap = 0; tap < 4; tap++) begin
        coefficient_bits = {coefficients[phase][tap], 1'b0};
        for (int digit = 0; digit < 4; digit++) begin
          sum[phase] = sum[phase] + product_row(window[3 - phase + tap], coefficient_bits[2 * digit +: 3], digit);
        end
      end
    end
  end

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
      shifted <= '0;
    end else begin
      history <= window[2:0];
      for (int phase = 0; phase < 4; phase++) begin
        shifted[phase] <= sum[phase][21:7];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      sum_valid <= in_valid;
      out_valid <= sum_valid;
    end
  end

  // SATURATION
  always_comb begin
    for (int phase = 0; phase < 4; phase++) begin
      if ($signed(shifted[phase]) > 15'sd2047) begin
        line[phase] = 12'h7FF;
      end else if ($signed(shifted[phase]) < -15'sd2048) begin
        line[phase] = 12'h800;
      end else begin
        line[phase] = shifted[phase][11:0];
      end
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_line <= '0;
    end else begin
      out_line <= line;
    end
  end

endmodule
