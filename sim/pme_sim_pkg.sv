// Simulation-only hooks shared by the macro models and the testbench

`timescale 1ps/1ps

package pme_sim_pkg;

    // Time in ps of the latest line-store read edge (0 before the first read)
    realtime last_line_read_time;

    // Set by a scan shift simulation, in which the clock gates pass every edge
    bit shift_mode;

endpackage
