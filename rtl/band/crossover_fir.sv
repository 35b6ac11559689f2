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
  input  logic [3:0][TAPS_PER_PHASE-1:0][15:0]   coefficients,   // radix-4 form
  output logic                                   out_valid,      // a primed line
  output logic [3:0][15:0]                       out_line
);

  localparam int TAPS = TAPS_PER_PHASE;
  localparam int HISTORY = TAPS - 1;

  // Products of 17 x 16 bits and the rounding half LSB stay within the sum width
  localparam int SUM_WIDTH = 32 + $clog2(TAPS + 1);
  localparam int ROUNDED_WIDTH = SUM_WIDTH - 15;

  // The eight radix-4 digits of each coefficient are added in four groups of two, each over all taps of a phase
  localparam int GROUPS = 4;
  localparam int DIGITS = 8 / GROUPS;
  localparam int GROUP_WIDTH = 16 + 2 * DIGITS + $clog2(TAPS + 1);

  // Sign constants of the rows of every product in a group, modulo the group width
  function automatic logic [GROUP_WIDTH-1:0] group_constant();
    logic [GROUP_WIDTH-1:0] value;

    value = '0;
    for (int tap = 0; tap < TAPS; tap++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        value = value - (GROUP_WIDTH'(1) << (17 + 2 * digit));
      end
    end
    return value;
  endfunction

  localparam logic [GROUP_WIDTH-1:0] GROUP_CONSTANT = group_constant();
  localparam logic [GROUP_WIDTH-1:0] ROUNDING = GROUP_WIDTH'(16384);

  logic [HISTORY-1:0][16:0]                history;        // v[4m-1] first
  logic [HISTORY+3:0][16:0]                window;         // v[4m+3] down to v[4m-TAPS+1]
  logic [3:0][TAPS-1:0][16:0]              taps;           // v[4m+p-j], one copy for each phase
  logic [16:0]                             coefficient_bits;
  logic [GROUP_WIDTH-1:0]                  group_next [4][GROUPS];
  logic [3:0][GROUPS-1:0][GROUP_WIDTH-1:0] group_sum;
  logic [SUM_WIDTH-1:0]                    total [4];
  logic [3:0][ROUNDED_WIDTH-1:0]           rounded;
  logic [3:0][15:0]                        saturated;
  logic [3:0][15:0]                        delayed;
  logic [4:0]                              stage_valid;
  logic [4:0]                              stage_primed;
  logic                                    tap_clk;
  logic                                    group_clk;
  logic                                    rounded_clk;
  logic                                    saturated_clk;
  logic                                    output_clk;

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

  // TAP REGISTERS
  // Every sample drives about fifty row inputs, so each phase takes its own copy of its samples
  // to keep that fanout out of the product stage
  clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  always_ff @(posedge tap_clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
      taps <= '0;
    end else begin
      history <= window[HISTORY-1:0];
      for (int phase = 0; phase < 4; phase++) begin
        for (int tap = 0; tap < TAPS; tap++) begin
          taps[phase][tap] <= window[3 - phase + tap];
        end
      end
    end
  end

  // PRODUCT ROWS
  // Radix-4 digits of the coefficient select 0, v or 2v, and the row sign bit is inverted against a constant,
  // so no row needs sign extension. The coefficient arrives with the sign and the +-1 flag of each digit,
  // and a digit is +-2 when it is not +-1 and its sign differs from the bit below it.
  function automatic logic [GROUP_WIDTH-1:0] product_row(logic [16:0] sample, logic [2:0] digit_bits, int digit);
    logic        one;
    logic        two;
    logic        negative;
    logic [17:0] extended;
    logic [17:0] row;

    one = digit_bits[1];
    two = ~digit_bits[1] & (digit_bits[2] ^ digit_bits[0]);
    negative = digit_bits[2];
    extended = {sample[16], sample};
    row = ({18{one}} & extended) | ({18{two}} & {extended[16:0], 1'b0});
    row = row ^ {18{negative}};
    row[17] = ~row[17];
    return (GROUP_WIDTH'(row) << (2 * digit)) + (GROUP_WIDTH'(negative) << (2 * digit));
  endfunction

  // GROUP SUMS
  // Each group is counted from its lowest digit, so its adder stays short
  always_comb begin
    for (int phase = 0; phase < 4; phase++) begin
      for (int group = 0; group < GROUPS; group++) begin
        group_next[phase][group] = GROUP_CONSTANT;
        if (group == 0) begin
          group_next[phase][group] = group_next[phase][group] + ROUNDING;
        end
      end
      for (int tap = 0; tap < TAPS; tap++) begin
        coefficient_bits = {coefficients[phase][tap], 1'b0};
        for (int group = 0; group < GROUPS; group++) begin
          for (int digit = 0; digit < DIGITS; digit++) begin
            group_next[phase][group] = group_next[phase][group]
                                     + product_row(taps[phase][tap], coefficient_bits[2 * (DIGITS * group + digit) +: 3], digit);
          end
        end
      end
    end
  end

  clock_gate u_group_gate (
    .clk         (clk),
    .enable      (stage_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_sum <= '0;
    end else begin
      for (int phase = 0; phase < 4; phase++) begin
        for (int group = 0; group < GROUPS; group++) begin
          group_sum[phase][group] <= group_next[phase][group];
        end
      end
    end
  end

  // ROUNDING
  // Only the bits above the rounding half LSB are kept
  always_comb begin
    for (int phase = 0; phase < 4; phase++) begin
      total[phase] = '0;
      for (int group = 0; group < GROUPS; group++) begin
        total[phase] = total[phase] + (SUM_WIDTH'(signed'(group_sum[phase][group])) << (2 * DIGITS * group));
      end
    end
  end

  clock_gate u_rounded_gate (
    .clk         (clk),
    .enable      (stage_valid[1]),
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
    .enable      (stage_valid[2]),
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
  // The interface fixes the partition latency, so the result waits one cycle in the narrowest stage of the FIR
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
      out_line <= delayed;
    end
  end

  assign out_valid = stage_valid[4] & stage_primed[4];

endmodule
