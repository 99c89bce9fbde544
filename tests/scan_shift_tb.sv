// Scan shift test of the stitched netlist, end to end on every chain
`timescale 1ns / 1ps

module pme_scan_shift_tb;

    localparam int CHAINS = 16;
    localparam int MARGIN = 32;
    localparam int MAX_REPORTS = 8;
    localparam real PERIOD = 10.0;
    localparam real HCLK_OFFSET = 2.5;

    logic         clk = 1'b0;
    logic         hclk = 1'b0;
    logic         rst_n = 1'b1;
    logic         hresetn = 1'b1;
    logic [15:0]  scan_in = '0;
    wire  [15:0]  scan_out;

    wire          pix_ready;
    wire          blk_valid;
    wire          blk_first;
    wire  [479:0] blk_data;
    wire          mode_valid;
    wire          mode_pattern;
    wire          fifo_valid;
    wire  [191:0] fifo_data;
    wire  [7:0]   fifo_bits;
    wire          ahb_hreadyout;
    wire  [31:0]  ahb_hrdata;
    wire          ahb_hresp;

    pme dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .pix_valid     (1'b0),
        .pix_ready     (pix_ready),
        .pix_data      (30'd0),
        .pix_sos       (1'b0),
        .blk_valid     (blk_valid),
        .blk_first     (blk_first),
        .blk_data      (blk_data),
        .nbr_valid     (1'b0),
        .nbr_cost      (20'd0),
        .mode_valid    (mode_valid),
        .mode_pattern  (mode_pattern),
        .fifo_valid    (fifo_valid),
        .fifo_ready    (1'b0),
        .fifo_data     (fifo_data),
        .fifo_bits     (fifo_bits),
        .ahb_hsel      (1'b0),
        .ahb_haddr     (12'd0),
        .ahb_htrans    (2'b00),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'b010),
        .ahb_hwdata    (32'd0),
        .ahb_hready    (1'b1),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hresp     (ahb_hresp),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Chain table
    int chain_length [CHAINS];
    bit chain_inverts [CHAINS];
    int pattern_length = 0;
    int longest = 0;
    bit table_ok = 1'b1;

    task automatic read_chains();
        string path;
        int fd;
        int chain;
        int length;
        int inversions;
        int fields;
        bit seen [CHAINS];

        if (!$value$plusargs("chains=%s", path)) begin
            $error("no +chains=FILE given");
            table_ok = 1'b0;
            return;
        end
        fd = $fopen(path, "r");
        if (fd == 0) begin
            $error("cannot open chain table %s", path);
            table_ok = 1'b0;
            return;
        end
        foreach (seen[i]) seen[i] = 1'b0;
        while (!$feof(fd)) begin
            fields = $fscanf(fd, "%d %d %d\n", chain, length, inversions);
            if (fields <= 0) break;
            if (fields != 3 || chain < 0 || chain >= CHAINS || seen[chain] || length < 1) begin
                $error("chain table %s: bad line (chain %0d, %0d fields)", path, chain, fields);
                table_ok = 1'b0;
                break;
            end
            seen[chain] = 1'b1;
            chain_length[chain] = length;
            chain_inverts[chain] = inversions[0];
            if (length > longest) longest = length;
        end
        $fclose(fd);
        foreach (seen[i]) begin
            if (!seen[i]) begin
                $error("chain table %s: chain %0d missing", path, i);
                table_ok = 1'b0;
            end
        end
        pattern_length = longest + MARGIN;
    endtask

    // Stimulus
    // Each chain has its own xorshift stream, so the pattern does not depend on the simulator's
    // random generator and chains never carry the same bits.
    logic [31:0] state [CHAINS];
    bit          sent [CHAINS][$];

    function automatic logic [31:0] xorshift(input logic [31:0] value);
        value ^= value << 13;
        value ^= value >> 17;
        value ^= value << 5;
        return value;
    endfunction

    // Checking
    int edges [CHAINS];
    int checked [CHAINS];
    int mismatches [CHAINS];
    bit done [CHAINS];
    int reports = 0;

    // At the falling edge after e rising edges, scan_out holds the bit that was driven before
    // rising edge e - length + 1, that is bit e - length of the stream.
    task automatic shift_chain(input int chain);
        int bit_index;
        logic want;

        bit_index = edges[chain] - chain_length[chain];
        if (bit_index >= 0 && bit_index < pattern_length) begin
            want = sent[chain][bit_index] ^ chain_inverts[chain];
            if (scan_out[chain] !== want) begin
                mismatches[chain]++;
                if (reports < MAX_REPORTS) begin
                    reports++;
                    $display("t=%0.1f ns chain %0d bit %0d: scan_out expected %b, got %b", $realtime, chain,
                             bit_index, want, scan_out[chain]);
                end
            end
            checked[chain]++;
        end
        if (bit_index >= pattern_length - 1) begin
            done[chain] = 1'b1;
        end

        state[chain] = xorshift(state[chain]);
        sent[chain].push_back(state[chain][0]);
        scan_in[chain] = state[chain][0];
    endtask

    always @(posedge hclk) edges[0]++;
    always @(posedge clk) for (int i = 1; i < CHAINS; i++) edges[i]++;

    bit running = 1'b0;

    always @(negedge hclk) if (running) shift_chain(0);
    always @(negedge clk) if (running) for (int i = 1; i < CHAINS; i++) shift_chain(i);

    // Clocks
    // hclk runs a quarter period behind clk, as the two domains are unrelated.
    bit clocks_on = 1'b0;

    initial begin
        wait (clocks_on);
        forever begin
            #(PERIOD / 2.0) clk = 1'b1;
            #(PERIOD / 2.0) clk = 1'b0;
        end
    end

    initial begin
        wait (clocks_on);
        #(HCLK_OFFSET);
        forever begin
            #(PERIOD / 2.0) hclk = 1'b1;
            #(PERIOD / 2.0) hclk = 1'b0;
        end
    end

    // Run
    initial begin
        pme_sim_pkg::shift_mode = 1'b1;
    end

    initial begin
        int seed;
        int total_checked;
        int total_mismatches;
        bit all_done;

        read_chains();
        if (!table_ok) begin
            $display("SCAN-SHIFT FAIL");
            $fatal(1, "no usable chain table");
        end
        if (!$value$plusargs("pattern_seed=%d", seed)) seed = 1;
        for (int i = 0; i < CHAINS; i++) begin
            state[i] = 32'h9E37_79B9 * (i + 1) ^ seed;
            edges[i] = 0;
            checked[i] = 0;
            mismatches[i] = 0;
            done[i] = 1'b0;
            sent[i].delete();
        end
        $display("scan shift: %0d chains, longest %0d, pattern %0d bits, period %0.1f ns", CHAINS, longest,
                 pattern_length, PERIOD);

        // bit 0 of every chain goes onto scan_in before the first rising edge
        for (int i = 0; i < CHAINS; i++) shift_chain(i);
        running = 1'b1;
        clocks_on = 1'b1;

        fork
            begin
                do begin
                    @(negedge clk);
                    all_done = 1'b1;
                    for (int i = 0; i < CHAINS; i++) all_done &= done[i];
                end while (!all_done);
                #(PERIOD);
            end
            begin
                #((pattern_length + longest + 8) * PERIOD * 2.0);
                $error("time-out: chains still shifting at %0.1f ns", $realtime);
            end
        join_any
        disable fork;
        running = 1'b0;

        total_checked = 0;
        total_mismatches = 0;
        for (int i = 0; i < CHAINS; i++) begin
            $display("chain %2d: %4d flops, %s, %4d bits checked, %4d mismatches", i, chain_length[i],
                     chain_inverts[i] ? "inverting" : "in phase", checked[i], mismatches[i]);
            total_checked += checked[i];
            total_mismatches += mismatches[i];
            if (checked[i] != pattern_length) begin
                $error("chain %0d: %0d bits checked, expected %0d", i, checked[i], pattern_length);
                total_mismatches++;
            end
        end

        if (total_mismatches == 0) begin
            $display("SCAN-SHIFT PASS (%0d bits over %0d chains)", total_checked, CHAINS);
            $finish;
        end
        $display("SCAN-SHIFT FAIL (%0d mismatches)", total_mismatches);
        $fatal(1, "scan shift failed");
    end

endmodule
