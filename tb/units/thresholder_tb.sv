// ============================================================================
// thresholder_tb.sv  Thresholder unit testbench against generated flags
// ============================================================================

`timescale 1ns / 1ps

module thresholder_tb;

    localparam int STIMULUS_BITS = 124;
    localparam int CONFIG_BITS   = 200;
    localparam int MAX_CONFIGS   = 16;
    localparam int EXPECTED_BITS = 64;
    localparam int MAX_CYCLES    = 65536;
    localparam int MAX_REPORTS   = 10;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    logic        clk = 1'b0;
    logic        reset_n;
    logic        sample_valid;
    logic [13:0] sample_row;
    logic [7:0]  sample_word;
    logic [47:0] sample_test;
    logic [47:0] sample_resampled;
    logic [31:0] bright_gain;
    logic [31:0] dark_gain;
    logic [47:0] bright_floor;
    logic [47:0] dark_floor;
    logic [31:0] care_mask;
    logic [3:0]  segment_active;
    logic        swath_open;
    logic        flag_valid;
    logic [13:0] flag_row;
    logic [7:0]  flag_word;
    logic [3:0]  defect_flags;
    logic [3:0]  polarity;
    logic [31:0] magnitude;

    always #3.125 clk = !clk;

    thresholder dut (
        .clk              (clk),
        .reset_n          (reset_n),
        .scan_en          (1'b0),
        .sample_valid     (sample_valid),
        .sample_row       (sample_row),
        .sample_word      (sample_word),
        .sample_test      (sample_test),
        .sample_resampled (sample_resampled),
        .bright_gain      (bright_gain),
        .dark_gain        (dark_gain),
        .bright_floor     (bright_floor),
        .dark_floor       (dark_floor),
        .care_mask        (care_mask),
        .segment_active   (segment_active),
        .swath_open       (swath_open),
        .flag_valid       (flag_valid),
        .flag_row         (flag_row),
        .flag_word        (flag_word),
        .defect_flags     (defect_flags),
        .polarity         (polarity),
        .magnitude        (magnitude)
    );

    // ------------------------------------------------------------------------
    // Stimulus and comparison
    // ------------------------------------------------------------------------

    logic [STIMULUS_BITS-1:0] stimulus [MAX_CYCLES];
    logic [CONFIG_BITS-1:0]   configs  [MAX_CONFIGS];
    logic [EXPECTED_BITS-1:0] expected [MAX_CYCLES];
    logic [31:0]              meta [8];
    int                       errors  = 0;
    int                       flagged = 0;

    task automatic apply(input logic [STIMULUS_BITS-1:0] vector);
        logic [CONFIG_BITS-1:0] config_set;
        config_set       = configs[vector[123:120]];
        sample_test      = vector[47:0];
        sample_resampled = vector[95:48];
        sample_row       = vector[109:96];
        sample_word      = vector[117:110];
        sample_valid     = vector[118];
        swath_open       = vector[119];
        bright_gain      = config_set[31:0];
        dark_gain        = config_set[63:32];
        bright_floor     = config_set[111:64];
        dark_floor       = config_set[159:112];
        care_mask        = config_set[191:160];
        segment_active   = config_set[195:192];
    endtask

    task automatic check_cycle(input int cycle);
        logic [EXPECTED_BITS-1:0] actual;
        logic [EXPECTED_BITS-1:0] mask;
        actual = {1'b0, magnitude, polarity, defect_flags, flag_word, flag_row, flag_valid};
        mask   = expected[cycle][0] ? 64'h7fff_ffff_ffff_ffff : 64'h1;
        if ((actual & mask) !== expected[cycle]) begin
            errors++;
            if (errors <= MAX_REPORTS) begin
                $display("cycle %0d: expected %h observed %h", cycle, expected[cycle], actual & mask);
            end
        end
        if (flag_valid && defect_flags != 4'd0) begin
            flagged++;
        end
    endtask

    initial begin
        string directory;
        int    cycles;

        if (!$value$plusargs("cases=%s", directory)) begin
            directory = "tests/cases/units/thresholder";
        end
        $readmemh({directory, "/stimulus.hex"}, stimulus);
        $readmemh({directory, "/config.hex"}, configs);
        $readmemh({directory, "/expected.hex"}, expected);
        $readmemh({directory, "/meta.hex"}, meta);
        cycles = int'(meta[0]);

        apply(stimulus[0]);
        reset_n = 1'b0;
        repeat (3) @(posedge clk);
        #0.5;
        reset_n = 1'b1;

        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(posedge clk);
            #0.5;
            apply(stimulus[cycle]);
            @(negedge clk);
            check_cycle(cycle);
        end

        if (errors == 0) begin
            $display("UNIT PASS thresholder %0d cycles, %0d flagged words", cycles, flagged);
        end else begin
            $display("UNIT FAIL thresholder %0d errors", errors);
        end
        $finish;
    end

endmodule
