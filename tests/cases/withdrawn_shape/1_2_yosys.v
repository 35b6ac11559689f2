module acquisition_bank (clk, enable, write, addr, write_data, read_data);
  input clk;
  input enable;
  input write;
  input [9:0] addr;
  input [63:0] write_data;
  output [63:0] read_data;

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(enable),
    .A_WEN(write),
    .A_REN(~write),
    .A_ADDR(addr),
    .A_DIN(write_data),
    .A_DOUT(read_data)
  );
endmodule
