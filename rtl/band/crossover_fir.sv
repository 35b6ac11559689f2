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

  // Products of 17 x 16 bits and the rounding half LSB stay within the sum width
  localparam int SUM_WIDTH = 32 + $clog2(TAPS + 1);
  localparam int ROUNDED_WIDTH = SUM_WIDTH - 15;

  // Eight radix-4 rows and one row of negation bits per tap, and one row of constants
  localparam int ROWS = 9 * TAPS + 1;

  // Sign constants of the eight rows of every product, and the rounding half LSB, modulo the sum width
  function automatic logic [SUM_WIDTH-1:0] constant_row();
    logic [SUM_WIDTH-1:0] value;

    value = SUM_WIDTH'(16384);
    for (int tap = 0; tap < TAPS; tap++) begin
      for (int digit = 0; digit < 8; digit++) begin
        value = value - (SUM_WIDTH'(1) << (17 + 2 * digit));
      end
    end
    return value;
  endfunction

  localparam logic [SUM_WIDTH-1:0] CONSTANT_ROW = constant_row();

  logic [HISTORY-1:0][16:0]              history;        // v[4m-1] first
  logic [HISTORY+3:0][16:0]              window;         // v[4m+3] down to v[4m-TAPS+1]
  logic [16:0]                           coefficient_bits;
  logic [3:0][ROWS-1:0][SUM_WIDTH-1:0]   rows;
  logic [3:0][SUM_WIDTH-1:0]             tree_sum;
  logic [3:0][SUM_WIDTH-1:0]             tree_carry;
  logic [3:0][SUM_WIDTH-1:0]             saved_sum;
  logic [3:0][SUM_WIDTH-1:0]             saved_carry;
  logic [SUM_WIDTH-1:0]                  total [4];
  logic [3:0][ROUNDED_WIDTH-1:0]         rounded;
  logic [3:0][15:0]                      saturated;
  logic [3:0][15:0]                      delayed;
  logic [3:0][15:0]                      waiting;
  logic [4:0]                            stage_valid;
  logic [4:0]                            stage_primed;
  logic                                  history_clk;
  logic                                  rounded_clk;
  logic                                  saturated_clk;
  logic                                  delayed_clk;
  logic                                  output_clk;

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
  function automatic logic [SUM_WIDTH-1:0] product_row(logic [16:0] sample, logic [2:0] digit_bits, int digit);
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
    return SUM_WIDTH'(row) << (2 * digit);
  endfunction

  // Rows of one digit are adjacent, so each full adder group sees rows of the same span
  always_comb begin
    for (int phase = 0; phase < 4; phase++) begin
      rows[phase][ROWS-1] = CONSTANT_ROW;
      for (int tap = 0; tap < TAPS; tap++) begin
        coefficient_bits = {coefficients[phase][tap], 1'b0};
        rows[phase][8 * TAPS + tap] = '0;
        for (int digit = 0; digit < 8; digit++) begin
          rows[phase][TAPS * digit + tap] = product_row(window[3 - phase + tap], coefficient_bits[2 * digit +: 3], digit);
          rows[phase][8 * TAPS + tap][2 * digit] = coefficient_bits[2 * digit + 2];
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

  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
      saved_sum <= '0;
      saved_carry <= '0;
    end else begin
      history <= window[HISTORY-1:0];
      saved_sum <= tree_sum;
      saved_carry <= tree_carry;
    end
  end

  // ROUNDING
  // Only the bits above the rounding half LSB are kept
  always_comb begin
    for (int phase = 0; phase < 4; phase++) begin
      total[phase] = saved_sum[phase] + saved_carry[phase];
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
        rounded[phase] <= total[phase][SUM_WIDTH-1:15];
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
