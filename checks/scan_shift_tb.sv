// ============================================================================
// scan_shift_tb.sv  Shift test of every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS        = 16;
    localparam int DEPTH         = 8192;
    localparam int COMPARED_BITS = 256;
    localparam real PERIOD_NS    = 40.0;

    // ========================================================================
    // Design under test
    // ========================================================================

    logic        clk;
    logic        rst_n;
    logic [15:0] scan_in;
    logic [15:0] scan_out;
    logic [63:0] defect_data;
    logic        defect_valid;

    d2d dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_data        (48'd0),
        .test_valid       (1'b0),
        .test_line_start  (1'b0),
        .test_swath_start (1'b0),
        .test_swath_end   (1'b0),
        .test_config      (1'b0),
        .ref_data         (48'd0),
        .ref_valid        (1'b0),
        .ref_line_start   (1'b0),
        .ref_swath_start  (1'b0),
        .ref_swath_end    (1'b0),
        .defect_data      (defect_data),
        .defect_valid     (defect_valid),
        .defect_ready     (1'b1),
        .scan_en          (1'b1),
        .scan_mode        (1'b1),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );

    initial begin
        clk = 1'b0;
        forever begin
            #(PERIOD_NS / 2.0);
            clk = ~clk;
        end
    end

    // ========================================================================
    // Chain lengths
    // ========================================================================

    int length    [CHAINS];
    bit inverting [CHAINS];
    int longest;
    int shortest;
    int flop_total;

    function automatic bit read_chains();
        string path;
        int    handle;
        int    chain;
        int    flops;
        int    inverts;

        if (!$value$plusargs("chains=%s", path)) begin
            $display("FAIL check-scan: no chain file given (+chains=FILE)");
            return 1'b0;
        end
        handle = $fopen(path, "r");
        if (handle == 0) begin
            $display("FAIL check-scan: cannot read %s", path);
            return 1'b0;
        end
        for (int index = 0; index < CHAINS; index++) begin
            length[index] = -1;
        end
        while ($fscanf(handle, "%d %d %d", chain, flops, inverts) == 3) begin
            if (chain >= 0 && chain < CHAINS) begin
                length[chain]    = flops;
                inverting[chain] = inverts[0];
            end
        end
        $fclose(handle);

        longest    = 0;
        shortest   = DEPTH;
        flop_total = 0;
        for (int index = 0; index < CHAINS; index++) begin
            if (length[index] < 1 || length[index] + COMPARED_BITS > DEPTH) begin
                $display("FAIL check-scan: chain %0d has length %0d in %s", index, length[index], path);
                return 1'b0;
            end
            longest    = (length[index] > longest) ? length[index] : longest;
            shortest   = (length[index] < shortest) ? length[index] : shortest;
            flop_total += length[index];
        end
        return 1'b1;
    endfunction

    // ========================================================================
    // Patterns
    // ========================================================================

    bit pattern  [CHAINS][DEPTH];
    logic observed [CHAINS][DEPTH];

    function automatic void make_patterns();
        logic [31:0] state;

        for (int chain = 0; chain < CHAINS; chain++) begin
            state = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
            for (int cycle = 0; cycle < DEPTH; cycle++) begin
                state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
                pattern[chain][cycle] = state[0];
            end
        end
    endfunction

    // ========================================================================
    // Shift
    // ========================================================================

    initial begin
        int cycles;
        int failures;
        int compared;
        int mismatches;
        int first_bad;

        if (!read_chains()) begin
            $finish;
        end
        make_patterns();
        cycles = longest + COMPARED_BITS;

        // Scan mode bypasses the reset synchronizer, so rst_n is held high
        rst_n   = 1'b1;
        scan_in = '0;

        // Outputs are read and inputs changed at each falling edge
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle > 0) begin
                    observed[chain][cycle - 1] = scan_out[chain];
                end
                scan_in[chain] = pattern[chain][cycle];
            end
        end
        @(negedge clk);
        for (int chain = 0; chain < CHAINS; chain++) begin
            observed[chain][cycles - 1] = scan_out[chain];
        end

        // After cycle t the last of L flops holds the bit shifted in at t - L + 1
        failures = 0;
        compared = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            mismatches = 0;
            first_bad  = -1;
            for (int cycle = length[chain] - 1; cycle < cycles; cycle++) begin
                compared++;
                if (observed[chain][cycle] !== (pattern[chain][cycle - length[chain] + 1] ^ inverting[chain])) begin
                    mismatches++;
                    if (first_bad < 0) begin
                        first_bad = cycle;
                    end
                end
            end
            if (mismatches == 0) begin
                $display("chain %2d  %5d flops  %0d bits shifted out as shifted in", chain, length[chain],
                         cycles - length[chain] + 1);
            end else begin
                failures++;
                $display("chain %2d  %5d flops  %0d of %0d bits wrong, first after shift %0d", chain,
                         length[chain], mismatches, cycles - length[chain] + 1, first_bad + 1);
            end
        end

        if (failures == 0) begin
            $display("PASS check-scan: %0d chains of %0d to %0d flops (%0d in all), %0d bits compared",
                     CHAINS, shortest, longest, flop_total, compared);
        end else begin
            $display("FAIL check-scan: %0d of %0d chains do not shift", failures, CHAINS);
        end
        $finish;
    end

endmodule
