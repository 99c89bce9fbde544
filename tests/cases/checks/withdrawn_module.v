// Blackbox of the withdrawn macro

module fakeram_256x128 (clk, ce_in, we_in, addr_in, wd_in, rd_out);
  input clk;
  input ce_in;
  input we_in;
  input [7:0] addr_in;
  input [127:0] wd_in;
  output [127:0] rd_out;
endmodule
