// Simulation model of the 64 x 256 FIFO SRAM: single port, read-first,
// read data held while ce_in is low

`timescale 1ps/1ps

module fakeram7_64x256 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    output reg [255:0] rd_out;
    input      [5:0]   addr_in;
    input              we_in;
    input      [255:0] wd_in;
    input              clk;
    input              ce_in;

    reg [255:0] mem [0:63];

    // Outside shift mode the macro's clock gate passes only edges with ce_in
    // high, so any other edge means the gate is open.
    always @(posedge clk) begin
        if (ce_in === 1'b0 && !pme_sim_pkg::shift_mode) begin
            $fatal(1, "%m: clock edge with ce_in low outside shift mode");
        end
    end

    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= mem[addr_in];
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
        end
    end

endmodule
