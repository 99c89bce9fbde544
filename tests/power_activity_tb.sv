// Top-level testbench around pme_tb that writes the block's switching activity as SAIF
`timescale 1ns / 1ps

module pme_power_activity_tb;

    pme_tb bench ();

    string saif_file = "activity.saif";

    initial begin
        void'($value$plusargs("saif=%s", saif_file));
        $dumpfile(saif_file);
        $dumpvars(0, bench.dut);
    end

endmodule
