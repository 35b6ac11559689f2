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

  // Each coefficient byte contributes at most 128 times a 17-bit sample per tap
  localparam int HALF_WIDTH = 24 + $clog2(TAPS + 1);
  localparam int SUM_WIDTH = HALF_WIDTH + 9;
  localparam int ROUNDED_WIDTH = SUM_WIDTH - 15;

  // Sign constant of the four radix-4 rows of one product in a half, modulo the half width
  localparam logic [HALF_WIDTH-1:0] HALF_CONSTANT = HALF_WIDTH'(-TAPS * (2 ** 17 + 2 ** 19 + 2 ** 21 + 2 ** 23));
  localparam logic [HALF_WIDTH-1:0] ROUNDING = HALF_WIDTH'(16384);

  logic [HISTORY-1:0][16:0]          history;        // v[4m-1] first
  logic [HISTORY+3:0][16:0]          window;         // v[4m+3] down to v[4m-TAPS+1]
  logic [16:0]                       coefficient_bits;
  logic [HALF_WIDTH-1:0]             half_next [4][2];
  logic [3:0][1:0][HALF_WIDTH-1:0]   half_sum;       // coefficient bits 7:0 and 15:8
  logic [SUM_WIDTH-1:0]              sum [4];
  logic [3:0][ROUNDED_WIDTH-1:0]     rounded;
  logic [3:0][15:0]                  saturated;
  logic [3:0][15:0]                  delayed;
  logic [3:0][15:0]                  waiting;
  logic [4:0]                        stage_valid;
  logic [4:0]                        stage_primed;
  logic                              history_clk;
  logic                              rounded_clk;
  logic                              saturated_clk;
  logic                              delayed_clk;
  logic                              output_clk;

  // SAMPLE WINDOW
  always_comb begin
    for (int phase = 0; phase < 4; phase++) begin
      window[3 - phase] = in_line[phase];
    end
    for (int index = 0; index < HISTORY; index++) begin
      window[4 + index] = history[index];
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

  // PRODUCT ROWS
  // Radix-4 digits of the coefficient select 0, v or 2v, and the row sign bit is inverted against a constant,
  // so no row needs sign extension
  function automatic logic [HALF_WIDTH-1:0] product_row(logic [16:0] sample, logic [2:0] digit_bits, int digit);
    logic        one;
    logic        two;
    logic        negative;
    logic [17:0] extended;
    logic [17:0] row;

    one = digit_bits[1] ^ digit_bits[0];
    two = (digit_bits[2] & ~digit_bits[1] & ~digit_bits[0]) | (~digit_bits[2] & digit_bits[1] & digit_bits[0]);
    negative = digit_bits[2];
    extended = {sample[16], sample};
    row = ({18{one}} & extended) | ({18{two}} & {extended[16:0], 1'b0});
    row = row ^ {18{negative}};
    row[17] = ~row[17];
    return (HALF_WIDTH'(row) << (2 * digit)) + (HALF_WIDTH'(negative) << (2 * digit));
  endfunction

  // HALF SUMS
  // The four low digits of every tap of a phase meet in one adder tree, and the four high digits in another
  always_comb begin
    for (int phase = 0; phase < 4; phase++) begin
      half_next[phase][0] = HALF_CONSTANT + ROUNDING;
      half_next[phase][1] = HALF_CONSTANT;
      for (int tap = 0; tap < TAPS; tap++) begin
        coefficient_bits = {coefficients[phase][tap], 1'b0};
        for (int digit = 0; digit < 4; digit++) begin
          half_next[phase][0] = half_next[phase][0] + product_row(window[3 - phase + tap], coefficient_bits[2 * digit +: 3], digit);
          half_next[phase][1] = half_next[phase][1] + product_row(window[3 - phase + tap], coefficient_bits[2 * digit + 8 +: 3], digit);
        end
      end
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
      half_sum <= '0;
    end else begin
      history <= window[HISTORY-1:0];
      for (int phase = 0; phase < 4; phase++) begin
        half_sum[phase][0] <= half_next[phase][0];
        half_sum[phase][1] <= half_next[phase][1];
      end
    end
  end

  // ROUNDING
  // Only the bits above the rounding half LSB are kept
  always_comb begin
    for (int phase = 0; phase < 4; phase++) begin
      sum[phase] = SUM_WIDTH'(signed'(half_sum[phase][0])) + (SUM_WIDTH'(signed'(half_sum[phase][1])) << 8);
    end
  end

  clock_gate u_rounded_gate (
    .clk         (clk),
    .enable      (stage_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (rounded_clk)
  );

  always_ff @(posedge rounded_clk or negedge rst_n) begin
    if (!rst_n) begin
      rounded <= '0;
    end else begin
      for (int phase = 0; phase < 4; phase++) begin
        rounded[phase] <= sum[phase][SUM_WIDTH-1:15];
      end
    end
  end

  // SATURATION
  always_comb begin
    for (int phase = 0; phase < 4; phase++) begin
      if ($signed(rounded[phase]) > $signed(ROUNDED_WIDTH'(32767))) begin
        saturated[phase] = 16'h7FFF;
      end else if ($signed(rounded[phase]) < $signed(ROUNDED_WIDTH'(-32768))) begin
        saturated[phase] = 16'h8000;
      end else begin
        saturated[phase] = rounded[phase][15:0];
      end
    end
  end

  clock_gate u_saturated_gate (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (saturated_clk)
  );

  always_ff @(posedge saturated_clk or negedge rst_n) begin
    if (!rst_n) begin
      delayed <= '0;
    end else begin
      delayed <= saturated;
    end
  end

  // OUTPUT DELAY
  // The interface fixes the partition latency, so the result waits two cycles in the narrowest stage of the FIR
  clock_gate u_delayed_gate (
    .clk         (clk),
    .enable      (stage_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (delayed_clk)
  );

  always_ff @(posedge delayed_clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= '0;
    end else begin
      waiting <= delayed;
    end
  end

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
      out_line <= waiting;
    end
  end

  assign out_valid = stage_valid[4] & stage_primed[4];

endmodule
