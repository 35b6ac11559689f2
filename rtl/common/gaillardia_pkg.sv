// Shared sizes of the trigger and reconstruction engine.
package gaillardia_pkg;

  // FIR size, chosen at the first synthesis (allowed 3 to 6)
  localparam int TAPS_PER_PHASE = 4;

  localparam int SAMPLE_WIDTH = 12;
  localparam int FP_WIDTH = 16;
  localparam int COEFF_WIDTH = 16;
  localparam int SHORT_COEFF_WIDTH = 8;
  localparam int DEPTH_WIDTH = 9;

endpackage
