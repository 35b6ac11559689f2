// FIR multiplier of a 17-bit sample by a 16-bit coefficient over two pipeline stages.
module fir_multiplier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               sample_valid,
  input  logic               partial_valid,
  input  logic signed [16:0] sample,
  input  logic [15:0]        coefficient,
  output logic signed [32:0] product
);

  logic               partial_clk;
  logic               product_clk;
  logic signed [7:0]  high_byte;
  logic signed [8:0]  low_byte;
  logic signed [24:0] high_partial;
  logic signed [24:0] low_partial;

  // PARTIAL PRODUCTS
  // The coefficient splits into a signed high byte and an unsigned low byte
  assign high_byte = coefficient[15:8];
  assign low_byte = {1'b0, coefficient[7:0]};

  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk or negedge rst_n) begin
    if (!rst_n) begin
      high_partial <= '0;
      low_partial <= '0;
    end else begin
      high_partial <= sample * high_byte;
      low_partial <= sample * low_byte;
    end
  end

  // COMPRESSION
  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (partial_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= (33'(high_partial) <<< 8) + 33'(low_partial);
    end
  end

endmodule
