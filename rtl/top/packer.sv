// Packs a full-precision line into a 64-bit buffer line with its trigger tag.
module packer (
  input  logic        clk,
  input  logic        top_rst_n,
  input  logic        scan_en,

  input  logic        sum_fp_valid,
  input  logic [63:0] sum_fp_data,

  input  logic        tag_hit,
  input  logic        tag_kind,
  input  logic [1:0]  tag_sample,
  input  logic [11:0] slot_index,

  output logic        pack_valid,
  output logic [63:0] pack_data
);

  // ROUND AND SATURATE TO 12 BITS

  logic [11:0] rounded [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [12:0] shifted;
      shifted = 13'(($signed(sum_fp_data[16*p +: 16]) + 17'sd8) >>> 4);
      if (shifted[12:11] == 2'b01) begin
        rounded[p] = 12'h7ff;
      end else begin
        rounded[p] = shifted[11:0];
      end
    end
  end

  // TAG

  logic [15:0] tag;

  assign tag = {tag_hit, tag_hit & tag_kind, tag_hit ? tag_sample : 2'd0, slot_index};

  // PACK REGISTER

  logic pack_clk;

  clock_gate u_pack_gate (
    .clk         (clk),
    .enable      (sum_fp_valid),
    .test_enable (scan_en),
    .gated_clk   (pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    pack_data <= {tag, rounded[3], rounded[2], rounded[1], rounded[0]};
  end

  always_ff @(posedge clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      pack_valid <= 1'b0;
    end else begin
      pack_valid <= sum_fp_valid;
    end
  end

endmodule
