// Band mixer that moves the band to its place in the spectrum by cos(pi*k*n/4).
module mixer #(
  parameter int WIDTH = 17,
  parameter bit PRODUCT_STAGE = 1'b1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [1:0]            band,           // k, static
  input  logic                  in_valid,
  input  logic                  in_parity,
  input  logic [3:0][WIDTH-1:0] in_line,
  output logic                  out_valid,
  output logic [3:0][WIDTH-1:0] out_line
);

  localparam int PRODUCT_WIDTH = WIDTH + 16;
  localparam logic [14:0] GAIN = 15'd23170;                     // cos(pi/4) in Q15
  localparam logic [WIDTH-1:0] MOST_NEGATIVE = {1'b1, {(WIDTH - 1){1'b0}}};
  localparam logic [WIDTH-1:0] LARGEST = {1'b0, {(WIDTH - 1){1'b1}}};

  // The sample enters with its sign bit inverted, an offset of 2^(WIDTH-1) that the constant takes back,
  // so the shifted copies need no sign extension. The constant also holds the rounding half LSB.
  localparam logic [PRODUCT_WIDTH-1:0] PRODUCT_CONSTANT = PRODUCT_WIDTH'(16384 - 23170 * (2 ** (WIDTH - 1)));

  // A negative factor rounds with the half LSB taken off and the result is inverted,
  // since -((x + 2^14) >>> 15) equals ~((x - 2^14) >>> 15)
  localparam logic [PRODUCT_WIDTH-1:0] NEGATIVE_CONSTANT = PRODUCT_CONSTANT - PRODUCT_WIDTH'(32768);

  // Full-precision samples stay within 40,960, so only a narrower branch can overflow on negation
  localparam bit CLAMP = WIDTH < 17;

  logic [3:0]               product_negative;
  logic [WIDTH-1:0]         offset [2];       // phases 1 and 3
  logic [PRODUCT_WIDTH-1:0] product [2];
  logic [3:0][WIDTH-1:0]    magnitude;
  logic [3:0][WIDTH-1:0]    sign_line;
  logic                     sign_valid;
  logic                     sign_parity;
  logic [3:0]               zero;
  logic [3:0]               negative;
  logic [3:0][WIDTH-1:0]    mixed;
  logic                     out_clk;

  // SIGN TABLE
  // The factor of phase p is a table entry times (-1)^(k*q)
  function automatic logic [3:0] negative_phases(logic [1:0] k, logic parity);
    logic line_negative;

    line_negative = k[0] & parity;
    return {(k == 2'd1) ^ line_negative,
            (k == 2'd2) ^ line_negative,
            (k == 2'd3) ^ line_negative,
            line_negative};
  endfunction

  always_comb begin
    zero[0] = 1'b0;
    zero[1] = band == 2'd2;
    zero[2] = band[0];
    zero[3] = band == 2'd2;
  end

  // MAGNITUDE
  // Odd bands scale the odd phases by c, rounded for the sign of the factor
  assign product_negative = negative_phases(band, in_parity);

  always_comb begin
    for (int phase = 0; phase < 4; phase++) begin
      magnitude[phase] = in_line[phase];
      if (phase % 2 == 1) begin
        offset[phase / 2] = in_line[phase] ^ MOST_NEGATIVE;
        product[phase / 2] = product_negative[phase] ? NEGATIVE_CONSTANT : PRODUCT_CONSTANT;
        for (int position = 0; position < 15; position++) begin
          if (GAIN[position]) begin
            product[phase / 2] = product[phase / 2] + (PRODUCT_WIDTH'(offset[phase / 2]) << position);
          end
        end
        if (band[0]) begin
          magnitude[phase] = product[phase / 2][WIDTH+14:15];
        end
      end
    end
  end

  // PRODUCT STAGE
  if (PRODUCT_STAGE) begin : g_product_stage
    logic                  product_clk;
    logic [3:0][WIDTH-1:0] product_line;
    logic                  product_valid;
    logic                  product_parity;

    clock_gate u_product_gate (
      .clk         (clk),
      .enable      (in_valid),
      .test_enable (scan_en),
      .gated_clk   (product_clk)
    );

    always_ff @(posedge product_clk or negedge rst_n) begin
      if (!rst_n) begin
        product_line <= '0;
        product_parity <= 1'b0;
      end else begin
        product_line <= magnitude;
        product_parity <= in_parity;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        product_valid <= 1'b0;
      end else begin
        product_valid <= in_valid;
      end
    end

    assign sign_line = product_line;
    assign sign_valid = product_valid;
    assign sign_parity = product_parity;
  end else begin : g_direct
    assign sign_line = magnitude;
    assign sign_valid = in_valid;
    assign sign_parity = in_parity;
  end

  // SIGN
  // Odd phases are negative only with the factor c, whose product is already rounded for it
  assign negative = negative_phases(band, sign_parity);

  always_comb begin
    for (int phase = 0; phase < 4; phase++) begin
      if (zero[phase]) begin
        mixed[phase] = '0;
      end else if (!negative[phase]) begin
        mixed[phase] = sign_line[phase];
      end else if (phase % 2 == 1) begin
        mixed[phase] = ~sign_line[phase];
      end else if (CLAMP && sign_line[phase] == MOST_NEGATIVE) begin
        mixed[phase] = LARGEST;
      end else begin
        mixed[phase] = -sign_line[phase];
      end
    end
  end

  // OUTPUT REGISTERS
  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (sign_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_line <= '0;
    end else begin
      out_line <= mixed;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= sign_valid;
    end
  end

endmodule
