// Two FIFO macros

module pme_fifo (
    input  wire clk
);

    pme_fifo_ram u_ram_0 (.clk(clk));
    pme_fifo_ram u_ram_1 (.clk(clk));

endmodule
