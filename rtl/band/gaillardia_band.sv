// Band partition: deskew, band restoration and crossover filters for one band.
module gaillardia_band
  import gaillardia_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,          // already synchronized by the top
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,       // tied low until scan insertion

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

endmodule
