// Trigger and reconstruction engine: four band partitions, band sums, triggers and acquisition buffer.
module gaillardia_trg
  import gaillardia_pkg::*;
(
  // WEST: band inputs
  input  logic        band_valid,
  input  logic [23:0] band0_data,
  input  logic [23:0] band1_data,
  input  logic [23:0] band2_data,
  input  logic [23:0] band3_data,

  // EAST: reconstructed stream and trigger
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        trig_pulse,
  output logic [1:0]  trig_sample,

  // NORTH: readout port
  output logic        rd_valid,
  output logic [63:0] rd_data,
  input  logic        rd_ready,

  // SOUTH: APB
  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // SOUTH: clock, reset and test
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out        // tied low until scan insertion
);

endmodule
