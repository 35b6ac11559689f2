// Polyphase crossover FIR of the full-precision branch with loaded coefficients.
module crossover_fir
  import gaillardia_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic                                   in_valid,
  input  logic                                   in_primed,
  input  logic [3:0][16:0]                       in_line,
  input  logic [3:0][TAPS_PER_PHASE-1:0][15:0]   coefficients,
  output logic                                   out_valid,      // a primed line
  output logic [3:0][15:0]                       out_line
);

  localparam int TAPS = TAPS_PER_PHASE;
  localparam int HISTORY = TAPS - 1;
  localparam int PAIRS = (TAPS + 1) / 2;
  localparam int ROUNDED_WIDTH = 21;

  logic [HISTORY-1:0][16:0]  history;       // v[4m-1] first
  logic [HISTORY+3:0][16:0]  window;        // v[4m+3] down to v[4m-TAPS+1]
  logic                      history_clk;
  logic [4:0]                stage_valid;
  logic [4:0]                stage_primed;
  logic [3:0][TAPS-1:0][32:0] product;
  logic [3:0][PAIRS-1:0][33:0] pair_sum;
  logic [3:0][35:0]          total;
  logic [3:0][ROUNDED_WIDTH-1:0] rounded;
  logic                      pair_clk;
  logic                      rounded_clk;
  logic                      output_clk;

  // SAMPLE WINDOW
  always_comb begin
    for (int phase = 0; phase < 4; phase++) begin
      window[3 - phase] = in_line[phase];
    end
    for (int index = 0; index < HISTORY; index++) begin
      window[4 + index] = history[index];
    end
  end

  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
    end else begin
      history <= window[HISTORY-1:0];
    end
  end

  // SLOT PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_primed <= '0;
    end else begin
      stage_valid <= {stage_valid[3:0], in_valid};
      stage_primed <= {stage_primed[3:0], in_primed};
    end
  end

  // MULTIPLIERS
  for (genvar phase = 0; phase < 4; phase++) begin : g_phase
    for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
      fir_multiplier u_multiplier (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .sample_valid  (in_valid),
        .partial_valid (stage_valid[0]),
        .sample        (window[3 - phase + tap]),
        .coefficient   (coefficients[phase][tap]),
        .product       (product[phase][tap])
      );
    end
  end

  // ADDER TREE
  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  for (genvar phase = 0; phase < 4; phase++) begin : g_pair_phase
    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
      logic signed [33:0] pair_next;
      logic [33:0]        pair_register;

      if (2 * pair + 1 < TAPS) begin : g_two
        assign pair_next = 34'(signed'(product[phase][2 * pair])) + 34'(signed'(product[phase][2 * pair + 1]));
      end else begin : g_one
        assign pair_next = 34'(signed'(product[phase][2 * pair]));
      end

      always_ff @(posedge pair_clk or negedge rst_n) begin
        if (!rst_n) begin
          pair_register <= '0;
        end else begin
          pair_register <= pair_next;
        end
      end

      assign pair_sum[phase][pair] = pair_register;
    end
  end

  clock_gate u_rounded_gate (
    .clk         (clk),
    .enable      (stage_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (rounded_clk)
  );

  // The rounding half LSB joins the last sum, so only the bits above it are kept
  always_comb begin
    for (int phase = 0; phase < 4; phase++) begin
      total[phase] = 36'sd16384;
      for (int pair = 0; pair < PAIRS; pair++) begin
        total[phase] = total[phase] + 36'(signed'(pair_sum[phase][pair]));
      end
    end
  end

  always_ff @(posedge rounded_clk or negedge rst_n) begin
    if (!rst_n) begin
      rounded <= '0;
    end else begin
      for (int phase = 0; phase < 4; phase++) begin
        rounded[phase] <= total[phase][35:15];
      end
    end
  end

  // SATURATION
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (stage_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_line <= '0;
    end else begin
      for (int phase = 0; phase < 4; phase++) begin
        if ($signed(rounded[phase]) > 21'sd32767) begin
          out_line[phase] <= 16'h7FFF;
        end else if ($signed(rounded[phase]) < -21'sd32768) begin
          out_line[phase] <= 16'h8000;
        end else begin
          out_line[phase] <= rounded[phase][15:0];
        end
      end
    end
  end

  assign out_valid = stage_valid[4] & stage_primed[4];

endmodule
