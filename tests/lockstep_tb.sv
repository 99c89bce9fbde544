// Lockstep bench: release 1.4's RTL (modules renamed reference_*) against the grade's RTL, or against
// the wide-word derivative's RTL with LOCKSTEP_DERIVATIVE defined, whose line-store accesses are
// compared with release 1.4's as well.
// Both take the same inputs, and every output port of the two is compared at every rising edge of
// clk and hclk and again once the edge has settled. Any difference, X against a value included, fails.
`timescale 1ns / 1ps

module pme_lockstep_tb;

    localparam real HCLK_PERIOD = 2.5;
    localparam real WATCHDOG_NS = 600000.0;
    localparam int  MAX_PIXELS = 262144;
    localparam int  MAX_TRANSFERS = 64;
    localparam int  MAX_REPORTS = 20;
    localparam int  STALL_LIMIT = 60000;
    localparam int  POLL_LIMIT = 400;

    localparam logic [11:0] ADDR_CTRL = 12'h000;
    localparam logic [11:0] ADDR_APPLY = 12'h004;
    localparam logic [11:0] ADDR_SLICE_W = 12'h008;
    localparam logic [11:0] ADDR_SLICE_H = 12'h00C;
    localparam logic [11:0] ADDR_LAMBDA = 12'h010;
    localparam logic [11:0] ADDR_THRESH = 12'h014;
    localparam logic [11:0] ADDR_QSTEP = 12'h018;
    localparam logic [11:0] ADDR_STATUS = 12'h020;
    localparam logic [11:0] ADDR_ERRORS = 12'h024;
    localparam logic [11:0] ADDR_BLOCKS = 12'h028;
    localparam logic [11:0] ADDR_WINS = 12'h02C;
    localparam logic [11:0] ADDR_FIFO_LEVEL = 12'h030;
    localparam logic [1:0]  TRANS_IDLE = 2'b00;
    localparam logic [1:0]  TRANS_BUSY = 2'b01;
    localparam logic [1:0]  TRANS_NONSEQ = 2'b10;
    localparam logic [1:0]  TRANS_SEQ = 2'b11;
    localparam logic [2:0]  SIZE_WORD = 3'b010;

    localparam int READY_ALWAYS = 0;
    localparam int READY_NEVER = 1;
    localparam int READY_DENSE = 2;
    localparam int READY_SPARSE = 3;

    // Shared inputs
    logic         clk = 1'b0;
    logic         rst_n = 1'b1;
    logic         hclk = 1'b0;
    logic         hresetn = 1'b0;
    logic         pix_valid = 1'b0;
    logic [29:0]  pix_data = '0;
    logic         pix_sos = 1'b0;
    logic         nbr_valid = 1'b0;
    logic [19:0]  nbr_cost = '0;
    logic         fifo_ready = 1'b0;
    logic         ahb_hsel = 1'b0;
    logic [11:0]  ahb_haddr = '0;
    logic [1:0]   ahb_htrans = TRANS_IDLE;
    logic         ahb_hwrite = 1'b0;
    logic [2:0]   ahb_hsize = SIZE_WORD;
    logic [31:0]  ahb_hwdata = '0;
    wire          ahb_hready;
    logic         scan_en = 1'b0;
    logic         test_mode = 1'b0;
    logic [15:0]  scan_in = '0;

`ifdef LOCKSTEP_DERIVATIVE
    localparam string CANDIDATE = "derivative";
    localparam real   DEFAULT_PERIOD = 0.943;
