// Shared sizes of the trigger and reconstruction engine.
package gaillardia_pkg;

  // FIR size, chosen at the first synthesis (allowed 3 to 6)
  localparam int TAPS_PER_PHASE = 3;

  localparam int SAMPLE_WIDTH = 12;

endpackage
