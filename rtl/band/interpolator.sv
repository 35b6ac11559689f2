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

  logic [23:0]                   previous_word;
  logic [11:0]                   oldest_sample;
  logic signed [FULL_WIDTH-1:0]  sample [5];     // x[2m-3] to x[2m+1]
  logic signed [FULL_WIDTH-1:0]  full_line [4];
  logic [3:0][WIDTH-1:0]         line;
  logic                          line_clk;

  // SAMPLES
  always_comb begin
    sample[0] = FULL_WIDTH'(signed'(oldest_sample));
    sample[1] = FULL_WIDTH'(signed'(previous_word[11:0]));
    sample[2] = FULL_WIDTH'(signed'(previous_word[23:12]));
    sample[3] = FULL_WIDTH'(signed'(in_word[11:0]));
    sample[4] = FULL_WIDTH'(signed'(in_word[23:12]));
  end

  // HALF-BAND TAPS
  always_comb begin
    full_line[0] = sample[1] <<< 4;
    full_line[1] = 17'sd9 * (sample[1] + sample[2]) - (sample[0] + sample[3]);
    full_line[2] = sample[2] <<< 4;
    full_line[3] = 17'sd9 * (sample[2] + sample[3]) - (sample[1] + sample[4]);
  end

  // ROUNDING
  if (WIDTH < FULL_WIDTH) begin : g_round
    localparam logic signed [SHIFTED_WIDTH-1:0] LARGEST = SHIFTED_WIDTH'(2 ** (WIDTH - 1) - 1);
    localparam logic signed [SHIFTED_WIDTH-1:0] SMALLEST = SHIFTED_WIDTH'(-(2 ** (WIDTH - 1)));

    logic signed [SHIFTED_WIDTH-1:0] shifted [4];

    always_comb begin
      for (int phase = 0; phase < 4; phase++) begin
        shifted[phase] = SHIFTED_WIDTH'((full_line[phase] + 17'sd8) >>> 4);
        if (shifted[phase] > LARGEST) begin
          line[phase] = LARGEST[WIDTH-1:0];
        end else if (shifted[phase] < SMALLEST) begin
          line[phase] = SMALLEST[WIDTH-1:0];
        end else begin
          line[phase] = shifted[phase][WIDTH-1:0];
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
