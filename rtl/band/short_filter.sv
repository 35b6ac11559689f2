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

  logic [2:0][11:0]  history;       // v[4m-1] first
  logic [6:0][11:0]  window;        // v[4m+3] down to v[4m-3]
  logic signed [20:0] pair_next [4][2];
  logic [3:0][1:0][20:0] pair_sum;
  logic signed [21:0] total [4];
  logic signed [14:0] shifted [4];
  logic [3:0][11:0]  line;
  logic              pair_clk;
  logic              out_clk;
  logic              pair_valid;

  // SAMPLE WINDOW
  always_comb begin
    for (int phase = 0; phase < 4; phase++) begin
      window[3 - phase] = in_line[phase];
    end
    for (int index = 0; index < 3; index++) begin
      window[4 + index] = history[index];
    end
  end

  // PRODUCT PAIRS
  always_comb begin
    for (int phase = 0; phase < 4; phase++) begin
      for (int pair = 0; pair < 2; pair++) begin
        pair_next[phase][pair] = signed'(coefficients[phase][2 * pair]) * signed'(window[3 - phase + 2 * pair])
                               + signed'(coefficients[phase][2 * pair + 1]) * signed'(window[4 - phase + 2 * pair]);
      end
    end
  end

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
      pair_sum <= '0;
    end else begin
      history <= window[2:0];
      for (int phase = 0; phase < 4; phase++) begin
        for (int pair = 0; pair < 2; pair++) begin
          pair_sum[phase][pair] <= pair_next[phase][pair];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      pair_valid <= in_valid;
      out_valid <= pair_valid;
    end
  end

  // ROUNDING AND SATURATION
  always_comb begin
    for (int phase = 0; phase < 4; phase++) begin
      total[phase] = 22'(signed'(pair_sum[phase][0])) + 22'(signed'(pair_sum[phase][1])) + 22'sd64;
      shifted[phase] = total[phase][21:7];
      if (shifted[phase] > 15'sd2047) begin
        line[phase] = 12'h7FF;
      end else if (shifted[phase] < -15'sd2048) begin
        line[phase] = 12'h800;
      end else begin
        line[phase] = shifted[phase][11:0];
      end
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (pair_valid),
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
