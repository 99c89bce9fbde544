// Sixteen line-store macros, named u_ram_l<line>_b<bank>_p<buffer>

module pme_line_store (
    input  wire clk
);

    pme_line_ram u_ram_l0_b0_p0 (.clk(clk));
    pme_line_ram u_ram_l0_b0_p1 (.clk(clk));
    pme_line_ram u_ram_l0_b1_p0 (.clk(clk));
    pme_line_ram u_ram_l0_b1_p1 (.clk(clk));
    pme_line_ram u_ram_l0_b2_p0 (.clk(clk));
    pme_line_ram u_ram_l0_b2_p1 (.clk(clk));
    pme_line_ram u_ram_l0_b3_p0 (.clk(clk));
    pme_line_ram u_ram_l0_b3_p1 (.clk(clk));
    pme_line_ram u_ram_l1_b0_p0 (.clk(clk));
    pme_line_ram u_ram_l1_b0_p1 (.clk(clk));
    pme_line_ram u_ram_l1_b1_p0 (.clk(clk));
    pme_line_ram u_ram_l1_b1_p1 (.clk(clk));
    pme_line_ram u_ram_l1_b2_p0 (.clk(clk));
    pme_line_ram u_ram_l1_b2_p1 (.clk(clk));
    pme_line_ram u_ram_l1_b3_p0 (.clk(clk));
    pme_line_ram u_ram_l1_b3_p1 (.clk(clk));

endmodule
