// Edge trigger with hysteresis, four samples per line.
module edge_trigger (
  input  logic       clk,
  input  logic       top_rst_n,

  input  logic       line_valid,
  input  logic [3:0] level_hit,       // at or past the level on the armed slope
  input  logic [3:0] rearm_hit,       // beyond the hysteresis band

  output logic [3:0] fire
);

  // FOUR-SAMPLE PREFIX

  logic       armed;
  logic [4:0] armed_before;           // state ahead of each sample, and after the line

  // A sample can never meet both conditions, because the hysteresis is unsigned
  assign armed_before[0] = armed;
  assign armed_before[1] = rearm_hit[0] | (armed & ~level_hit[0]);
  assign armed_before[2] = rearm_hit[1] | (rearm_hit[0] & ~level_hit[1]) | (armed & ~|level_hit[1:0]);
  assign armed_before[3] = rearm_hit[2] | (rearm_hit[1] & ~level_hit[2]) | (rearm_hit[0] & ~|level_hit[2:1])
                         | (armed & ~|level_hit[2:0]);
  assign armed_before[4] = rearm_hit[3] | (rearm_hit[2] & ~level_hit[3]) | (rearm_hit[1] & ~|level_hit[3:2])
                         | (rearm_hit[0] & ~|level_hit[3:1]) | (armed & ~|level_hit[3:0]);

  assign fire = armed_before[3:0] & level_hit;

  // STATE

  always_ff @(posedge clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      armed <= 1'b0;
    end else if (line_valid) begin
      armed <= armed_before[4];
    end
  end

endmodule
