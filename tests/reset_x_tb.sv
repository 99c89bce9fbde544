// Four-state reset test of pme from an all-X start
`timescale 1ns / 1ps

module pme_reset_x_tb;

    localparam real CLK_PERIOD = 0.943;
    localparam real HCLK_PERIOD = 2.5;
    localparam real RESET_START = 1.0;
    localparam int RESET_CLK_EDGES = 12;
    localparam int RESET_HCLK_EDGES = 6;
    localparam int SLICE_WIDTH = 16;
    localparam int SLICE_HEIGHT = 4;
    localparam int BLOCKS = (SLICE_WIDTH / 8) * (SLICE_HEIGHT / 2);
    localparam int NEIGHBOR_EDGE = 2;
    localparam int STRAY_EDGE = 10;
    localparam logic [31:0] ERRORS_NBR_EXTRA = 32'h8;
    localparam int MAX_REPORTS = 12;
    localparam real WATCHDOG_NS = 20000.0;

    localparam logic [11:0] ADDR_CTRL = 12'h000;
    localparam logic [11:0] ADDR_APPLY = 12'h004;
    localparam logic [11:0] ADDR_SLICE_W = 12'h008;
    localparam logic [11:0] ADDR_SLICE_H = 12'h00C;
    localparam logic [11:0] ADDR_LAMBDA = 12'h010;
    localparam logic [11:0] ADDR_THRESH = 12'h014;
    localparam logic [11:0] ADDR_QSTEP = 12'h018;
    localparam logic [11:0] ADDR_STATUS = 12'h020;
    localparam logic [11:0] ADDR_ERRORS = 12'h024;
    localparam logic [1:0] TRANS_IDLE = 2'b00;
    localparam logic [1:0] TRANS_NONSEQ = 2'b10;
    localparam logic [2:0] SIZE_WORD = 3'b010;

    // Every input starts unknown and stays so until reset is asserted. Data inputs are also
    // unknown whenever their valid is low, so that no control output can depend on them.
    logic         clk;
    logic         rst_n;
    logic         hclk;
    logic         hresetn;
    logic         pix_valid;
    wire          pix_ready;
    logic [29:0]  pix_data;
    logic         pix_sos;
    wire          blk_valid;
    wire          blk_first;
    wire  [479:0] blk_data;
    logic         nbr_valid;
    logic [19:0]  nbr_cost;
    wire          mode_valid;
    wire          mode_pattern;
    wire          fifo_valid;
    logic         fifo_ready;
    wire  [191:0] fifo_data;
    wire  [7:0]   fifo_bits;
    logic         ahb_hsel;
    logic [11:0]  ahb_haddr;
    logic [1:0]   ahb_htrans;
    logic         ahb_hwrite;
    logic [2:0]   ahb_hsize;
    logic [31:0]  ahb_hwdata;
    wire          ahb_hready;
    wire          ahb_hreadyout;
    wire  [31:0]  ahb_hrdata;
    wire          ahb_hresp;
    logic         scan_en;
    logic         test_mode;
    logic [15:0]  scan_in;
    wire  [15:0]  scan_out;

    pme dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .pix_valid     (pix_valid),
        .pix_ready     (pix_ready),
        .pix_data      (pix_data),
        .pix_sos       (pix_sos),
        .blk_valid     (blk_valid),
        .blk_first     (blk_first),
        .blk_data      (blk_data),
        .nbr_valid     (nbr_valid),
        .nbr_cost      (nbr_cost),
        .mode_valid    (mode_valid),
        .mode_pattern  (mode_pattern),
        .fifo_valid    (fifo_valid),
        .fifo_ready    (fifo_ready),
        .fifo_data     (fifo_data),
        .fifo_bits     (fifo_bits),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hresp     (ahb_hresp),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // The slave is alone on the bus.
    assign ahb_hready = ahb_hreadyout;

    int errors = 0;

    task automatic fail(input string text);
        errors++;
        if (errors <= MAX_REPORTS) begin
            $display("t=%0.3f ns: %s", $realtime, text);
        end
    endtask

    // Clocks
    // Both start unknown and run from the moment reset is asserted, hclk out of phase with clk.
    initial begin
        #(RESET_START);
        clk = 1'b0;
        forever begin
            #(CLK_PERIOD / 2.0) clk = 1'b1;
            #(CLK_PERIOD / 2.0) clk = 1'b0;
        end
    end

    initial begin
        #(RESET_START);
        hclk = 1'b0;
        #(HCLK_PERIOD * 0.37);
        forever begin
            #(HCLK_PERIOD / 2.0) hclk = 1'b1;
            #(HCLK_PERIOD / 2.0) hclk = 1'b0;
        end
    end

    // Checks on clk
    // Checking starts at the second rising clk edge at which rst_n is low: what is sampled there
    // was loaded at the first edge in reset, where every synchronously reset register and every
    // clock gate with the reset in its enable has acted. It goes on at every rising edge to the end.
    int  clk_reset_edges = 0;
    bit  clk_checks = 1'b0;
    int  blocks_seen = 0;
    int  modes_seen = 0;
    int  wins_seen = 0;
    int  entries_seen = 0;

    always @(posedge clk) begin
        if (rst_n === 1'b0 && clk_reset_edges < 2) begin
            clk_reset_edges++;
            if (clk_reset_edges == 2) begin
                clk_checks = 1'b1;
                $display("t=%0.3f ns: clk checks start", $realtime);
            end
        end
        if (clk_checks) begin
            if ($isunknown({pix_ready, blk_valid, blk_first, mode_valid, mode_pattern, fifo_valid})) begin
                fail($sformatf("clk outputs unknown: pix_ready %b blk_valid %b blk_first %b mode_valid %b mode_pattern %b fifo_valid %b",
                               pix_ready, blk_valid, blk_first, mode_valid, mode_pattern, fifo_valid));
            end
            if (blk_valid === 1'b1) begin
                blocks_seen++;
                if ($isunknown(blk_data)) begin
                    fail($sformatf("blk_data unknown with blk_valid: %h", blk_data));
                end
            end
            if (mode_valid === 1'b1) begin
                modes_seen++;
                if (mode_pattern === 1'b1) wins_seen++;
            end
            if (fifo_valid === 1'b1) begin
                if ($isunknown({fifo_bits, fifo_data})) begin
                    fail($sformatf("FIFO head unknown with fifo_valid: bits %h data %h", fifo_bits, fifo_data));
                end
                if (fifo_ready === 1'b1) entries_seen++;
            end
        end
    end

    // Checks on hclk
    // The same rule holds on hclk, from the second rising hclk edge at which hresetn is low.
    // ahb_hrdata is checked at the edge that ends each read data phase.
    int  hclk_reset_edges = 0;
    bit  hclk_checks = 1'b0;
    bit  read_phase_ends = 1'b0;
    int  reads_checked = 0;

    always @(posedge hclk) begin
        if (hresetn === 1'b0 && hclk_reset_edges < 2) begin
            hclk_reset_edges++;
            if (hclk_reset_edges == 2) begin
                hclk_checks = 1'b1;
                $display("t=%0.3f ns: hclk checks start", $realtime);
            end
        end
        if (hclk_checks) begin
            if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
                fail($sformatf("AHB outputs unknown: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
            end
            if (read_phase_ends) begin
                reads_checked++;
                if ($isunknown(ahb_hrdata)) begin
                    fail($sformatf("ahb_hrdata unknown at the end of a read: %h", ahb_hrdata));
                end
            end
        end
    end

    // The four handshake outputs are gated by the synchronized reset, so they must be 0 just
    // after rst_n falls, before any clock edge.
    task automatic check_handshake_low();
        #(0.1);
        if ({pix_ready, blk_valid, mode_valid, fifo_valid} !== 4'b0000) begin
            fail($sformatf("handshake outputs %b just after rst_n fell, expected 0000",
                           {pix_ready, blk_valid, mode_valid, fifo_valid}));
        end
    endtask

    // AHB-Lite master
    task automatic ahb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                output logic [31:0] rdata);
        @(posedge hclk);
        #(HCLK_PERIOD / 4.0);
        ahb_hsel = 1'b1;
        ahb_haddr = addr;
        ahb_htrans = TRANS_NONSEQ;
        ahb_hwrite = write;
        ahb_hsize = SIZE_WORD;
        @(posedge hclk);
        #(HCLK_PERIOD / 4.0);
        ahb_hsel = 1'b0;
        ahb_haddr = 'x;
        ahb_htrans = TRANS_IDLE;
        ahb_hwrite = 1'bx;
        ahb_hsize = 'x;
        ahb_hwdata = write ? wdata : 'x;
        read_phase_ends = !write;
        @(posedge hclk);
        rdata = ahb_hrdata;
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
            fail($sformatf("%s %03h: no OKAY (hreadyout %b hresp %b)", write ? "write" : "read", addr, ahb_hreadyout,
                           ahb_hresp));
        end
        #(HCLK_PERIOD / 4.0);
        read_phase_ends = 1'b0;
        ahb_hwdata = 'x;
    endtask

    task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
        logic [31:0] unused;
        ahb_transfer(1'b1, addr, data, unused);
    endtask

    // Pixels and neighbor costs
    // Pixels go on the port a quarter period after the edge, the next one once the current one
    // is taken. Every even block gets a neighbor cost that pattern mode always beats and every
    // odd block a cost of 0, which it never beats.
    int   pixel_next = 0;
    bit   streaming = 1'b0;
    int   neighbor_block = 0;
    int   neighbor_edge = 0;

    function automatic logic [29:0] pixel_value(input int index);
        int x = index % SLICE_WIDTH;
        int y = index / SLICE_WIDTH;
        return {10'(x * 61 + y * 7), 10'(x * 13 + 300), 10'((x / 4) * 200 + y * 90)};
    endfunction

    always @(posedge clk) begin
        bit taken;
        taken = pix_valid === 1'b1 && pix_ready === 1'b1;
        if (blk_valid === 1'b1) begin
            neighbor_edge = 1;
        end else if (neighbor_edge != 0) begin
            neighbor_edge = neighbor_edge >= 15 ? 0 : neighbor_edge + 1;
        end

        #(CLK_PERIOD / 4.0);
        if (streaming) begin
            if (taken) pixel_next++;
            if (pixel_next < SLICE_WIDTH * SLICE_HEIGHT) begin
                pix_valid = 1'b1;
                pix_data = pixel_value(pixel_next);
                pix_sos = pixel_next == 0;
            end else begin
                pix_valid = 1'b0;
                pix_data = 'x;
                pix_sos = 1'bx;
            end
        end
        if (neighbor_edge == NEIGHBOR_EDGE) begin
            nbr_valid = 1'b1;
            nbr_cost = neighbor_block % 2 == 0 ? 20'hFFFFE : 20'd0;
            neighbor_block++;
        end else if (nbr_valid === 1'b1) begin
            nbr_valid = 1'b0;
            nbr_cost = 'x;
        end
    end

    // Run
    initial begin
        logic [31:0] status;
        bit x_start;

        #(RESET_START / 2.0);
        x_start = $isunknown(dut.u_reset_sync.stage2) && $isunknown(blk_first) && $isunknown(mode_pattern);
        $display("t=%0.3f ns: start state rst_n sync %b, blk_first %b, mode_pattern %b", $realtime,
                 dut.u_reset_sync.stage2, blk_first, mode_pattern);
        if (!x_start) begin
            fail("design not unknown before reset, so the run would prove nothing");
        end

        // reset asserted
        #(RESET_START / 2.0);
        rst_n = 1'b0;
        hresetn = 1'b0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = '0;
        pix_valid = 1'b0;
        nbr_valid = 1'b0;
        fifo_ready = 1'b1;
        ahb_hsel = 1'b0;
        ahb_htrans = TRANS_IDLE;
        fork
            check_handshake_low();
            begin
                // The response flops take their reset at the first hclk edge with hresetn low.
                @(posedge hclk);
                #(0.1);
                if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
                    fail($sformatf("hreadyout %b hresp %b after the first hclk edge in reset, expected 1 and 0",
                                   ahb_hreadyout, ahb_hresp));
                end
            end
        join

        // hresetn is released a quarter period after an hclk edge and rst_n between clk edges.
        fork
            begin
                repeat (RESET_HCLK_EDGES) @(posedge hclk);
                #(HCLK_PERIOD / 4.0);
                hresetn = 1'b1;
            end
            begin
                repeat (RESET_CLK_EDGES) @(posedge clk);
                #(CLK_PERIOD * 0.37);
                rst_n = 1'b1;
            end
        join

        // A stray neighbor cost before the first block belongs to no window, so it must raise
        // NBR_EXTRA and nothing unknown, whatever the block settings hold from power-up.
        // It is driven off the quarter period, where the neighbor driver below would take it back.
        repeat (STRAY_EDGE) @(posedge clk);
        #(CLK_PERIOD * 0.4);
        nbr_valid = 1'b1;
        nbr_cost = 20'd0;
        @(posedge clk);
        #(CLK_PERIOD * 0.4);
        nbr_valid = 1'b0;
        nbr_cost = 'x;
        repeat (40) @(posedge hclk);
        ahb_transfer(1'b0, ADDR_ERRORS, '0, status);
        if (status !== ERRORS_NBR_EXTRA) begin
            fail($sformatf("ERRORS reads %h after a stray nbr_valid, expected %h", status, ERRORS_NBR_EXTRA));
        end
        ahb_write(ADDR_ERRORS, ERRORS_NBR_EXTRA);
        repeat (40) @(posedge hclk);
        ahb_transfer(1'b0, ADDR_ERRORS, '0, status);
        if (status !== 32'd0) begin
            fail($sformatf("ERRORS reads %h after NBR_EXTRA was cleared, expected 0", status));
        end

        // configuration
        ahb_write(ADDR_SLICE_W, SLICE_WIDTH / 8 - 1);
        ahb_write(ADDR_SLICE_H, SLICE_HEIGHT / 2 - 1);
        ahb_write(ADDR_LAMBDA, 32'd20);
        ahb_write(ADDR_THRESH, 32'd40);
        ahb_write(ADDR_QSTEP, 32'd2);
        ahb_write(ADDR_CTRL, 32'd1);
        ahb_write(ADDR_APPLY, 32'd1);
        for (int attempt = 0; attempt < 100; attempt++) begin
            ahb_transfer(1'b0, ADDR_STATUS, '0, status);
            if (status[0] === 1'b1 && status[2] === 1'b0) break;
        end
        if (status[0] !== 1'b1) begin
            fail($sformatf("STATUS %h: the core never reported itself configured", status));
        end

        // one slice
        streaming = 1'b1;
        fork
            begin
                wait (modes_seen >= BLOCKS && entries_seen >= wins_seen);
                repeat (40) @(posedge clk);
            end
            begin
                #(WATCHDOG_NS);
                fail($sformatf("time-out: %0d pixels, %0d blocks, %0d modes, %0d FIFO entries", pixel_next, blocks_seen,
                               modes_seen, entries_seen));
            end
        join_any
        disable fork;

        // Every neighbor cost landed in its window and the slice started on its pix_sos pixel once the
        // last snapshot has crossed, which takes at most 32 hclk cycles.
        repeat (40) @(posedge hclk);
        ahb_transfer(1'b0, ADDR_ERRORS, '0, status);
        if (status !== 32'd0) begin
            fail($sformatf("ERRORS reads %h after the slice, expected 0", status));
        end

        $display("%0d pixels, %0d blocks, %0d modes (%0d pattern wins), %0d FIFO entries, %0d AHB reads checked",
                 pixel_next, blocks_seen, modes_seen, wins_seen, entries_seen, reads_checked);
        if (!clk_checks || !hclk_checks) fail("reset never reached the point where checking starts");
        if (blocks_seen < 1) fail("no block came out");
        if (modes_seen < 1) fail("no mode came out");
        if (entries_seen < 1) fail("no FIFO entry came out");

        if (errors == 0) begin
            $display("RESET-X PASS");
            $finish;
        end
        $display("RESET-X FAIL (%0d errors)", errors);
        $fatal(1, "reset check failed");
    end

endmodule
