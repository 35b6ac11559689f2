// Configuration registers of one band: depth, coefficients, status and their read port.
module band_config
  import gaillardia_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 access,
  input  logic                                 write,
  input  logic [7:0]                           address,
  input  logic [15:0]                          write_data,
  input  logic [8:0]                           depth_active,
  input  logic                                 primed,
  input  logic [1:0]                           band,
  output logic [8:0]                           depth_next,
  output logic [3:0][TAPS_PER_PHASE-1:0][15:0] fir_coefficients,   // radix-4 form
  output logic [3:0][3:0][7:0]                 short_coefficients,
  output logic [15:0]                          read_data
);

  localparam logic [7:0] DEPTH = 8'h00;
  localparam logic [7:0] DEPTH_ACTIVE = 8'h01;
  localparam logic [7:0] BAND_STATUS = 8'h02;
  localparam logic [2:0] FIR_PAGE = 3'b010;       // 0x40 + 8p + j
  localparam logic [3:0] SHORT_PAGE = 4'b0110;    // 0x60 + 4p + j

  logic        write_strobe;
  logic        read_strobe;
  logic        depth_clk;
  logic        read_clk;
  logic [15:0] read_value;

  assign write_strobe = access & write;
  assign read_strobe = access & ~write;

  // DEPTH
  clock_gate u_depth_gate (
    .clk         (clk),
    .enable      (write_strobe && address == DEPTH),
    .test_enable (scan_en),
    .gated_clk   (depth_clk)
  );

  // A depth above 256 is stored as 256
  always_ff @(posedge depth_clk or negedge rst_n) begin
    if (!rst_n) begin
      depth_next <= '0;
    end else if (write_data[8] && write_data[7:0] != 8'd0) begin
      depth_next <= 9'd256;
    end else begin
      depth_next <= write_data[8:0];
    end
  end

  // FIR COEFFICIENTS
  // Each FIR coefficient is held in radix-4 form, with bit 2k+1 the sign of digit k and bit 2k set when the digit
  // is +-1, so the FIR decodes no coefficient in its product stage. The form is its own inverse.
  function automatic logic [15:0] radix4_form(logic [15:0] value);
    return value ^ ({value[14:0], 1'b0} & 16'h5555);
  endfunction

  for (genvar phase = 0; phase < 4; phase++) begin : g_fir_phase
    for (genvar tap = 0; tap < TAPS_PER_PHASE; tap++) begin : g_fir_tap
      localparam logic [15:0] RESET_VALUE = radix4_form(tap == 0 ? 16'd32767 : 16'd0);

      logic        coefficient_clk;
      logic [15:0] coefficient;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (write_strobe && address == {FIR_PAGE, 2'(phase), 3'(tap)}),
        .test_enable (scan_en),
        .gated_clk   (coefficient_clk)
      );

      always_ff @(posedge coefficient_clk or negedge rst_n) begin
        if (!rst_n) begin
          coefficient <= RESET_VALUE;
        end else begin
          coefficient <= radix4_form(write_data);
        end
      end

      assign fir_coefficients[phase][tap] = coefficient;
    end
  end

  // SHORT FILTER COEFFICIENTS
  for (genvar phase = 0; phase < 4; phase++) begin : g_short_phase
    for (genvar tap = 0; tap < 4; tap++) begin : g_short_tap
      localparam logic [7:0] RESET_VALUE = tap == 0 ? 8'd127 : 8'd0;

      logic       coefficient_clk;
      logic [7:0] coefficient;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (write_strobe && address == {SHORT_PAGE, 2'(phase), 2'(tap)}),
        .test_enable (scan_en),
        .gated_clk   (coefficient_clk)
      );

      always_ff @(posedge coefficient_clk or negedge rst_n) begin
        if (!rst_n) begin
          coefficient <= RESET_VALUE;
        end else begin
          coefficient <= write_data[7:0];
        end
      end

      assign short_coefficients[phase][tap] = coefficient;
    end
  end

  // READ PORT
  always_comb begin
    read_value = '0;
    if (address == DEPTH) begin
      read_value = 16'(depth_next);
    end else if (address == DEPTH_ACTIVE) begin
      read_value = 16'(depth_active);
    end else if (address == BAND_STATUS) begin
      read_value = {13'd0, band, primed};
    end else if (address[7:5] == FIR_PAGE) begin
      for (int tap = 0; tap < TAPS_PER_PHASE; tap++) begin
        if (address[2:0] == 3'(tap)) begin
          read_value = radix4_form(fir_coefficients[address[4:3]][tap]);
        end
      end
    end else if (address[7:4] == SHORT_PAGE) begin
      read_value = 16'(short_coefficients[address[3:2]][address[1:0]]);
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_strobe),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= read_value;
    end
  end

endmodule
