// Band partition: deskew, band restoration and crossover filters for one band.
module gaillardia_band
  import gaillardia_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,          // already synchronized by the top
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,        // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out,

  input  logic [1:0]  band_index,     // static strap, 0 to 3

  input  logic        band_valid,
  input  logic [23:0] band_data,

  input  logic        depth_commit,
  input  logic        cfg_select,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic [15:0] cfg_rdata,

  output logic        fp_valid,
  output logic [63:0] fp_data,
  output logic        lt_valid,
  output logic [47:0] lt_data
);

  localparam int FULL_WIDTH = 17;

  logic                                 reset_register;
  logic                                 reset_n;
  logic                                 input_clk;
  logic                                 config_clk;
  logic                                 input_valid;
  logic [23:0]                          input_word;
  logic                                 input_commit;
  logic [1:0]                           band;
  logic                                 config_access;
  logic                                 config_write;
  logic [7:0]                           config_address;
  logic [15:0]                          config_data;
  logic [8:0]                           depth_next;
  logic [8:0]                           depth_active;
  logic                                 primed;
  logic [3:0][TAPS_PER_PHASE-1:0][15:0] fir_coefficients;
  logic [3:0][3:0][7:0]                 short_coefficients;
  logic                                 input_parity;
  logic                                 delayed_valid;
  logic                                 delayed_primed;
  logic                                 delayed_parity;
  logic [23:0]                          delayed_word;
  logic                                 full_valid;
  logic                                 full_parity;
  logic [3:0][FULL_WIDTH-1:0]           full_line;
  logic [2:0]                           primed_delay;   // FIFO to FIR, three cycles
  logic                                 mixed_valid;
  logic [3:0][FULL_WIDTH-1:0]           mixed_line;
  logic                                 filtered_valid;
  logic [3:0][15:0]                     filtered_line;
  logic                                 trigger_valid;
  logic                                 trigger_parity;
  logic [3:0][SAMPLE_WIDTH-1:0]         trigger_line;
  logic                                 trigger_mixed_valid;
  logic [3:0][SAMPLE_WIDTH-1:0]         trigger_mixed_line;
  logic                                 short_valid;
  logic [3:0][SAMPLE_WIDTH-1:0]         short_line;
  logic                                 full_output_clk;
  logic                                 trigger_output_clk;

  // RESET
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_register <= 1'b0;
    end else begin
      reset_register <= 1'b1;
    end
  end

  // Scan must never reset a flop from another scan flop, so test mode takes the pin
  assign reset_n = test_mode ? rst_n : reset_register;

  // SCAN
  // Chains are stitched after placement, so the outputs are tied low until then
  assign scan_out = '0;

  // INPUT REGISTERS
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
      input_commit <= 1'b0;
      config_access <= 1'b0;
      band <= 2'd0;
    end else begin
      input_valid <= band_valid;
      input_commit <= depth_commit;
      config_access <= cfg_select;
      band <= band_index;
    end
  end

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (band_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk or negedge reset_n) begin
    if (!reset_n) begin
      input_word <= '0;
    end else begin
      input_word <= band_data;
    end
  end

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (cfg_select),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge reset_n) begin
    if (!reset_n) begin
      config_write <= 1'b0;
      config_address <= '0;
      config_data <= '0;
    end else begin
      config_write <= cfg_write;
      config_address <= cfg_addr;
      config_data <= cfg_wdata;
    end
  end

  // CONFIGURATION
  band_config u_config (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .access             (config_access),
    .write              (config_write),
    .address            (config_address),
    .write_data         (config_data),
    .depth_active       (depth_active),
    .primed             (primed),
    .band               (band),
    .depth_next         (depth_next),
    .fir_coefficients   (fir_coefficients),
    .short_coefficients (short_coefficients),
    .read_data          (cfg_rdata)
  );

  // FULL-PRECISION BRANCH
  deskew_fifo u_fifo (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .in_valid   (input_valid),
    .in_word    (input_word),
    .commit     (input_commit),
    .depth_next (depth_next),
    .in_parity  (input_parity),
    .depth      (depth_active),
    .primed     (primed),
    .out_valid  (delayed_valid),
    .out_primed (delayed_primed),
    .out_parity (delayed_parity),
    .out_word   (delayed_word)
  );

  interpolator #(
    .WIDTH (FULL_WIDTH)
  ) u_full_interpolator (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .in_valid   (delayed_valid),
    .in_parity  (delayed_parity),
    .in_word    (delayed_word),
    .out_valid  (full_valid),
    .out_parity (full_parity),
    .out_line   (full_line)
  );

  mixer #(
    .WIDTH         (FULL_WIDTH),
    .PRODUCT_STAGE (1'b1)
  ) u_full_mixer (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .band       (band),
    .in_valid   (full_valid),
    .in_parity  (full_parity),
    .in_line    (full_line),
    .out_valid  (mixed_valid),
    .out_line   (mixed_line)
  );

  // The stages after the FIFO have fixed latency, so the primed flag is a plain delay
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      primed_delay <= '0;
    end else begin
      primed_delay <= {primed_delay[1:0], delayed_primed};
    end
  end

  crossover_fir u_fir (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .in_valid     (mixed_valid),
    .in_primed    (primed_delay[2]),
    .in_line      (mixed_line),
    .coefficients (fir_coefficients),
    .out_valid    (filtered_valid),
    .out_line     (filtered_line)
  );

  // TRIGGER BRANCH
  interpolator #(
    .WIDTH (SAMPLE_WIDTH)
  ) u_trigger_interpolator (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .in_valid   (input_valid),
    .in_parity  (input_parity),
    .in_word    (input_word),
    .out_valid  (trigger_valid),
    .out_parity (trigger_parity),
    .out_line   (trigger_line)
  );

  mixer #(
    .WIDTH         (SAMPLE_WIDTH),
    .PRODUCT_STAGE (1'b0)
  ) u_trigger_mixer (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .band       (band),
    .in_valid   (trigger_valid),
    .in_parity  (trigger_parity),
    .in_line    (trigger_line),
    .out_valid  (trigger_mixed_valid),
    .out_line   (trigger_mixed_line)
  );

  short_filter u_short_filter (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .in_valid     (trigger_mixed_valid),
    .in_line      (trigger_mixed_line),
    .coefficients (short_coefficients),
    .out_valid    (short_valid),
    .out_line     (short_line)
  );

  // OUTPUT REGISTERS
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fp_valid <= 1'b0;
      lt_valid <= 1'b0;
    end else begin
      fp_valid <= filtered_valid;
      lt_valid <= short_valid;
    end
  end

  clock_gate u_full_output_gate (
    .clk         (clk),
    .enable      (filtered_valid),
    .test_enable (scan_en),
    .gated_clk   (full_output_clk)
  );

  always_ff @(posedge full_output_clk or negedge reset_n) begin
    if (!reset_n) begin
      fp_data <= '0;
    end else begin
      fp_data <= filtered_line;
    end
  end

  clock_gate u_trigger_output_gate (
    .clk         (clk),
    .enable      (short_valid),
    .test_enable (scan_en),
    .gated_clk   (trigger_output_clk)
  );

  always_ff @(posedge trigger_output_clk or negedge reset_n) begin
    if (!reset_n) begin
      lt_data <= '0;
    end else begin
      lt_data <= short_line;
    end
  end

endmodule
