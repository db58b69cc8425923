// ============================================================================
// long_swath_tb.sv  Full-height swath with defects in its last rows
// ============================================================================

`timescale 1ns / 1ps

module long_swath_tb;

    // ========================================================================
    // Stimulus and limits
    // ========================================================================

    // The stimulus of model/gen_long_swath.py, which writes the expected records
    localparam int          RESET_CYCLES  = 8;
    localparam int          RELEASE_IDLE  = 3;
    localparam logic [7:0]  CARE_ADDRESS  = 8'h10;
    localparam logic [39:0] CARE_VALUE    = 40'h00_0100_0000;
    localparam logic [11:0] BACKGROUND    = 12'd2000;
    localparam logic [11:0] DEFECT_VALUE  = 12'd2600;
    localparam int          DEFECT_WORD   = 192;
    localparam int          DEFECT_LANE   = 2;
    localparam int          DEFECT_ROWS   = 4;
    localparam int          IDLE_CYCLES   = 1700;
    localparam int          ROWS_FULL     = 16384;
    localparam int          ROWS_CONTROL  = 16368;
    localparam int          LINE_WORDS    = 256;

    localparam int          RECORD_LIMIT  = 64;
    localparam int          MESSAGE_LIMIT = 20;
    localparam logic [63:0] EXPECTED_FILL = '1;

    // ========================================================================
    // Design under test
    // ========================================================================

    logic        clk;
    logic        rst_n;
    logic [47:0] test_data;
    logic        test_valid;
    logic        test_line_start;
    logic        test_swath_start;
    logic        test_swath_end;
    logic        test_config;
    logic [47:0] ref_data;
    logic        ref_valid;
    logic        ref_line_start;
    logic        ref_swath_start;
    logic        ref_swath_end;
    logic [63:0] defect_data;
    logic        defect_valid;
    logic        defect_ready;
    logic        scan_en;
    logic        scan_mode;
    logic [15:0] scan_in;
    logic [15:0] scan_out;

    d2d dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_data        (test_data),
        .test_valid       (test_valid),
        .test_line_start  (test_line_start),
        .test_swath_start (test_swath_start),
        .test_swath_end   (test_swath_end),
        .test_config      (test_config),
        .ref_data         (ref_data),
        .ref_valid        (ref_valid),
        .ref_line_start   (ref_line_start),
        .ref_swath_start  (ref_swath_start),
        .ref_swath_end    (ref_swath_end),
        .defect_data      (defect_data),
        .defect_valid     (defect_valid),
        .defect_ready     (defect_ready),
        .scan_en          (scan_en),
        .scan_mode        (scan_mode),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );

    assign scan_en   = 1'b0;
    assign scan_mode = 1'b0;
    assign scan_in   = '0;

    // ========================================================================
    // Clock
    // ========================================================================

    real period_ns;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 6.25;
        end
        clk = 1'b0;
        forever begin
            #(period_ns / 2.0);
            clk = ~clk;
        end
    end

    // ========================================================================
    // Failure reporting
    // ========================================================================

    int    failures = 0;
    string first_failure;

    function automatic void fail(input string reason);
        failures++;
        if (failures == 1) begin
            first_failure = reason;
        end
        if (failures <= MESSAGE_LIMIT) begin
            $display("FAIL: %s", reason);
        end
    endfunction

    // ========================================================================
    // Stimulus
    // ========================================================================

    // Inputs change a tenth of a period after the edge, as in the main bench
    task automatic next_line();
        @(posedge clk);
        #(period_ns / 10.0);
    endtask

    task automatic drive_idle();
        test_valid       = 1'b0;
        test_line_start  = 1'b0;
        test_swath_start = 1'b0;
        test_swath_end   = 1'b0;
        test_config      = 1'b0;
        ref_valid        = 1'b0;
        ref_line_start   = 1'b0;
        ref_swath_start  = 1'b0;
        ref_swath_end    = 1'b0;
        test_data        = '0;
        ref_data         = '0;
    endtask

    task automatic drive_config(input logic [7:0] address, input logic [39:0] value);
        drive_idle();
        test_valid  = 1'b1;
        test_config = 1'b1;
        test_data   = {address, value};
    endtask

    task automatic drive_word(input logic [47:0] test_word, input logic [47:0] ref_word,
                              input logic line_start, input logic swath_start, input logic swath_end);
        test_valid       = 1'b1;
        ref_valid        = 1'b1;
        test_line_start  = line_start;
        ref_line_start   = line_start;
        test_swath_start = swath_start;
        ref_swath_start  = swath_start;
        test_swath_end   = swath_end;
        ref_swath_end    = swath_end;
        test_config      = 1'b0;
        test_data        = test_word;
        ref_data         = ref_word;
    endtask

    // ========================================================================
    // Records
    // ========================================================================

    logic [63:0] expected [RECORD_LIMIT];
    int          expected_count;
    int          received = 0;
    bit          watching = 1'b0;

    function automatic string describe(input logic [63:0] record);
        if (record[63]) begin
            return $sformatf("end-of-swath sequence %0d rows %0d dropped %0d flags %02h accepted %0d",
                             record[62], record[61:48], record[47:32], record[31:24], record[23:0]);
        end
        return $sformatf("defect sequence %0d row %0d word %0d flags %h polarity %h magnitudes %0d %0d %0d %0d",
                         record[62], record[61:48], record[47:40], record[39:36], record[35:32],
                         record[7:0], record[15:8], record[23:16], record[31:24]);
    endfunction

    // Outputs seen after edge n are the ones that edge n + 1 samples
    always @(negedge clk) begin
        if (watching && rst_n) begin
            if ($isunknown(defect_valid) || $isunknown(defect_data)) begin
                fail($sformatf("defect_valid %b defect_data %h unknown", defect_valid, defect_data));
            end else if (defect_valid && defect_ready) begin
                $display("record %0d: %h %s", received, defect_data, describe(defect_data));
                if (received >= expected_count) begin
                    fail($sformatf("record %0d %h is beyond the %0d expected", received, defect_data,
                                   expected_count));
                end else if (defect_data !== expected[received]) begin
                    fail($sformatf("record %0d is %h, expected %h (%s)", received, defect_data,
                                   expected[received], describe(expected[received])));
                end
                received++;
            end
        end
    end

    // ========================================================================
    // Main sequence
    // ========================================================================

    initial begin
        string       file;
        int          rows;
        logic [47:0] plain;
        logic [47:0] marked;

        // The control swath is one band shorter than the limit
        if ($test$plusargs("control")) begin
            rows = ROWS_CONTROL;
            file = "tests/cases/long_swath/control.hex";
        end else begin
            rows = ROWS_FULL;
            file = "tests/cases/long_swath/expected.hex";
        end
        for (int index = 0; index < RECORD_LIMIT; index++) begin
            expected[index] = EXPECTED_FILL;
        end
        $readmemh(file, expected);
        expected_count = 0;
        while (expected_count < RECORD_LIMIT && expected[expected_count] !== EXPECTED_FILL) begin
            expected_count++;
        end
        if (expected_count == 0) begin
            $display("BENCH FAIL: no expected records in %s", file);
            $fatal(1, "long swath: no expected records");
        end
        $display("long swath: %0d rows, %0d expected records from %s, period %0.3f ns", rows,
                 expected_count, file, period_ns);

        plain  = {4{BACKGROUND}};
        marked = plain;
        marked[12 * DEFECT_LANE +: 12] = DEFECT_VALUE;

        // Reset, then the configuration word at edge 4 after release
        drive_idle();
        rst_n        = 1'b0;
        defect_ready = 1'b1;
        watching     = 1'b1;
        for (int line = 1; line < RESET_CYCLES; line++) begin
            next_line();
        end
        next_line();
        rst_n = 1'b1;
        for (int line = 1; line < RELEASE_IDLE; line++) begin
            next_line();
        end
        next_line();
        drive_config(CARE_ADDRESS, CARE_VALUE);

        // One swath at full rate
        for (int row = 0; row < rows; row++) begin
            for (int word = 0; word < LINE_WORDS; word++) begin
                next_line();
                drive_word((row >= rows - DEFECT_ROWS && word == DEFECT_WORD) ? marked : plain, plain,
                           word == 0, row == 0 && word == 0, row == rows - 1 && word == LINE_WORDS - 1);
            end
        end

        // Drain and output
        for (int line = 0; line < IDLE_CYCLES; line++) begin
            next_line();
            drive_idle();
        end
        @(posedge clk);
        @(negedge clk);

        if (received != expected_count) begin
            fail($sformatf("%0d records received, %0d expected", received, expected_count));
        end
        $display("long swath: %0d rows, %0d records received, %0d expected", rows, received, expected_count);
        if (failures == 0) begin
            $display("BENCH PASS");
            $finish;
        end else begin
            $display("BENCH FAIL: %0d failures, first: %s", failures, first_failure);
            $fatal(1, "long swath failed");
        end
    end

endmodule
