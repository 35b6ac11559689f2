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

  // The four radix-4 digits of each coefficient are added in two groups of two, each over all taps of a phase
  localparam int GROUPS = 2;
  localparam int DIGITS = 4 / GROUPS;
  localparam int GROUP_WIDTH = 11 + 2 * DIGITS + 3;

  // Sign constants of the rows of every product in a group, modulo the group width
  function automatic logic [GROUP_WIDTH-1:0] group_constant();
    logic [GROUP_WIDTH-1:0] value;

    value = '0;
    for (int tap = 0; tap < 4; tap++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        value = value - (GROUP_WIDTH'(1) << (12 + 2 * digit));
      end
    end
    return value;
  endfunction

  localparam logic [GROUP_WIDTH-1:0] GROUP_CONSTANT = group_constant();
  localparam logic [GROUP_WIDTH-1:0] ROUNDING = GROUP_WIDTH'(64);

  logic [2:0][11:0]                        history;        // v[4m-1] first
  logic [6:0][11:0]                        window;         // v[4m+3] down to v[4m-3]
  logic [8:0]                              coefficient_bits;
  logic [GROUP_WIDTH-1:0]                  group_next [4][GROUPS];
  logic [3:0][GROUPS-1:0][GROUP_WIDTH-1:0] group_sum;
  logic [SUM_WIDTH-1:0]                    total [4];
  logic [14:0]                             shifted [4];    // total bits 21:7
  logic [3:0][11:0]                        line;
  logic                                    sum_clk;
  logic                                    out_clk;
  logic                                    sum_valid;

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
  function automatic logic [GROUP_WIDTH-1:0] product_row(logic [11:0] sample, logic [2:0] digit_bits, int digit);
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
    return GROUP_WIDTH'(row) << (2 * digit);
  endfunction

  // GROUP SUMS
  // Each group is counted from its lowest digit, so its adder stays short
  always_comb begin
    for (int phase = 0; phase < 4; phase++) begin
      for (int group = 0; group < GROUPS; group++) begin
        group_next[phase][group] = group == 0 ? GROUP_CONSTANT + ROUNDING : GROUP_CONSTANT;
      end
      for (int tap = 0; tap < 4; tap++) begin
        coefficient_bits = {coefficients[phase][tap], 1'b0};
        for (int group = 0; group < GROUPS; group++) begin
          for (int digit = 0; digit < DIGITS; digit++) begin
            group_next[phase][group] = group_next[phase][group]
                                     + product_row(window[3 - phase + tap], coefficient_bits[2 * (DIGITS * group + digit) +: 3], digit)
                                     + (GROUP_WIDTH'(coefficient_bits[2 * (DIGITS * group + digit) + 2]) << (2 * digit));
          end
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
      group_sum <= '0;
    end else begin
      history <= window[2:0];
      for (int phase = 0; phase < 4; phase++) begin
        for (int group = 0; group < GROUPS; group++) begin
          group_sum[phase][group] <= group_next[phase][group];
        end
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

  // ROUNDING AND SATURATION
  // Only the bits above the rounding half LSB are kept
  always_comb begin
    for (int phase = 0; phase < 4; phase++) begin
      total[phase] = '0;
      for (int group = 0; group < GROUPS; group++) begin
        total[phase] = total[phase] + (SUM_WIDTH'(signed'(group_sum[phase][group])) << (2 * DIGITS * group));
      end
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