`else
    localparam string CANDIDATE = "grade";
    localparam real   DEFAULT_PERIOD = 0.833;
`endif

    // Outputs of each copy
    wire          reference_pix_ready, candidate_pix_ready;
    wire          reference_blk_valid, candidate_blk_valid;
    wire          reference_blk_first, candidate_blk_first;
    wire  [479:0] reference_blk_data, candidate_blk_data;
    wire          reference_mode_valid, candidate_mode_valid;
    wire          reference_mode_pattern, candidate_mode_pattern;
    wire          reference_fifo_valid, candidate_fifo_valid;
    wire  [191:0] reference_fifo_data, candidate_fifo_data;
    wire  [7:0]   reference_fifo_bits, candidate_fifo_bits;
    wire          reference_ahb_hreadyout, candidate_ahb_hreadyout;
    wire  [31:0]  reference_ahb_hrdata, candidate_ahb_hrdata;
    wire          reference_ahb_hresp, candidate_ahb_hresp;
    wire  [15:0]  reference_scan_out, candidate_scan_out;

    reference_pme reference (
        .clk (clk), .rst_n (rst_n), .hclk (hclk), .hresetn (hresetn),
        .pix_valid (pix_valid), .pix_ready (reference_pix_ready), .pix_data (pix_data), .pix_sos (pix_sos),
        .blk_valid (reference_blk_valid), .blk_first (reference_blk_first), .blk_data (reference_blk_data),
        .nbr_valid (nbr_valid), .nbr_cost (nbr_cost),
        .mode_valid (reference_mode_valid), .mode_pattern (reference_mode_pattern),
        .fifo_valid (reference_fifo_valid), .fifo_ready (fifo_ready), .fifo_data (reference_fifo_data),
        .fifo_bits (reference_fifo_bits),
        .ahb_hsel (ahb_hsel), .ahb_haddr (ahb_haddr), .ahb_htrans (ahb_htrans), .ahb_hwrite (ahb_hwrite),
        .ahb_hsize (ahb_hsize), .ahb_hwdata (ahb_hwdata), .ahb_hready (ahb_hready),
        .ahb_hreadyout (reference_ahb_hreadyout), .ahb_hrdata (reference_ahb_hrdata), .ahb_hresp (reference_ahb_hresp),
        .scan_en (scan_en), .test_mode (test_mode), .scan_in (scan_in), .scan_out (reference_scan_out)
    );

    pme candidate (
        .clk (clk), .rst_n (rst_n), .hclk (hclk), .hresetn (hresetn),
        .pix_valid (pix_valid), .pix_ready (candidate_pix_ready), .pix_data (pix_data), .pix_sos (pix_sos),
        .blk_valid (candidate_blk_valid), .blk_first (candidate_blk_first), .blk_data (candidate_blk_data),
        .nbr_valid (nbr_valid), .nbr_cost (nbr_cost),
        .mode_valid (candidate_mode_valid), .mode_pattern (candidate_mode_pattern),
        .fifo_valid (candidate_fifo_valid), .fifo_ready (fifo_ready), .fifo_data (candidate_fifo_data),
        .fifo_bits (candidate_fifo_bits),
        .ahb_hsel (ahb_hsel), .ahb_haddr (ahb_haddr), .ahb_htrans (ahb_htrans), .ahb_hwrite (ahb_hwrite),
        .ahb_hsize (ahb_hsize), .ahb_hwdata (ahb_hwdata), .ahb_hready (ahb_hready),
        .ahb_hreadyout (candidate_ahb_hreadyout), .ahb_hrdata (candidate_ahb_hrdata), .ahb_hresp (candidate_ahb_hresp),
        .scan_en (scan_en), .test_mode (test_mode), .scan_in (scan_in), .scan_out (candidate_scan_out)
    );

    // hready follows release 1.4's hreadyout, or is pulled low for another slave's wait state.
    // A candidate whose hreadyout differs fails the compare at the same edge.
    logic hready_low = 1'b0;
    assign ahb_hready = hready_low ? 1'b0 : reference_ahb_hreadyout;

    real clk_period = DEFAULT_PERIOD;
    int  mismatches = 0;
    int  stimulus_errors = 0;

    initial begin
        void'($value$plusargs("period_ns=%f", clk_period));
    end

    // Clocks: hclk starts out of phase, and the two periods have no common multiple in the run
    initial begin
        #(clk_period);
        forever begin
            clk = 1'b1;
            #(clk_period / 2.0);
            clk = 1'b0;
            #(clk_period / 2.0);
        end
    end

    initial begin
        #(HCLK_PERIOD * 0.37);
        forever begin
            hclk = 1'b1;
            #(HCLK_PERIOD / 2.0);
            hclk = 1'b0;
            #(HCLK_PERIOD / 2.0);
        end
    end

    initial begin
        #(0.1);
        rst_n = 1'b0;
    end

    initial begin
        #(WATCHDOG_NS);
        $display("t=%0.3f ns: watchdog", $realtime);
        $display("LOCKSTEP FAIL");
        $finish;
    end

    // Comparison
    task automatic compare(input string port, input logic [479:0] release_value, input logic [479:0] candidate_value,
                           input int width, input string when);
        logic [479:0] mask;
        mask = {480{1'b1}} >> (480 - width);
        if (release_value !== candidate_value) begin
            mismatches++;
            if (mismatches <= MAX_REPORTS) begin
                $display("t=%0.3f ns %s %s: release 1.4 %0d'h%0h, %s %0d'h%0h", $realtime, when, port,
                         width, release_value & mask, CANDIDATE, width, candidate_value & mask);
            end
        end
    endtask

    task automatic compare_clk_ports(input string when);
        compare("pix_ready", reference_pix_ready, candidate_pix_ready, 1, when);
        compare("blk_valid", reference_blk_valid, candidate_blk_valid, 1, when);
        compare("blk_first", reference_blk_first, candidate_blk_first, 1, when);
        compare("blk_data", reference_blk_data, candidate_blk_data, 480, when);
        compare("mode_valid", reference_mode_valid, candidate_mode_valid, 1, when);
        compare("mode_pattern", reference_mode_pattern, candidate_mode_pattern, 1, when);
        compare("fifo_valid", reference_fifo_valid, candidate_fifo_valid, 1, when);
        compare("fifo_data", reference_fifo_data, candidate_fifo_data, 192, when);
        compare("fifo_bits", reference_fifo_bits, candidate_fifo_bits, 8, when);
        compare("scan_out", reference_scan_out, candidate_scan_out, 16, when);
    endtask

    task automatic compare_hclk_ports(input string when);
        compare("ahb_hreadyout", reference_ahb_hreadyout, candidate_ahb_hreadyout, 1, when);
        compare("ahb_hrdata", reference_ahb_hrdata, candidate_ahb_hrdata, 32, when);
        compare("ahb_hresp", reference_ahb_hresp, candidate_ahb_hresp, 1, when);
    endtask

    // The grade's register copies against the registers that they copy, inside the grade alone
    task automatic compare_copy(input string copy, input logic [119:0] original_value, input logic [119:0] copy_value,
                                input int width, input string when);
        logic [119:0] mask;
        mask = {120{1'b1}} >> (120 - width);
        if (original_value !== copy_value) begin
            mismatches++;
            if (mismatches <= MAX_REPORTS) begin
                $display("t=%0.3f ns %s grade copy %s: original %0d'h%0h, copy %0d'h%0h", $realtime, when, copy,
                         width, original_value & mask, width, copy_value & mask);
            end
        end
    endtask

    // The derivative has none of these copies.
    task automatic compare_copies(input string when);
`ifndef LOCKSTEP_DERIVATIVE
        compare_copy("match_colors", candidate.u_coder.u_palette.pal_colors, candidate.u_coder.u_palette.match_colors, 120,
                     when);
        compare_copy("select_index", candidate.u_coder.u_palette.pal_index, candidate.u_coder.u_palette.select_index, 32, when);
        compare_copy("pair_select_q", {4{candidate.u_coder.stage_q[4]}}, candidate.u_coder.pair_select_q, 4, when);
`endif
    endtask

`ifdef LOCKSTEP_DERIVATIVE
    // The derivative reads a row of a line in the cycle in which release 1.4 reads that line's banks, and
    // writes a row in the cycle in which release 1.4 writes the row's bank-3 word, at the same address.
    // The row's last pixels are that word's, and the 16 spare bits are 0.
    task automatic compare_line_macro(input string name, input logic row_ce, input logic row_we, input logic [7:0] row_addr,
                                      input logic [255:0] row_data, input logic bank0_ce, input logic bank0_we,
                                      input logic [7:0] bank0_addr, input logic bank3_ce, input logic bank3_we,
                                      input logic [7:0] bank3_addr, input logic [63:0] bank3_data, input string when);
        logic [1:0] release_access;
        logic [1:0] row_access;
        string      problem;
        release_access = {bank0_ce & ~bank0_we, bank3_ce & bank3_we};
        row_access = {row_ce & ~row_we, row_ce & row_we};
        problem = "";
        if (row_access !== release_access) begin
            problem = $sformatf("read, write %b, release 1.4 %b", row_access, release_access);
        end else if (row_access[1] === 1'b1 && row_addr !== bank0_addr) begin
            problem = $sformatf("read of row %0d, release 1.4 row %0d", row_addr, bank0_addr);
        end else if (row_access[0] === 1'b1 && row_addr !== bank3_addr) begin
            problem = $sformatf("write of row %0d, release 1.4 row %0d", row_addr, bank3_addr);
        end else if (row_access[0] === 1'b1 && row_data[255:180] !== {16'd0, bank3_data[59:0]}) begin
            problem = $sformatf("write data %0h, release 1.4 bank 3 %0h", row_data[255:180], bank3_data[59:0]);
        end
        if (problem != "") begin
            mismatches++;
            if (mismatches <= MAX_REPORTS) begin
                $display("t=%0.3f ns %s line store %s: %s", $realtime, when, name, problem);
            end
        end
    endtask

    task automatic compare_line_store(input string when);
        compare_line_macro("u_ram_l0_p0", candidate.u_line_store.u_ram_l0_p0.ce, candidate.u_line_store.u_ram_l0_p0.we,
                           candidate.u_line_store.u_ram_l0_p0.addr, candidate.u_line_store.u_ram_l0_p0.u_macro.wd_in,
                           reference.u_line_store.u_ram_l0_b0_p0.ce, reference.u_line_store.u_ram_l0_b0_p0.we,
                           reference.u_line_store.u_ram_l0_b0_p0.addr, reference.u_line_store.u_ram_l0_b3_p0.ce,
                           reference.u_line_store.u_ram_l0_b3_p0.we, reference.u_line_store.u_ram_l0_b3_p0.addr,
                           reference.u_line_store.u_ram_l0_b3_p0.wdata, when);
        compare_line_macro("u_ram_l0_p1", candidate.u_line_store.u_ram_l0_p1.ce, candidate.u_line_store.u_ram_l0_p1.we,
                           candidate.u_line_store.u_ram_l0_p1.addr, candidate.u_line_store.u_ram_l0_p1.u_macro.wd_in,
                           reference.u_line_store.u_ram_l0_b0_p1.ce, reference.u_line_store.u_ram_l0_b0_p1.we,
                           reference.u_line_store.u_ram_l0_b0_p1.addr, reference.u_line_store.u_ram_l0_b3_p1.ce,
                           reference.u_line_store.u_ram_l0_b3_p1.we, reference.u_line_store.u_ram_l0_b3_p1.addr,
                           reference.u_line_store.u_ram_l0_b3_p1.wdata, when);
        compare_line_macro("u_ram_l1_p0", candidate.u_line_store.u_ram_l1_p0.ce, candidate.u_line_store.u_ram_l1_p0.we,
                           candidate.u_line_store.u_ram_l1_p0.addr, candidate.u_line_store.u_ram_l1_p0.u_macro.wd_in,
                           reference.u_line_store.u_ram_l1_b0_p0.ce, reference.u_line_store.u_ram_l1_b0_p0.we,
                           reference.u_line_store.u_ram_l1_b0_p0.addr, reference.u_line_store.u_ram_l1_b3_p0.ce,
                           reference.u_line_store.u_ram_l1_b3_p0.we, reference.u_line_store.u_ram_l1_b3_p0.addr,
                           reference.u_line_store.u_ram_l1_b3_p0.wdata, when);
        compare_line_macro("u_ram_l1_p1", candidate.u_line_store.u_ram_l1_p1.ce, candidate.u_line_store.u_ram_l1_p1.we,
                           candidate.u_line_store.u_ram_l1_p1.addr, candidate.u_line_store.u_ram_l1_p1.u_macro.wd_in,
                           reference.u_line_store.u_ram_l1_b0_p1.ce, reference.u_line_store.u_ram_l1_b0_p1.we,
                           reference.u_line_store.u_ram_l1_b0_p1.addr, reference.u_line_store.u_ram_l1_b3_p1.ce,
                           reference.u_line_store.u_ram_l1_b3_p1.we, reference.u_line_store.u_ram_l1_b3_p1.addr,
                           reference.u_line_store.u_ram_l1_b3_p1.wdata, when);
    endtask
`endif

    // After both resets have acted once, a handshake output must be known in both copies
    bit clk_known = 1'b0;
    bit hclk_known = 1'b0;

    task automatic check_known();
        if (clk_known && $isunknown({reference_pix_ready, reference_blk_valid, reference_mode_valid, reference_fifo_valid})) begin
            mismatches++;
            $display("t=%0.3f ns: clk handshake outputs unknown in both copies: %b", $realtime,
                     {reference_pix_ready, reference_blk_valid, reference_mode_valid, reference_fifo_valid});
        end
        if (hclk_known && $isunknown({reference_ahb_hreadyout, reference_ahb_hresp})) begin
            mismatches++;
            $display("t=%0.3f ns: AHB response unknown in both copies: %b", $realtime,
                     {reference_ahb_hreadyout, reference_ahb_hresp});
        end
    endtask

    always @(rst_n or hresetn) begin
        #(0.01);
        compare_clk_ports("after a reset edge");
        compare_hclk_ports("after a reset edge");
    end

    // ------------------------------------------------------------------
    // clk side: outputs compared at the edge and 0.2 periods after it, inputs changed a quarter
    // period after it

    logic [30:0] pixels [0:MAX_PIXELS-1];
    int   pixel_next = 0;
    int   pixel_limit = 0;
    int   pixel_gap_pct = 0;
    bit   pixel_taken = 1'b0;
    bit   pixel_force = 1'b0;
    int   ready_mode = READY_ALWAYS;
    int   neighbor_edge = 0;
    int   neighbor_first = 0;
    int   neighbor_second = 0;
    int   stray_pct = 0;
    int   clk_edges = 0;

    // activity counters, taken from release 1.4's outputs
    int   blocks = 0;
    int   wins = 0;
    int   losses = 0;
    int   pops = 0;
    int   pixels_taken = 0;

    function automatic logic [19:0] random_cost();
        int roll;
        roll = $urandom_range(99);
        if (roll < 10) return 20'hFFFFF;
        if (roll < 55) return 20'($urandom_range(600));
        if (roll < 90) return 20'($urandom_range(6000));
        return 20'($urandom);
    endfunction

    // One or two pulses per block at edges 1 to 16 after its blk_valid edge, mostly in the window
    // (edges 1 to 6), sometimes none, late, or at edge 16 (edge 0 of a block 16 cycles later)
    task automatic plan_neighbor();
        int roll;
        roll = $urandom_range(99);
        neighbor_first = 0;
        neighbor_second = 0;
        if (roll < 6) begin
            return;
        end else if (roll < 76) begin
            neighbor_first = $urandom_range(6, 1);
        end else if (roll < 86) begin
            neighbor_first = $urandom_range(5, 1);
            neighbor_second = $urandom_range(6, neighbor_first + 1);
        end else if (roll < 94) begin
            neighbor_first = $urandom_range(16, 7);
        end else begin
            neighbor_first = $urandom_range(6, 1);
            neighbor_second = $urandom_range(16, 7);
        end
    endtask

    always @(posedge clk) begin
        clk_edges++;
        compare_clk_ports("at the clk edge");
        check_known();
        if (clk_known) begin
            compare_copies("at the clk edge");
`ifdef LOCKSTEP_DERIVATIVE
            compare_line_store("at the clk edge");
`endif
        end
        pixel_taken = pix_valid && reference_pix_ready === 1'b1;
        if (pixel_taken) begin
            pixels_taken++;
        end
        if (reference_mode_valid === 1'b1) begin
            if (reference_mode_pattern === 1'b1) wins++;
            else losses++;
        end
        if (reference_fifo_valid === 1'b1 && fifo_ready) begin
            pops++;
        end
        if (reference_blk_valid === 1'b1 && rst_n) begin
            blocks++;
            neighbor_edge = 1;
            plan_neighbor();
        end else if (neighbor_edge != 0) begin
            neighbor_edge = neighbor_edge >= 16 ? 0 : neighbor_edge + 1;
        end

        #(clk_period * 0.2);
        compare_clk_ports("after the clk edge");

        #(clk_period * 0.05);
        // pixels
        if (pixel_taken) begin
            pixel_next++;
        end
        if (pixel_taken || !pix_valid || pixel_force) begin
            if (pixel_next < pixel_limit && (pixel_force || $urandom_range(99) >= pixel_gap_pct)) begin
                pix_valid = 1'b1;
                pix_sos = pixels[pixel_next][30];
                pix_data = pixels[pixel_next][29:0];
            end else begin
                pix_valid = 1'b0;
                pix_sos = 1'($urandom);
                pix_data = 30'($urandom);
            end
        end
        pixel_force = 1'b0;

        // neighbor cost, with junk on nbr_cost while nbr_valid is low
        nbr_valid = 1'b0;
        nbr_cost = 20'($urandom);
        if (neighbor_edge != 0 && (neighbor_edge == neighbor_first || neighbor_edge == neighbor_second)) begin
            nbr_valid = 1'b1;
            nbr_cost = random_cost();
        end else if (stray_pct != 0 && $urandom_range(999) < stray_pct) begin
            nbr_valid = 1'b1;
        end

        // rate buffer
        case (ready_mode)
            READY_ALWAYS: fifo_ready = 1'b1;
            READY_NEVER: fifo_ready = 1'b0;
            READY_DENSE: fifo_ready = $urandom_range(99) < 70;
            default: fifo_ready = $urandom_range(99) < 8;
        endcase
    end

    // ------------------------------------------------------------------
    // hclk side: an AHB-Lite master with a queue of transfers

    typedef struct {
        logic [11:0] addr;
        logic [31:0] data;
        logic [2:0]  size;
        logic [1:0]  trans;
        bit          write;
        bit          select;
        bit          ready;
    } transfer_t;

    transfer_t queue [0:MAX_TRANSFERS-1];
    int        queue_head = 0;
    int        queue_tail = 0;
    transfer_t address_phase;
    transfer_t data_phase;
    bit        address_active = 1'b0;
    bit        data_active = 1'b0;
    bit        data_error = 1'b0;
    bit        powered = 1'b0;
    bit        fabric_was_low = 1'b0;
    bit        access_after_fabric = 1'b0;
    transfer_t first_item;
    bit        first_pending = 1'b0;
    int        fabric_reset_left = 0;
    logic [31:0] last_read = '0;
    int        reads = 0;
    int        nonzero_reads = 0;
    int        error_responses = 0;
    int        hclk_edges = 0;

    always @(posedge hclk) begin
        hclk_edges++;
        compare_hclk_ports("at the hclk edge");
        if (data_active && !hresetn) begin
            data_active = 1'b0;
        end else if (data_active && ahb_hready === 1'b1) begin
            if (!data_phase.write) begin
                last_read = reference_ahb_hrdata;
                reads++;
                if (reference_ahb_hrdata != 0) nonzero_reads++;
            end
            if (reference_ahb_hresp === 1'b1) error_responses++;
            data_active = 1'b0;
        end
        if (address_active && (ahb_hready === 1'b1 || !address_phase.ready)) begin
            if (ahb_hready === 1'b1 && hresetn && address_phase.select && address_phase.trans[1]) begin
                data_phase = address_phase;
                data_active = 1'b1;
            end
            address_active = 1'b0;
        end

        #(HCLK_PERIOD * 0.2);
        compare_hclk_ports("after the hclk edge");

        #(HCLK_PERIOD * 0.05);
        fabric_was_low = !hresetn;
        if (fabric_reset_left > 0) begin
            hresetn = 1'b0;
            fabric_reset_left--;
        end else if (powered) begin
            hresetn = 1'b1;
        end
        hready_low = 1'b0;
        // An ERROR response is answered with IDLE in its first cycle, as AHB-Lite allows.
        data_error = data_active && reference_ahb_hresp === 1'b1;
        if (!address_active && !data_error && hresetn && first_pending) begin
            address_phase = first_item;
            first_pending = 1'b0;
            address_active = 1'b1;
        end else if (!address_active && !data_error && queue_head != queue_tail && hresetn) begin
            address_phase = queue[queue_head % MAX_TRANSFERS];
            queue_head++;
            address_active = 1'b1;
        end
        if (access_after_fabric && fabric_was_low && hresetn) begin
            access_after_fabric = 1'b0;
            if (!address_active || !address_phase.trans[1] || !address_phase.select || !address_phase.ready) begin
                stimulus_errors++;
                $display("t=%0.3f ns: no NONSEQ in the first cycle after hresetn", $realtime);
            end
        end
        if (address_active) begin
            ahb_hsel = address_phase.select;
            ahb_haddr = address_phase.addr;
            ahb_htrans = address_phase.trans;
            ahb_hwrite = address_phase.write;
            ahb_hsize = address_phase.size;
            hready_low = !address_phase.ready;
        end else begin
            ahb_hsel = 1'($urandom);
            ahb_haddr = 12'($urandom);
            ahb_htrans = $urandom_range(1) ? TRANS_IDLE : TRANS_BUSY;
            ahb_hwrite = 1'($urandom);
            ahb_hsize = 3'($urandom);
        end
        ahb_hwdata = data_active ? data_phase.data : $urandom;
    end

    task automatic push(input transfer_t item);
        while (queue_tail - queue_head >= MAX_TRANSFERS) begin
            @(posedge hclk);
        end
        queue[queue_tail % MAX_TRANSFERS] = item;
        queue_tail++;
    endtask

    function automatic transfer_t word(input logic [11:0] addr, input bit write, input logic [31:0] data);
        transfer_t item;
        item.addr = addr;
        item.data = data;
        item.size = SIZE_WORD;
        item.trans = TRANS_NONSEQ;
        item.write = write;
        item.select = 1'b1;
        item.ready = 1'b1;
        return item;
    endfunction

    task automatic write(input logic [11:0] addr, input logic [31:0] data);
        push(word(addr, 1'b1, data));
    endtask

    task automatic read(input logic [11:0] addr);
        push(word(addr, 1'b0, '0));
    endtask

    task automatic bus_drain();
        while (queue_head != queue_tail || address_active || data_active || fabric_reset_left > 0 || hresetn !== 1'b1) begin
            @(posedge hclk);
        end
    endtask

    // Waits for STATUS to read CONFIGURED and APPLIED with BUSY clear
    task automatic wait_configured();
        for (int attempt = 0; attempt < POLL_LIMIT; attempt++) begin
            read(ADDR_STATUS);
            bus_drain();
            if ((last_read & 32'h7) == 32'h3) return;
        end
        stimulus_errors++;
        $display("t=%0.3f ns: STATUS never read CONFIGURED and APPLIED without BUSY (last %h)", $realtime, last_read);
    endtask

    // Register reads, writes, ERRORS clears and faulty transfers while traffic runs
    task automatic bus_traffic(input int count);
        transfer_t item;
        logic [11:0] addresses [0:12];
        addresses = '{ADDR_CTRL, ADDR_APPLY, ADDR_SLICE_W, ADDR_SLICE_H, ADDR_LAMBDA, ADDR_THRESH, ADDR_QSTEP,
                      ADDR_STATUS, ADDR_ERRORS, ADDR_BLOCKS, ADDR_WINS, ADDR_FIFO_LEVEL, 12'h034};
        repeat (count) begin
            int roll;
            roll = $urandom_range(99);
            item = word(addresses[$urandom_range(12)] | 12'($urandom_range(3)), 1'b0, '0);
            if (roll < 55) begin
                item.addr = addresses[$urandom_range(11, 7)];
            end else if (roll < 65) begin
                item.addr = ADDR_ERRORS;
                item.write = 1'b1;
                item.data = $urandom;
            end else if (roll < 72) begin
                item.addr = 12'($urandom);
            end else if (roll < 78) begin
                item.size = $urandom_range(1) ? 3'b000 : 3'b001;
                item.write = 1'($urandom);
                item.data = $urandom;
            end else if (roll < 84) begin
                item.trans = TRANS_SEQ;
            end else if (roll < 88) begin
                item.ready = 1'b0;
            end else if (roll < 92) begin
                item.select = 1'b0;
                item.write = 1'b1;
                item.addr = ADDR_CTRL;
                item.data = $urandom;
            end else if (roll < 96) begin
                // a write to a read-only register
                item.write = 1'b1;
                item.addr = addresses[$urandom_range(11, 9)];
                item.data = $urandom;
            end
            push(item);
            repeat ($urandom_range(6)) @(posedge hclk);
        end
    endtask

    // ------------------------------------------------------------------
    // sequencer

    int slice_w = 0;
    int slice_h = 0;

    task automatic set_registers(input int width, input int height, input int lambda, input int thresh, input int qstep,
                                 input int ctrl);
        slice_w = width;
        slice_h = height;
        write(ADDR_SLICE_W, width / 8 - 1);
        write(ADDR_SLICE_H, height / 2 - 1);
        write(ADDR_LAMBDA, lambda);
        write(ADDR_THRESH, thresh);
        write(ADDR_QSTEP, qstep);
        write(ADDR_CTRL, ctrl);
    endtask

    task automatic apply_and_wait(input int width, input int height, input int lambda, input int thresh, input int qstep,
                                  input int ctrl);
        set_registers(width, height, lambda, thresh, qstep, ctrl);
        write(ADDR_APPLY, 1);
        wait_configured();
    endtask

    // Screen-like pixels: colors from a small pool, with noise now and then
    task automatic queue_slice(input int width, input int height, input bit with_sos);
        logic [29:0] pool [0:7];
        int pool_size;
        pool_size = $urandom_range(8, 2);
        for (int i = 0; i < 8; i++) pool[i] = 30'($urandom);
        for (int i = 0; i < width * height; i++) begin
            if (pixel_limit >= MAX_PIXELS) begin
                stimulus_errors++;
                $display("t=%0.3f ns: pixel store full", $realtime);
                return;
            end
            pixels[pixel_limit] = {1'b0, $urandom_range(99) < 75 ? pool[$urandom_range(pool_size - 1)] : 30'($urandom)};
            if (i == 0 && with_sos) pixels[pixel_limit][30] = 1'b1;
            pixel_limit++;
        end
    endtask

    task automatic wait_pixels_taken();
        int cycles = 0;
        while (pixel_next < pixel_limit) begin
            @(posedge clk);
            cycles++;
            if (cycles > STALL_LIMIT) begin
                stimulus_errors++;
                $display("t=%0.3f ns: pixels stalled at %0d of %0d", $realtime, pixel_next, pixel_limit);
                pixel_next = pixel_limit;
                return;
            end
        end
    endtask

    // rst_n alone at a given phase of clk, with a pixel offered and an AHB write in the first cycle
    // after it ends
    task automatic core_reset(input int phase_pct, input int hold);
        @(posedge clk);
        #(clk_period * phase_pct / 100.0);
        rst_n = 1'b0;
        repeat (hold - 1) @(posedge clk);
        // What is left of the cut slice is dropped. The new slice's first pixel is offered from the
        // last cycle in reset on, so that it is on the port in the first cycle after.
        pixel_next = pixel_limit;
        queue_slice(slice_w, slice_h, 1'b1);
        pixel_force = 1'b1;
        @(posedge clk);
        #(clk_period * 0.6);
        rst_n = 1'b1;
        write(ADDR_LAMBDA, $urandom_range(255));
        @(posedge clk);
        if (pix_valid !== 1'b1 || pix_sos !== 1'b1) begin
            stimulus_errors++;
            $display("t=%0.3f ns: no sos pixel offered in the first cycle after rst_n", $realtime);
        end
    endtask

    // hresetn alone, with a NONSEQ in the first cycle after it ends. That transfer goes ahead of the
    // queue.
    task automatic fabric_reset(input int hold, input bit write_first);
        repeat ($urandom_range(3)) @(posedge hclk);
        fabric_reset_left = hold;
        access_after_fabric = 1'b1;
        first_item = write_first ? word(ADDR_CTRL, 1'b1, 32'h1) : word(ADDR_CTRL, 1'b0, '0);
        first_pending = 1'b1;
        @(posedge hclk);
        bus_drain();
        while (first_pending) @(posedge hclk);
    endtask

    int resets_core = 0;
    int resets_fabric = 0;

    task automatic random_slices(input int count);
        for (int k = 0; k < count; k++) begin
            int widths [0:5] = '{8, 16, 24, 64, 136, 256};
            int width;
            int height;
            int ctrl;
            width = widths[$urandom_range(5)];
            height = 2 * $urandom_range(width >= 136 ? 3 : 5, 1);
            ctrl = $urandom_range(99) < 25 ? 3 : 1;
            pixel_gap_pct = $urandom_range(3) == 0 ? 0 : $urandom_range(40);
            ready_mode = $urandom_range(3) == 0 ? READY_ALWAYS : ($urandom_range(1) ? READY_DENSE : READY_SPARSE);
            if (k % 3 == 0) begin
                // the set lands while the slice before is still written
                set_registers(width, height, $urandom_range(255), $urandom_range(4095) >> $urandom_range(11),
                              $urandom_range(7), ctrl);
                write(ADDR_APPLY, 1);
            end else begin
                wait_pixels_taken();
                apply_and_wait(width, height, $urandom_range(255), $urandom_range(4095) >> $urandom_range(11),
                               $urandom_range(7), ctrl);
            end
            // a few pixels before the sos pixel, or a sos inside the slice
            if ($urandom_range(9) == 0) begin
                for (int i = 0; i < 3; i++) begin
                    pixels[pixel_limit] = {1'b0, 30'($urandom)};
                    pixel_limit++;
                end
            end
            queue_slice(width, height, 1'b1);
            if ($urandom_range(9) == 0) pixels[pixel_limit - 5][30] = 1'b1;
            fork
                bus_traffic($urandom_range(12, 2));
            join_none
            if ($urandom_range(7) == 0) begin
                // the rate buffer stops for a while
                repeat ($urandom_range(400, 100)) @(posedge clk);
                ready_mode = READY_NEVER;
                repeat ($urandom_range(3000, 500)) @(posedge clk);
                ready_mode = READY_DENSE;
            end
        end
        wait_pixels_taken();
    endtask

    initial begin
        int workload_pixels;
        string workload;

        // power-up: both resets low, then released
        if (!$value$plusargs("workload=%s", workload)) begin
            workload = "tests/cases/workload/pixels.mem";
        end
        for (int i = 0; i < MAX_PIXELS; i++) pixels[i] = 'x;
        $readmemh(workload, pixels);
        workload_pixels = 0;
        while (workload_pixels < MAX_PIXELS && !$isunknown(pixels[workload_pixels])) workload_pixels++;
        if (workload_pixels != 2048 * 8) begin
            $display("workload %s: %0d pixels, expected %0d", workload, workload_pixels, 2048 * 8);
            $display("LOCKSTEP FAIL");
            $finish;
        end
        repeat (4) @(posedge hclk);
        powered = 1'b1;
        repeat (3) @(posedge clk);
        #(clk_period * 0.3);
        rst_n = 1'b1;
        repeat (3) @(posedge hclk);
        clk_known = 1'b1;
        hclk_known = 1'b1;

        // the workload's slice under mixed back-pressure and neighbor timing, with status reads
        $display("t=%0.3f ns: workload", $realtime);
        ready_mode = READY_DENSE;
        apply_and_wait(2048, 8, 24, 20, 2, 1);
        pixel_limit = workload_pixels;
        fork
            bus_traffic(60);
        join_none
        repeat (4000) @(posedge clk);
        ready_mode = READY_NEVER;
        repeat (3000) @(posedge clk);
        ready_mode = READY_SPARSE;
        repeat (3000) @(posedge clk);
        ready_mode = READY_ALWAYS;
        wait_pixels_taken();
        repeat (400) @(posedge clk);

        // random slices, PATTERN_OFF in a quarter of them
        $display("t=%0.3f ns: random slices", $realtime);
        stray_pct = 3;
        random_slices(160);
        stray_pct = 0;

        // ENABLE cleared and set again in mid-slice
        $display("t=%0.3f ns: ENABLE cleared in mid-slice", $realtime);
        apply_and_wait(64, 8, 40, 30, 6, 1);
        queue_slice(64, 8, 1'b1);
        repeat (200) @(posedge clk);
        apply_and_wait(64, 8, 40, 30, 6, 0);
        repeat (300) @(posedge clk);
        apply_and_wait(64, 8, 40, 30, 6, 1);
        wait_pixels_taken();

        // each reset alone in mid-traffic, at several phases
        for (int round = 0; round < 30; round++) begin
            $display("t=%0.3f ns: resets, round %0d", $realtime, round);
            ready_mode = round % 2 ? READY_DENSE : READY_ALWAYS;
            apply_and_wait(128, 4, $urandom_range(255), $urandom_range(200), $urandom_range(7), round % 3 == 2 ? 3 : 1);
            queue_slice(128, 4, 1'b1);
            queue_slice(128, 4, 1'b1);
            repeat ($urandom_range(900, 200)) @(posedge clk);
            core_reset($urandom_range(95, 5), $urandom_range(6, 2));
            resets_core++;
            repeat ($urandom_range(600, 100)) @(posedge clk);
            queue_slice(slice_w, slice_h, 1'b1);
            fork
                bus_traffic(6);
            join_none
            repeat ($urandom_range(400, 20)) @(posedge clk);
            if (pixel_next >= pixel_limit) begin
                stimulus_errors++;
                $display("t=%0.3f ns: pixel traffic over before hresetn", $realtime);
            end
            fabric_reset($urandom_range(4, 1), round % 2);
            resets_fabric++;
            wait_pixels_taken();
            // the fabric reset left the registers at reset values: rewrite them all and apply
            apply_and_wait(64, 4, 20, 16, 3, 1);
            queue_slice(64, 4, 1'b1);
            wait_pixels_taken();
            repeat (300) @(posedge clk);
        end

        ready_mode = READY_ALWAYS;
        bus_traffic(20);
        bus_drain();
        repeat (600) @(posedge clk);

        $display("%0d clk and %0d hclk edges, %0d pixels taken, %0d blocks, %0d wins, %0d losses, %0d FIFO pops",
                 clk_edges, hclk_edges, pixels_taken, blocks, wins, losses, pops);
        $display("%0d AHB reads (%0d not zero), %0d ERROR responses, %0d rst_n and %0d hresetn resets alone",
                 reads, nonzero_reads, error_responses, resets_core, resets_fabric);
        if (blocks < 6000 || wins < 2000 || losses < 2000 || pops < 2000 || reads < 800 || nonzero_reads < 400 ||
            error_responses < 40 || resets_core < 30 || resets_fabric < 30) begin
            stimulus_errors++;
            $display("too little traffic for a lockstep run");
        end
        if (mismatches > MAX_REPORTS) begin
            $display("%0d differences in all, %0d reported", mismatches, MAX_REPORTS);
        end
        if (mismatches == 0 && stimulus_errors == 0) begin
            $display("LOCKSTEP PASS");
        end else begin
            $display("%0d differences, %0d stimulus errors", mismatches, stimulus_errors);
            $display("LOCKSTEP FAIL");
        end
        $finish;
    end

endmodule
