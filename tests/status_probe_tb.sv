// Status crossing probe: the testbench's runs with a check on every snapshot that the register file loads
`timescale 1ns / 1ps

module pme_status_probe_tb;

    localparam real HCLK_PERIOD = 2.5;
    localparam real STABLE_NS = 2.0 * HCLK_PERIOD;
    localparam int MAX_REPORTS = 6;
    localparam string STATUS_RUN = "status_crossing";

    pme_tb bench ();

    // snapshot changes
    real last_change = 0.0;
    bit  change_in_core_reset = 1'b0;

    always @(bench.dut.u_status_cdc.snapshot) begin
        last_change = $realtime;
        change_in_core_reset = bench.dut.u_status_cdc.rst !== 1'b0;
    end

    // resets, counted in hclk edges
    int hclk_edges = 0;
    int fabric_low_edge = -1;
    int core_release_edge = -1;

    always @(posedge bench.hclk) begin
        hclk_edges++;
        if (bench.hresetn !== 1'b1) begin
            fabric_low_edge = hclk_edges;
        end
    end

    always @(posedge bench.rst_n) begin
        core_release_edge = hclk_edges;
    end

    // The register file loads at an hclk edge where hresetn and snap_valid are high. The data must
    // have been stable for two hclk periods by then. A load too early is put down to the core reset
    // if the snapshot changed during one, else to the later of the last fabric reset and the last
    // core reset, because a handshake that a reset put out of step can go on loading early.
    int loads = 0;
    int core_faults = 0;
    int fabric_faults = 0;
    int other_faults = 0;

    always @(posedge bench.hclk) begin
        real age;
        string cause;
        string detail;
        int count;
        if (bench.dut.u_regfile.hresetn === 1'b1 && bench.dut.u_regfile.snap_valid === 1'b1) begin
            loads++;
            age = $realtime - last_change;
            if (age < STABLE_NS) begin
                if (change_in_core_reset || bench.rst_n !== 1'b1) begin
                    cause = "core reset";
                    detail = change_in_core_reset ? "changed while the core was in reset" : "rst_n low";
                    core_faults++;
                    count = core_faults;
                end else if (fabric_low_edge >= 0 && fabric_low_edge >= core_release_edge) begin
                    cause = "fabric reset";
                    detail = $sformatf("hresetn low %0d hclk edges before", hclk_edges - fabric_low_edge);
                    fabric_faults++;
                    count = fabric_faults;
                end else if (core_release_edge >= 0) begin
                    cause = "core reset";
                    detail = $sformatf("rst_n released %0d hclk edges before", hclk_edges - core_release_edge);
                    core_faults++;
                    count = core_faults;
                end else begin
                    cause = "no reset";
                    detail = "no reset before it";
                    other_faults++;
                    count = other_faults;
                end
                if (count <= MAX_REPORTS) begin
                    $error("STATUS PROBE FAIL (%s): run %s, t=%0.3f ns: the register file loads a snapshot %0.3f ns after it changed, %0.3f ns needed, %s",
                           cause, bench.test_name, $realtime, age, STABLE_NS, detail);
                end
            end
        end
    end

    // Handshake phase at each reset of the status run, from the request (clk) and the
    // acknowledge (hclk): 0 request out, 1 acknowledged, 2 request withdrawn, 3 idle
    int core_phases [0:3] = '{0, 0, 0, 0};
    int fabric_phases [0:3] = '{0, 0, 0, 0};

    function automatic int phase();
        case ({bench.dut.u_status_cdc.req, bench.dut.u_status_cdc.ack})
            2'b10: return 0;
            2'b11: return 1;
            2'b01: return 2;
            default: return 3;
        endcase
    endfunction

    always @(negedge bench.rst_n) begin
        if (bench.test_name == STATUS_RUN) begin
            core_phases[phase()]++;
        end
    end

    // hresetn and the hclk flops change only after a rising edge, so at the falling edge they show
    // what the next rising edge samples.
    int fabric_acknowledged = 0;

    always @(negedge bench.hclk) begin
        if (bench.test_name == STATUS_RUN && bench.powered && bench.hresetn === 1'b0) begin
            fabric_phases[phase()]++;
            if (bench.dut.u_status_cdc.ack === 1'b1 && bench.dut.u_status_cdc.req_sync === 1'b1) begin
                fabric_acknowledged++;
            end
        end
    end

    final begin
        int faults;
        faults = core_faults + fabric_faults + other_faults;
        $display("status probe: %0d snapshot loads, %0d too early (%0d core reset, %0d fabric reset, %0d no reset)", loads,
                 faults, core_faults, fabric_faults, other_faults);
        $display("status probe: core resets by phase (out, acknowledged, withdrawn, idle): %0d %0d %0d %0d",
                 core_phases[0], core_phases[1], core_phases[2], core_phases[3]);
        $display("status probe: fabric reset edges by phase: %0d %0d %0d %0d, %0d with the acknowledge and the request high",
                 fabric_phases[0], fabric_phases[1], fabric_phases[2], fabric_phases[3], fabric_acknowledged);
        if (loads == 0) begin
            $display("STATUS PROBE FAIL: no snapshot loads");
        end else if (core_phases[0] == 0 || core_phases[1] == 0 || core_phases[2] == 0 || core_phases[3] == 0) begin
            $display("STATUS PROBE FAIL: the core resets of run %s miss a phase of the handshake", STATUS_RUN);
        end else if (fabric_acknowledged == 0) begin
            $display("STATUS PROBE FAIL: no fabric reset of run %s in the acknowledge phase", STATUS_RUN);
        end else if (faults != 0) begin
            $display("STATUS PROBE FAIL: %0d snapshot loads too early", faults);
        end else begin
            $display("STATUS PROBE PASS");
        end
    end

endmodule
