// One wide line-store macro

module pme_line_ram_wide (
    input  wire clk
);

    fakeram7_256x256 u_macro (.clk(clk));

endmodule
