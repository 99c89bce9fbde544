// One line-store macro

module pme_line_ram (
    input  wire clk
);

    fakeram_256x64 u_macro (.clk(clk));

endmodule
