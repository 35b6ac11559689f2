// Half-band interpolator by two, giving four samples a line from each word.
module interpolator #(
  parameter int WIDTH = 17
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   in_valid,
  input  logic                   in_parity,
  input  logic [23:0]            in_word,
  output logic                   out_valid,
  output logic                   out_parity,
  output logic [3:0][WIDTH-1:0]  out_line
);

  // Full precision keeps four fraction bits, at most 40,960 in magnitude
  localparam int FULL_WIDTH = 17;
  localparam int SHIFTED_WIDTH = FULL_WIDTH - 4;

  // Samples enter with inverted sign bits (an offset of 2048) and subtracted samples enter inverted,
  // so no row needs sign extension. The constant takes back both.
  // A narrower branch also rounds here, so its constant holds the half LSB
  localparam int ROUNDING = WIDTH < FULL_WIDTH ? 8 : 0;
  localparam logic [FULL_WIDTH-1:0] TAP_CONSTANT = FULL_WIDTH'(ROUNDING - (16 * 2048 + 2 * 4095));

  logic [23:0]                   previous_word;
  logic [11:0]                   oldest_sample;
  logic [11:0]                   sample [5];     // x[2m-3] to x[2m+1]
  logic [11:0]                   offset [5];
  logic [11:0]                   inverted [5];
  logic [12:0]                   pair [2];       // x[n-1] + x[n] of the odd phases, offset
  logic signed [FULL_WIDTH-1:0]  full_line [4];
  logic [3:0][WIDTH-1:0]         line;
  logic                          line_clk;

  // SAMPLES
  always_comb begin
    sample[0] = oldest_sample;
    sample[1] = previous_word[11:0];
    sample[2] = previous_word[23:12];
    sample[3] = in_word[11:0];
    sample[4] = in_word[23:12];
    for (int index = 0; index < 5; index++) begin
      offset[index] = sample[index] ^ 12'h800;
      inverted[index] = ~offset[index];
    end
  end

  // HALF-BAND TAPS
  // The odd phases are 9 * (x[n-1] + x[n]) - (x[n-2] + x[n+1])
  always_comb begin
    full_line[0] = {sample[1][11], sample[1], 4'd0};
    full_line[2] = {sample[2][11], sample[2], 4'd0};
    for (int phase = 1; phase < 4; phase += 2) begin
      pair[phase / 2] = 13'(offset[phase / 2 + 1]) + 13'(offset[phase / 2 + 2]);
      full_line[phase] = TAP_CONSTANT + (FULL_WIDTH'(pair[phase / 2]) << 3) + FULL_WIDTH'(pair[phase / 2])
                       + FULL_WIDTH'(inverted[phase / 2]) + FULL_WIDTH'(inverted[phase / 2 + 3]);
    end
  end

  // ROUNDING
  if (WIDTH < FULL_WIDTH) begin : g_round
    localparam logic signed [SHIFTED_WIDTH-1:0] LARGEST = SHIFTED_WIDTH'(2 ** (WIDTH - 1) - 1);
    localparam logic signed [SHIFTED_WIDTH-1:0] SMALLEST = SHIFTED_WIDTH'(-(2 ** (WIDTH - 1)));

    logic signed [SHIFTED_WIDTH-1:0] shifted [2];     // phases 1 and 3

    // The even phases are 16 times a sample, which rounds back to the sample itself
    always_comb begin
      line[0] = WIDTH'(signed'(sample[1]));
      line[2] = WIDTH'(signed'(sample[2]));
      for (int phase = 1; phase < 4; phase += 2) begin
        shifted[phase / 2] = SHIFTED_WIDTH'(full_line[phase] >>> 4);
        if (shifted[phase / 2] > LARGEST) begin
          line[phase] = LARGEST[WIDTH-1:0];
        end else if (shifted[phase / 2] < SMALLEST) begin
          line[phase] = SMALLEST[WIDTH-1:0];
        end else begin
          line[phase] = shifted[phase / 2][WIDTH-1:0];
        end
      end
    end
  end else begin : g_full
    always_comb begin
      for (int phase = 0; phase < 4; phase++) begin
        line[phase] = full_line[phase];
      end
    end
  end

  // REGISTERS
  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_word <= '0;
      oldest_sample <= '0;
      out_line <= '0;
      out_parity <= 1'b0;
    end else begin
      previous_word <= in_word;
      oldest_sample <= previous_word[23:12];
      out_line <= line;
      out_parity <= in_parity;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

endmodule
