// One FIFO macro

module pme_fifo_ram (
    input  wire clk
);

    fakeram7_64x256 u_macro (.clk(clk));

endmodule
