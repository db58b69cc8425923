// ============================================================================
// resampler_tb.sv  Resampler unit testbench against generated samples
// ============================================================================

`timescale 1ns / 1ps

module resampler_tb;

    localparam int STIMULUS_BITS = 1144;
    localparam int EXPECTED_BITS = 124;
    localparam int MAX_CYCLES    = 16384;
    localparam int MAX_REPORTS   = 10;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    logic          clk;
    logic          reset_n;
    logic          step_valid;
    logic [7:0]    step_word;
    logic [13:0]   res_row;
    logic [1007:0] window;
    logic [47:0]   res_test;
    logic [31:0]   measured_x;
    logic [27:0]   measured_y;
    logic          swath_open;
    logic          sample_valid;
    logic [13:0]   sample_row;
    logic [7:0]    sample_word;
    logic [47:0]   sample_test;
    logic [47:0]   sample_resampled;

    resampler dut (
        .clk              (clk),
        .reset_n          (reset_n),
        .scan_en          (1'b0),
        .step_valid       (step_valid),
        .step_word        (step_word),
        .res_row          (res_row),
        .window           (window),
        .res_test         (res_test),
        .measured_x       (measured_x),
        .measured_y       (measured_y),
        .swath_open       (swath_open),
        .sample_valid     (sample_valid),
        .sample_row       (sample_row),
        .sample_word      (sample_word),
        .sample_test      (sample_test),
        .sample_resampled (sample_resampled)
    );

    initial begin
        clk = 1'b0;
        forever #5 clk = ~clk;
    end

    // ------------------------------------------------------------------------
    // Case files
    // ------------------------------------------------------------------------

    logic [STIMULUS_BITS-1:0] stimulus [MAX_CYCLES];
    logic [EXPECTED_BITS-1:0] expected [MAX_CYCLES];
    logic [31:0]              meta     [2];
    string                    folder;
    int                       cycles;

    task automatic apply(input int index);
        logic [STIMULUS_BITS-1:0] line;
        line       = stimulus[index];
        reset_n    = line[0];
        step_valid = line[1];
        swath_open = line[2];
        step_word  = line[11:4];
        res_row    = line[25:12];
        res_test   = line[75:28];
        measured_x = line[107:76];
        measured_y = line[135:108];
        window     = line[1143:136];
    endtask

    // ------------------------------------------------------------------------
    // Comparison
    // ------------------------------------------------------------------------

    int errors  = 0;
    int samples = 0;

    task automatic compare(input int index);
        logic [EXPECTED_BITS-1:0] line;
        logic                     valid;
        logic [13:0]              row;
        logic [7:0]               word;
        logic [47:0]              test;
        logic [47:0]              resampled;
        line      = expected[index];
        valid     = line[120];
        row       = line[117:104];
        word      = line[103:96];
        test      = line[95:48];
        resampled = line[47:0];
        if (sample_valid !== valid) begin
            errors++;
            if (errors <= MAX_REPORTS) begin
                $display("cycle %0d: sample_valid %b, expected %b", index, sample_valid, valid);
            end
        end else if (valid) begin
            samples++;
            if (sample_row !== row || sample_word !== word || sample_test !== test || sample_resampled !== resampled) begin
                errors++;
                if (errors <= MAX_REPORTS) begin
                    $display("cycle %0d: row %0d word %0d resampled %h test %h, expected row %0d word %0d resampled %h test %h",
                             index, sample_row, sample_word, sample_resampled, sample_test, row, word, resampled, test);
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    initial begin
        if (!$value$plusargs("cases=%s", folder)) begin
            folder = "tests/cases/units/resampler";
        end
        $readmemh({folder, "/meta.hex"}, meta);
        $readmemh({folder, "/stimulus.hex"}, stimulus);
        $readmemh({folder, "/expected.hex"}, expected);
        cycles = int'(meta[0]);
        if (cycles <= 0 || cycles > MAX_CYCLES) begin
            $display("UNIT FAIL resampler: no usable case in %s", folder);
            $finish;
        end

        apply(0);
        for (int index = 0; index < cycles; index++) begin
            #4;
            compare(index);
            @(posedge clk);
            #1;
            if (index + 1 < cycles) begin
                apply(index + 1);
            end
        end

        if (errors == 0 && samples == int'(meta[1])) begin
            $display("UNIT PASS resampler: %0d samples in %0d cycles", samples, cycles);
        end else begin
            $display("UNIT FAIL resampler: %0d errors, %0d of %0d samples", errors, samples, meta[1]);
        end
        $finish;
    end

endmodule
