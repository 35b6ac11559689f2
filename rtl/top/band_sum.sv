// Four-way sums of the band contributions into the full-precision and low-latency streams.
module band_sum (
  input  logic        clk,
  input  logic        top_rst_n,
  input  logic        scan_en,

  input  logic        fp_valid0,
  input  logic [63:0] fp_data0,
  input  logic        fp_valid1,
  input  logic [63:0] fp_data1,
  input  logic        fp_valid2,
  input  logic [63:0] fp_data2,
  input  logic        fp_valid3,
  input  logic [63:0] fp_data3,

  input  logic        lt_valid0,
  input  logic [47:0] lt_data0,
  input  logic        lt_valid1,
  input  logic [47:0] lt_data1,
  input  logic        lt_valid2,
  input  logic [47:0] lt_data2,
  input  logic        lt_valid3,
  input  logic [47:0] lt_data3,

  output logic        sum_fp_valid,
  output logic [63:0] sum_fp_data,
  output logic        sum_lt_valid,
  output logic [47:0] sum_lt_data
);

  logic [3:0]  fp_valid;
  logic [63:0] fp_data [4];
  logic [3:0]  lt_valid;
  logic [47:0] lt_data [4];

  assign fp_valid = {fp_valid3, fp_valid2, fp_valid1, fp_valid0};
  assign fp_data[0] = fp_data0;
  assign fp_data[1] = fp_data1;
  assign fp_data[2] = fp_data2;
  assign fp_data[3] = fp_data3;

  assign lt_valid = {lt_valid3, lt_valid2, lt_valid1, lt_valid0};
  assign lt_data[0] = lt_data0;
  assign lt_data[1] = lt_data1;
  assign lt_data[2] = lt_data2;
  assign lt_data[3] = lt_data3;

  // CAPTURE BESIDE EACH PARTITION

  logic [3:0]  fp_capture_valid;
  logic [63:0] fp_capture [4];
  logic [3:0]  lt_capture_valid;
  logic [47:0] lt_capture [4];

  always_ff @(posedge clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      fp_capture_valid <= '0;
      lt_capture_valid <= '0;
    end else begin
      fp_capture_valid <= fp_valid;
      lt_capture_valid <= lt_valid;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_band
    logic        fp_clk;
    logic        lt_clk;

    clock_gate u_fp_gate (
      .clk         (clk),
      .enable      (fp_valid[b]),
      .test_enable (scan_en),
      .gated_clk   (fp_clk)
    );

    clock_gate u_lt_gate (
      .clk         (clk),
      .enable      (lt_valid[b]),
      .test_enable (scan_en),
      .gated_clk   (lt_clk)
    );

    logic [63:0] fp_word;
    logic [47:0] lt_word;

    always_ff @(posedge fp_clk) begin
      fp_word <= fp_data[b];
    end

    always_ff @(posedge lt_clk) begin
      lt_word <= lt_data[b];
    end

    assign fp_capture[b] = fp_word;
    assign lt_capture[b] = lt_word;
  end

  // FULL PRECISION: PAIR SUMS

  logic        pair_valid;
  logic        pair_enable;
  logic        pair_clk;
  logic [16:0] pair_low [4];                    // bands 0 and 1
  logic [16:0] pair_high [4];                   // bands 2 and 3

  assign pair_enable = &fp_capture_valid;

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_enable),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    for (int p = 0; p < 4; p++) begin
      pair_low[p] <= 17'($signed(fp_capture[0][16*p +: 16])) + 17'($signed(fp_capture[1][16*p +: 16]));
      pair_high[p] <= 17'($signed(fp_capture[2][16*p +: 16])) + 17'($signed(fp_capture[3][16*p +: 16]));
    end
  end

  // FULL PRECISION: TOTAL

  logic        total_valid;
  logic        total_clk;
  logic [17:0] total [4];

  clock_gate u_total_gate (
    .clk         (clk),
    .enable      (pair_valid),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    for (int p = 0; p < 4; p++) begin
      total[p] <= 18'($signed(pair_low[p])) + 18'($signed(pair_high[p]));
    end
  end

  // FULL PRECISION: SATURATE

  logic        saturate_clk;
  logic [15:0] total_clamped [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (total[p][17:15] == 3'b000 || total[p][17:15] == 3'b111) begin
        total_clamped[p] = total[p][15:0];
      end else if (total[p][17]) begin
        total_clamped[p] = 16'h8000;
      end else begin
        total_clamped[p] = 16'h7fff;
      end
    end
  end

  clock_gate u_saturate_gate (
    .clk         (clk),
    .enable      (total_valid),
    .test_enable (scan_en),
    .gated_clk   (saturate_clk)
  );

  always_ff @(posedge saturate_clk) begin
    for (int p = 0; p < 4; p++) begin
      sum_fp_data[16*p +: 16] <= total_clamped[p];
    end
  end

  always_ff @(posedge clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      pair_valid <= 1'b0;
      total_valid <= 1'b0;
      sum_fp_valid <= 1'b0;
    end else begin
      pair_valid <= pair_enable;
      total_valid <= pair_valid;
      sum_fp_valid <= total_valid;
    end
  end

  // LOW LATENCY: SUM AND SATURATE

  logic        lt_enable;
  logic        lt_sum_clk;
  logic [13:0] lt_total [4];
  logic [11:0] lt_clamped [4];

  assign lt_enable = &lt_capture_valid;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      lt_total[p] = 14'($signed(lt_capture[0][12*p +: 12]))
                  + 14'($signed(lt_capture[1][12*p +: 12]))
                  + 14'($signed(lt_capture[2][12*p +: 12]))
                  + 14'($signed(lt_capture[3][12*p +: 12]));
      if (lt_total[p][13:11] == 3'b000 || lt_total[p][13:11] == 3'b111) begin
        lt_clamped[p] = lt_total[p][11:0];
      end else if (lt_total[p][13]) begin
        lt_clamped[p] = 12'h800;
      end else begin
        lt_clamped[p] = 12'h7ff;
      end
    end
  end

  clock_gate u_lt_sum_gate (
    .clk         (clk),
    .enable      (lt_enable),
    .test_enable (scan_en),
    .gated_clk   (lt_sum_clk)
  );

  always_ff @(posedge lt_sum_clk) begin
    for (int p = 0; p < 4; p++) begin
      sum_lt_data[12*p +: 12] <= lt_clamped[p];
    end
  end

  always_ff @(posedge clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      sum_lt_valid <= 1'b0;
    end else begin
      sum_lt_valid <= lt_enable;
    end
  end

endmodule
