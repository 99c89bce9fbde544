// Four wide line-store macros, named u_ram_l<line>_p<buffer>

module pme_line_store (
    input  wire clk
);

    pme_line_ram_wide u_ram_l0_p0 (.clk(clk));
    pme_line_ram_wide u_ram_l0_p1 (.clk(clk));
    pme_line_ram_wide u_ram_l1_p0 (.clk(clk));
    pme_line_ram_wide u_ram_l1_p1 (.clk(clk));

endmodule
