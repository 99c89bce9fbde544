// Simulation model of the wide-word derivative's 256 x 256 line-store SRAM:
// single port, read-first, read data held while ce_in is low. Every read
// also stamps its edge time in pme_sim_pkg for the read-to-bus measurement.

`timescale 1ps/1ps

module fakeram7_256x256 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    output reg [255:0] rd_out;
    input      [7:0]  addr_in;
    input             we_in;
    input      [255:0] wd_in;
    input             clk;
    input             ce_in;

    import pme_sim_pkg::last_line_read_time;

    reg [255:0] mem [0:255];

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
            end else begin
                last_line_read_time <= $realtime;
            end
        end
    end

endmodule
