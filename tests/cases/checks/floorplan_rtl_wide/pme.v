// Hierarchy of the floorplan check's test layout: macro paths and one synchronizer

module pme (
    input  wire clk,
    input  wire d
);

    pme_line_store u_line_store (.clk(clk));
    pme_fifo u_fifo (.clk(clk));
    pme_sync2 u_sync (.clk(clk), .d(d));

endmodule
