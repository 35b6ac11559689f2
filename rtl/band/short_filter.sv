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

  // Four radix-4 rows and one row of negation bits per tap, and one row of constants
  localparam int ROWS = 21;

  // Sign constants of the four rows of every product, and the rounding half LSB, modulo the sum width
  localparam logic [SUM_WIDTH-1:0] CONSTANT_ROW = SUM_WIDTH'(64 - 4 * (2 ** 12 + 2 ** 14 + 2 ** 16 + 2 ** 18));

  logic [2:0][11:0]                      history;        // v[4m-1] first
  logic [6:0][11:0]                      window;         // v[4m+3] down to v[4m-3]
  logic [8:0]                            coefficient_bits;
  logic [3:0][ROWS-1:0][SUM_WIDTH-1:0]   rows;
  logic [3:0][SUM_WIDTH-1:0]             tree_sum;
  logic [3:0][SUM_WIDTH-1:0]             tree_carry;
  logic [3:0][SUM_WIDTH-1:0]             saved_sum;
  logic [3:0][SUM_WIDTH-1:0]             saved_carry;
  logic [SUM_WIDTH-1:0]                  total [4];
  logic [14:0]                           shifted [4];    // total bits 21:7
  logic [3:0][11:0]                      line;
  logic                                  sum_clk;
  logic                                  out_clk;
  logic                                  sum_valid;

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
    return SUM_WIDTH'(row) << (2 * digit);
  endfunction

  // Rows of one digit are adjacent, so each full adder group sees rows of the same span
  always_comb begin
    for (int phase = 0; phase < 4; phase++) begin
      rows[phase][ROWS-1] = CONSTANT_ROW;
      for (int tap = 0; tap < 4; tap++) begin
        coefficient_bits = {coefficients[phase][tap], 1'b0};
        rows[phase][16 + tap] = '0;
        for (int digit = 0; digit < 4; digit++) begin
          rows[phase][4 * digit + tap] = product_row(window[3 - phase + tap], coefficient_bits[2 * digit +: 3], digit);
          rows[phase][16 + tap][2 * digit] = coefficient_bits[2 * digit + 2];
        end
      end
    end
  end

  // PHASE SUMS
  // The rows of a phase are reduced to carry-save form, and the carry-propagate add waits for the next stage
  function automatic logic [1:0][SUM_WIDTH-1:0] carry_save(logic [ROWS-1:0][SUM_WIDTH-1:0] phase_rows);
    logic [ROWS-1:0][SUM_WIDTH-1:0] level;
    logic [ROWS-1:0][SUM_WIDTH-1:0] next;
    int                             count;
    int                             next_count;

    level = phase_rows;
    count = ROWS;
    while (count > 2) begin
      next = '0;
      next_count = 0;
      for (int group = 0; group < count / 3; group++) begin
        next[next_count] = level[3 * group] ^ level[3 * group + 1] ^ level[3 * group + 2];
        next[next_count + 1] = ((level[3 * group] & level[3 * group + 1]) | (level[3 * group] & level[3 * group + 2])
                               | (level[3 * group + 1] & level[3 * group + 2])) << 1;
        next_count = next_count + 2;
      end
      for (int row = 3 * (count / 3); row < count; row++) begin
        next[next_count] = level[row];
        next_count = next_count + 1;
      end
      level = next;
      count = next_count;
    end
    return {level[1], level[0]};
  endfunction

  always_comb begin
    for (int phase = 0; phase < 4; phase++) begin
      {tree_carry[phase], tree_sum[phase]} = carry_save(rows[phase]);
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
      saved_sum <= '0;
      saved_carry <= '0;
    end else begin
      history <= window[2:0];
      saved_sum <= tree_sum;
      saved_carry <= tree_carry;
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

  // ROUNDING AND SATURATION
  // Only the bits above the rounding half LSB are kept
  always_comb begin
    for (int phase = 0; phase < 4; phase++) begin
      total[phase] = saved_sum[phase] + saved_carry[phase];
      shifted[phase] = total[phase][21:7];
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
