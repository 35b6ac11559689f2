// Reset synchronizers and distribution stages of the sample and APB domains.
module reset_tree (
  input  logic clk,
  input  logic pclk,
  input  logic rst_n,
  input  logic presetn,
  input  logic test_mode,

  output logic band_rst_n,
  output logic top_rst_n,
  output logic sample_ready,
  output logic apb_rst_n
);

  // SAMPLE DOMAIN

  logic sample_sync_n;
  logic distribution;
  logic top_stage;

  reset_sync u_sample_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (sample_sync_n)
  );

  // distribution register to the partition pins
  always_ff @(posedge clk or negedge sample_sync_n) begin
    if (!sample_sync_n) begin
      distribution <= 1'b0;
    end else begin
      distribution <= 1'b1;
    end
  end

  assign band_rst_n = test_mode ? rst_n : distribution;

  // Each partition registers its pin once, so the top takes one more stage to leave reset at the same edge
  always_ff @(posedge clk or negedge band_rst_n) begin
    if (!band_rst_n) begin
      top_stage <= 1'b0;
    end else begin
      top_stage <= 1'b1;
    end
  end

  assign top_rst_n = test_mode ? rst_n : top_stage;

  // The APB side synchronizes the last stage itself, so it sees the sample domain ready from the edge it leaves reset
  assign sample_ready = top_stage;

  // APB DOMAIN

  reset_sync u_apb_sync (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_sync_n (apb_rst_n)
  );

endmodule
