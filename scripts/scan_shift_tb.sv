// Scan shift of every chain of a netlist, played from the vectors that the chain trace writes.
`timescale 1ns/1ps
module scan_shift_tb #(
  parameter int CHAINS = 4,
  parameter int CYCLES = 1,
  parameter int LONGEST = 1
);

  localparam real PERIOD = 40.0;  // scan shift at 25 MHz

  logic              clk;
  logic              scan_en;
  logic              test_mode;
  logic              rst_n;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  logic [3*CHAINS-1:0] vectors [CYCLES];
  logic [CHAINS-1:0]   drive;
  logic [CHAINS-1:0]   expect_out;
  logic [CHAINS-1:0]   mask;
  logic [CHAINS-1:0]   steady;
  logic [CHAINS-1:0]   seen;
  int                  lengths [CHAINS];
  int                  mismatches;
  string               vector_file;

`ifdef TOP
  logic pclk;
  logic presetn;

  assign pclk = clk;
  assign presetn = rst_n;

  gaillardia_trg dut (
    .band_valid  (1'b0),
    .band0_data  (24'd0),
    .band1_data  (24'd0),
    .band2_data  (24'd0),
    .band3_data  (24'd0),
    .out_valid   (),
    .out_data    (),
    .trig_pulse  (),
    .trig_sample (),
    .rd_valid    (),
    .rd_data     (),
    .rd_ready    (1'b0),
    .pclk        (pclk),
    .presetn     (presetn),
    .psel        (1'b0),
    .penable     (1'b0),
    .pwrite      (1'b0),
    .paddr       (12'd0),
    .pwdata      (32'd0),
    .prdata      (),
    .pready      (),
    .pslverr     (),
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  gaillardia_band dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .band_index   (2'd0),
    .band_valid   (1'b0),
    .band_data    (24'd0),
    .depth_commit (1'b0),
    .cfg_select   (1'b0),
    .cfg_write    (1'b0),
    .cfg_addr     (8'd0),
    .cfg_wdata    (16'd0),
    .cfg_rdata    (),
    .fp_valid     (),
    .fp_data      (),
    .lt_valid     (),
    .lt_data      ()
  );
`endif

  // CLOCK
  // Both clocks shift in phase, since no chain mixes them
  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  // SHIFT
  // Inputs change and outputs are sampled at the falling edge, half a period from the shifting edge
  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $display("FAIL: no vector file given");
      $finish;
    end
    $readmemb(vector_file, vectors);
    scan_en = 1'b1;
    test_mode = 1'b1;
    rst_n = 1'b1;
    scan_in = '0;

    // FLUSH
    repeat (LONGEST + 16) @(negedge clk);
    steady = scan_out;
    repeat (16) begin
      @(negedge clk);
      if (scan_out != steady) begin
        $display("UNSTEADY %b after a flush of zeros, was %b", scan_out, steady);
      end
    end

    // CHAIN LENGTHS
    // A single one goes in on every chain, and each chain's length is the cycle count until it comes out
    seen = '0;
    for (int c = 0; c < CHAINS; c++) begin
      lengths[c] = -1;
    end
    scan_in = '1;
    for (int t = 0; t <= 2 * LONGEST + 16 && seen != '1; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (!seen[c] && scan_out[c] != steady[c]) begin
          seen[c] = 1'b1;
          lengths[c] = t;
        end
      end
      @(negedge clk);
      scan_in = '0;
    end
    for (int c = 0; c < CHAINS; c++) begin
      $display("LENGTH %0d %0d", c, lengths[c]);
    end

    // PATTERNS
    mismatches = 0;
    for (int t = 0; t < CYCLES; t++) begin
      {drive, expect_out, mask} = vectors[t];
      scan_in = drive;
      for (int c = 0; c < CHAINS; c++) begin
        if (mask[c] && scan_out[c] !== expect_out[c]) begin
          mismatches++;
          $display("MISMATCH %0d %0d got %b expected %b", t, c, scan_out[c], expect_out[c]);
        end
      end
      @(negedge clk);
    end
    $display("SHIFT DONE %0d cycles, %0d mismatches", CYCLES, mismatches);
    $finish;
  end

endmodule
