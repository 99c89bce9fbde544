// Wide line store with one line position still on a 256x64 bank

module pme_line_ram_wide (clk, ce, we, addr, wdata, rdata);
  input clk;
  input ce;
  input we;
  input [7:0] addr;
  input [255:0] wdata;
  output [255:0] rdata;

  fakeram7_256x256 \u_macro  (
    .clk(clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );
endmodule

module pme_line_ram_bank (clk, ce, we, addr, wdata, rdata);
  input clk;
  input ce;
  input we;
  input [7:0] addr;
  input [63:0] wdata;
  output [63:0] rdata;

  fakeram_256x64 \u_macro  (
    .clk(clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );
endmodule
