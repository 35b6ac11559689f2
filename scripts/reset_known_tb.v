// Four-state check that the control outputs of the netlist are known once the resets have acted.
`timescale 1ns/1ps
module reset_known_tb;

  // PORTS
  reg         clk;
  reg         pclk;
  reg         rst_n;
  reg         presetn;
  reg         band_valid;
  reg  [23:0] band0_data;
  reg  [23:0] band1_data;
  reg  [23:0] band2_data;
  reg  [23:0] band3_data;
  reg         rd_ready;
  reg         psel;
  reg         penable;
  reg         pwrite;
  reg  [11:0] paddr;
  reg  [31:0] pwdata;
  reg         scan_en;
  reg         test_mode;
  reg  [19:0] scan_in;
  wire        out_valid;
  wire [63:0] out_data;
  wire        trig_pulse;
  wire [1:0]  trig_sample;
  wire        rd_valid;
  wire [63:0] rd_data;
  wire [31:0] prdata;
  wire        pready;
  wire        pslverr;
  wire [19:0] scan_out;

  integer checking;
  integer unknown_cycles;
  integer id_errors;
  integer config_errors;
  integer cycles;
  integer seed;
  reg [31:0] read_data;
  reg [31:0] expected_id;

  gaillardia_trg dut (
    .band_valid  (band_valid),
    .band0_data  (band0_data),
    .band1_data  (band1_data),
    .band2_data  (band2_data),
    .band3_data  (band3_data),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .trig_pulse  (trig_pulse),
    .trig_sample (trig_sample),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .rd_ready    (rd_ready),
    .pclk        (pclk),
    .presetn     (presetn),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .paddr       (paddr),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever #4.3475 clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #3.1;
    forever #10.0 pclk = ~pclk;
  end

  // CONTROL OUTPUTS
  always @(negedge clk) begin
    if (checking) begin
      cycles = cycles + 1;
      if (^{out_valid, trig_pulse, rd_valid} === 1'bx) begin
        unknown_cycles = unknown_cycles + 1;
        if (unknown_cycles <= 5)
          $display("unknown clk-side output at %0t ps: out_valid %b trig_pulse %b rd_valid %b", $time, out_valid, trig_pulse, rd_valid);
      end
    end
  end

  always @(negedge pclk) begin
    if (checking && ^{pready, pslverr} === 1'bx) begin
      unknown_cycles = unknown_cycles + 1;
      if (unknown_cycles <= 5)
        $display("unknown APB output at %0t ps: pready %b pslverr %b", $time, pready, pslverr);
    end
  end

  // STIMULUS
  // Data inputs stay unknown except where a valid qualifies them, so unknown data cannot hide behind a constant
  reg [31:0] draw;

  always @(posedge clk) begin
    if (checking) begin
      draw = $random(seed);
      band_valid <= #0.5 draw[0];
      band0_data <= #0.5 draw[0] ? $random(seed) : 24'hxxxxxx;
      band1_data <= #0.5 draw[0] ? $random(seed) : 24'hxxxxxx;
      band2_data <= #0.5 draw[0] ? $random(seed) : 24'hxxxxxx;
      band3_data <= #0.5 draw[0] ? $random(seed) : 24'hxxxxxx;
      rd_ready <= #0.5 draw[1];
    end
  end

  // TRIG_CONFIG resets to 0 in every bit, PULSE_OFF (bit 4) included
  task check_config(input [8*24-1:0] moment);
    begin
      apb_access(1'b0, 12'h010, 32'h0);
      $display("TRIG_CONFIG %0s: %h", moment, read_data);
      if (read_data !== 32'h0) begin
        $display("TRIG_CONFIG %0s gave %h, not 00000000 (bit 4 %b, bits 3:0 %b)", moment, read_data, read_data[4], read_data[3:0]);
        config_errors = config_errors + 1;
      end
    end
  endtask

  task apb_access(input write, input [11:0] address, input [31:0] data);
    integer waited;
    begin
      @(posedge pclk);
      psel <= #0.5 1'b1;
      pwrite <= #0.5 write;
      paddr <= #0.5 address;
      pwdata <= #0.5 data;
      @(posedge pclk);
      penable <= #0.5 1'b1;
      waited = 0;
      @(posedge pclk);
      while (pready !== 1'b1 && waited < 64) begin
        waited = waited + 1;
        @(posedge pclk);
      end
      read_data = prdata;
      psel <= #0.5 1'b0;
      penable <= #0.5 1'b0;
      pwrite <= #0.5 1'bx;
      paddr <= #0.5 12'hxxx;
      pwdata <= #0.5 32'hxxxx_xxxx;
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    checking = 0;
    unknown_cycles = 0;
    id_errors = 0;
    config_errors = 0;
    if (!$value$plusargs("expected_id=%h", expected_id)) begin
      $display("no +expected_id to read ID against");
      expected_id = 32'hxxxx_xxxx;
      id_errors = 1;
    end
    cycles = 0;
    rst_n = 1'b1;
    presetn = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 20'hxxxxx;
    band_valid = 1'b0;
    band0_data = 24'hxxxxxx;
    band1_data = 24'hxxxxxx;
    band2_data = 24'hxxxxxx;
    band3_data = 24'hxxxxxx;
    rd_ready = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'bx;
    paddr = 12'hxxx;
    pwdata = 32'hxxxx_xxxx;

    // both resets at their minimum lengths: 10 clk and 4 pclk cycles
    #1.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(10 * 8.695);
    checking = 1;
    presetn = 1'b1;
    rst_n = 1'b1;

    // reads and writes while the stream runs
    repeat (20) @(posedge clk);
    apb_access(1'b0, 12'h000, 32'h0);
    if (read_data !== expected_id) begin
      $display("ID read gave %h, not %h", read_data, expected_id);
      id_errors = id_errors + 1;
    end
    check_config("after the first reset");
    apb_access(1'b1, 12'h020, 32'd40);
    apb_access(1'b1, 12'h004, 32'h1);
    apb_access(1'b0, 12'h008, 32'h0);
    apb_access(1'b0, 12'h800, 32'h0);
    repeat (400) @(posedge clk);

    // PULSE_OFF written 1, then both resets again, which must clear it where the bit exists
    apb_access(1'b1, 12'h010, 32'h10);
    apb_access(1'b0, 12'h010, 32'h0);
    $display("TRIG_CONFIG after writing 00000010: %h", read_data);
    repeat (4) @(posedge clk);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(10 * 8.695);
    presetn = 1'b1;
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    check_config("after the second reset");

    $display("checked %0d clk cycles, %0d with an unknown control output", cycles, unknown_cycles);
    if (unknown_cycles == 0 && id_errors == 0 && config_errors == 0) $display("RESET KNOWN PASS");
    else $display("RESET KNOWN FAIL");
    $finish;
  end

endmodule
