// Crossing and output registers of the reconstructed stream and the trigger on the east edge.
module east_output (
  input  logic        clk,
  input  logic        top_rst_n,
  input  logic        scan_en,

  input  logic        sum_fp_valid,
  input  logic [63:0] sum_fp_data,
  input  logic        trig_fire,
  input  logic [1:0]  trig_fire_sample,
  input  logic        pulse_off,

  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        trig_pulse,
  output logic [1:0]  trig_sample
);

  // CROSSING OF THE SRAM FIELD

  logic        cross_valid;
  logic [63:0] cross_data;
  logic        cross_fire;
  logic [1:0]  cross_sample;
  logic        cross_clk;

  clock_gate u_cross_gate (
    .clk         (clk),
    .enable      (sum_fp_valid),
    .test_enable (scan_en),
    .gated_clk   (cross_clk)
  );

  always_ff @(posedge cross_clk) begin
    cross_data <= sum_fp_data;
  end

  always_ff @(posedge clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      cross_valid <= 1'b0;
      cross_fire <= 1'b0;
    end else begin
      cross_valid <= sum_fp_valid;
      cross_fire <= trig_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (trig_fire) begin
      cross_sample <= trig_fire_sample;
    end
  end

  // OUTPUT REGISTERS

  // While pulse_off is set, a fire that reaches the output registers neither pulses nor loads the sample, so the
  // port registers and their paths to the ports stay as they are
  logic out_clk;
  logic out_fire;

  assign out_fire = cross_fire && !pulse_off;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (cross_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      out_data <= 64'd0;
    end else begin
      out_data <= cross_data;
    end
  end

  always_ff @(posedge clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      out_valid <= 1'b0;
      trig_pulse <= 1'b0;
      trig_sample <= 2'd0;
    end else begin
      out_valid <= cross_valid;
      trig_pulse <= out_fire;
      if (out_fire) begin
        trig_sample <= cross_sample;
      end
    end
  end

endmodule
