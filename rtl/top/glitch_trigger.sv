// Glitch trigger: a pulse shorter than the programmed width, four samples per line.
module glitch_trigger (
  input  logic        clk,
  input  logic        top_rst_n,
  input  logic        scan_en,

  input  logic        line_valid,
  input  logic [3:0]  in_pulse,          // sample inside a pulse
  input  logic [15:0] glitch_width,

  output logic [3:0]  fire
);

  logic [15:0] run;                    // samples of the current pulse, saturating

  // RUN CARRIED FROM EARLIER LINES

  // The run reaching sample k without a break in this line is run + k, so compare its margin to the width once
  logic [16:0] margin;
  logic [3:0]  carried_short;          // run + k is below the width

  assign margin = {1'b0, glitch_width} - {1'b0, run};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      carried_short[k] = ~margin[16] && margin[15:0] > 16'(k);
    end
  end

  // FIRE PER SAMPLE

  logic width_above_1;
  logic width_above_2;
  logic run_nonzero;

  assign width_above_1 = glitch_width > 16'd1;
  assign width_above_2 = glitch_width > 16'd2;
  assign run_nonzero = run != 16'd0;

  always_comb begin
    fire[0] = ~in_pulse[0] & run_nonzero & carried_short[0];
    fire[1] = ~in_pulse[1] & in_pulse[0] & carried_short[1];
    fire[2] = ~in_pulse[2] & in_pulse[1] & (in_pulse[0] ? carried_short[2] : width_above_1);
    fire[3] = ~in_pulse[3] & in_pulse[2] & (in_pulse[1] ? (in_pulse[0] ? carried_short[3] : width_above_2) : width_above_1);
  end

  // RUN COUNTER

  logic [15:0] run_next;
  logic        run_clk;

  always_comb begin
    if (!in_pulse[3]) begin
      run_next = 16'd0;
    end else if (!in_pulse[2]) begin
      run_next = 16'd1;
    end else if (!in_pulse[1]) begin
      run_next = 16'd2;
    end else if (!in_pulse[0]) begin
      run_next = 16'd3;
    end else if (run[15:2] == 14'h3fff) begin
      run_next = 16'hffff;
    end else begin
      run_next = run + 16'd4;
    end
  end

  clock_gate u_run_gate (
    .clk         (clk),
    .enable      (line_valid),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  always_ff @(posedge run_clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      run <= 16'd0;
    end else begin
      run <= run_next;
    end
  end

endmodule
