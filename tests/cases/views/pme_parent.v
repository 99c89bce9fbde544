// Smallest parent of the hardened pme: every block pin wired to a parent port of the same name

module pme_parent (clk, rst_n, hclk, hresetn, scan_en, test_mode, scan_in, scan_out,
                   pix_valid, pix_ready, pix_sos, pix_data, blk_valid, blk_first, blk_data,
                   nbr_valid, nbr_cost, mode_valid, mode_pattern, fifo_valid, fifo_ready, fifo_bits, fifo_data,
                   ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready,
                   ahb_hreadyout, ahb_hresp, ahb_hrdata);
  input clk;
  input rst_n;
  input hclk;
  input hresetn;
  input scan_en;
  input test_mode;
  input [15:0] scan_in;
  output [15:0] scan_out;
  input pix_valid;
  output pix_ready;
  input pix_sos;
  input [29:0] pix_data;
  output blk_valid;
  output blk_first;
  output [479:0] blk_data;
  input nbr_valid;
  input [19:0] nbr_cost;
  output mode_valid;
  output mode_pattern;
  output fifo_valid;
  input fifo_ready;
  output [7:0] fifo_bits;
  output [191:0] fifo_data;
  input ahb_hsel;
  input [11:0] ahb_haddr;
  input [1:0] ahb_htrans;
  input ahb_hwrite;
  input [2:0] ahb_hsize;
  input [31:0] ahb_hwdata;
  input ahb_hready;
  output ahb_hreadyout;
  output ahb_hresp;
  output [31:0] ahb_hrdata;

  pme u_pme (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_sos(pix_sos),
    .pix_data(pix_data),
    .blk_valid(blk_valid),
    .blk_first(blk_first),
    .blk_data(blk_data),
    .nbr_valid(nbr_valid),
    .nbr_cost(nbr_cost),
    .mode_valid(mode_valid),
    .mode_pattern(mode_pattern),
    .fifo_valid(fifo_valid),
    .fifo_ready(fifo_ready),
    .fifo_bits(fifo_bits),
    .fifo_data(fifo_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata)
  );
endmodule
