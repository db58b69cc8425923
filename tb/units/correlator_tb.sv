// ============================================================================
// correlator_tb.sv  Correlator unit testbench against generated bank sums
// ============================================================================

`timescale 1ns / 1ps

module correlator_tb;

    localparam int WORDS        = 256;
    localparam int MAXIMUM_ROWS = 512;
    localparam int MAXIMUM_BANK = 256;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------
    logic          clk = 1'b0;
    logic          reset_n;
    logic          scan_en;
    logic          step_valid;
    logic [7:0]    step_word;
    logic [13:0]   corr_row;
    logic [1007:0] window;
    logic [47:0]   corr_test;
    logic [3:0]    segment_active;
    logic          swath_open;
    logic          bank_valid;
    logic [1:0]    bank_segment;
    logic [23:0]   bank_st;
    logic [35:0]   bank_stt;
    logic [359:0]  bank_sr;
    logic [539:0]  bank_srr;
    logic [569:0]  bank_square_sum;

    correlator dut (.*);

    always #5 clk = ~clk;

    // ------------------------------------------------------------------------
    // Case files
    // ------------------------------------------------------------------------
    logic [95:0]   image_words [MAXIMUM_ROWS * WORDS];
    logic [31:0]   swath_table [64];
    logic [31:0]   meta [8];
    logic [1535:0] expected [MAXIMUM_BANK];
    string         case_folder;

    // ------------------------------------------------------------------------
    // Reference window
    // ------------------------------------------------------------------------
    // Words of an inactive segment other than its first and last are never
    // read from the line buffers and arrive as zero.
    function automatic logic [11:0] reference_at(int row_base, int rows, logic [3:0] active,
                                                 int row, int column);
        int clamped_row;
        int clamped_column;
        int word;
        clamped_row    = row < 0 ? 0 : (row > rows - 1 ? rows - 1 : row);
        clamped_column = column < 0 ? 0 : (column > 1023 ? 1023 : column);
        word           = clamped_column / 4;
        if (!active[word / 64] && (word % 64 != 0) && (word % 64 != 63)) begin
            return 12'd0;
        end
        return image_words[(row_base + clamped_row) * WORDS + word][12 * (clamped_column % 4) +: 12];
    endfunction

    // Rows and columns the correlator must not use carry random values
    task automatic drive_step(int row_base, int rows, logic [3:0] active, int row, int word);
        logic [11:0] pixel;
        step_valid = 1'b1;
        step_word  = 8'(word);
        corr_row   = 14'(row);
        corr_test  = image_words[(row_base + row) * WORDS + word][95:48];
        for (int window_row = 0; window_row < 7; window_row++) begin
            for (int window_column = 0; window_column < 12; window_column++) begin
                if (window_row >= 4 && window_column >= 2 && window_column <= 9) begin
                    pixel = reference_at(row_base, rows, active, row - 5 + window_row,
                                         4 * word - 4 + window_column);
                end else begin
                    pixel = 12'($urandom);
                end
                window[(window_row * 12 + window_column) * 12 +: 12] = pixel;
            end
        end
    endtask

    task automatic drive_idle();
        step_valid = 1'b0;
        step_word  = 8'($urandom);
        corr_row   = 14'($urandom);
        corr_test  = {$urandom, $urandom};
        for (int part = 0; part < 32; part++) begin
            window[32 * part +: 32] = $urandom;
        end
    endtask

    // ------------------------------------------------------------------------
    // Bank checker
    // ------------------------------------------------------------------------
    int banks_seen = 0;
    int errors     = 0;

    function automatic void report_field(string name, int offset, logic [63:0] got, logic [63:0] want);
        if (got !== want) begin
            errors++;
            if (errors <= 20) begin
                $display("bank %0d %s[%0d]: got %0d, expected %0d", banks_seen, name, offset, got, want);
            end
        end
    endfunction

    always @(posedge clk) begin
        if (reset_n && bank_valid) begin
            if (banks_seen >= int'(meta[1])) begin
                errors++;
                $display("unexpected bank %0d for segment %0d", banks_seen, bank_segment);
            end else begin
                logic [1535:0] want;
                want = expected[banks_seen];
                report_field("segment", 0, 64'(bank_segment), 64'(want[1531:1530]));
                report_field("st", 0, 64'(bank_st), 64'(want[1529:1506]));
                report_field("stt", 0, 64'(bank_stt), 64'(want[1505:1470]));
                for (int offset = 0; offset < 15; offset++) begin
                    report_field("sr", offset, 64'(bank_sr[24 * offset +: 24]),
                                 64'(want[1110 + 24 * offset +: 24]));
                    report_field("srr", offset, 64'(bank_srr[36 * offset +: 36]),
                                 64'(want[570 + 36 * offset +: 36]));
                    report_field("square", offset, 64'(bank_square_sum[38 * offset +: 38]),
                                 64'(want[38 * offset +: 38]));
                end
            end
            banks_seen++;
        end
    end

    // ------------------------------------------------------------------------
    // Bank clock activity
    // ------------------------------------------------------------------------
    // The head is clocked once per step of an active segment, and a ring
    // position only when the bank moving into it is active.
    int head_clocks = 0;
    int ring_clocks = 0;

    always @(posedge dut.ring.head_clock) head_clocks++;
    always @(posedge dut.ring.ring_1_clock) ring_clocks++;
    always @(posedge dut.ring.ring_2_clock) ring_clocks++;
    always @(posedge dut.ring.ring_3_clock) ring_clocks++;

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
    initial begin
        int swaths;
        int rows;
        int stop_row;
        int stop_word;
        int gap_mode;
        int spill;
        int row_base;
        int last_word;
        int next_word;
        logic [3:0] active;
        logic       open_pending;
        logic [15:0] irregular;
        int head_start;
        int ring_start;
        int head_expected;
        int ring_expected;
        int segment;

        if (!$value$plusargs("cases=%s", case_folder)) begin
            case_folder = "tests/cases/units/correlator";
        end
        $readmemh({case_folder, "/meta.hex"}, meta);
        $readmemh({case_folder, "/swaths.hex"}, swath_table);
        $readmemh({case_folder, "/expected.hex"}, expected);
        $readmemh({case_folder, "/images.hex"}, image_words, 0, int'(meta[2]) * WORDS - 1);
        swaths = int'(meta[0]);

        reset_n        = 1'b0;
        scan_en        = 1'b0;
        swath_open     = 1'b0;
        segment_active = 4'b0000;
        irregular      = 16'hace1;
        drive_idle();
        repeat (3) @(negedge clk);
        reset_n = 1'b1;
        repeat (2) @(negedge clk);

        open_pending = 1'b1;
        for (int swath = 0; swath < swaths; swath++) begin
            rows      = int'(swath_table[8 * swath + 0]);
            stop_row  = int'(swath_table[8 * swath + 1]);
            stop_word = int'(swath_table[8 * swath + 2]);
            active    = 4'(swath_table[8 * swath + 3]);
            gap_mode  = int'(swath_table[8 * swath + 4]);
            spill     = int'(swath_table[8 * swath + 5]);
            row_base  = int'(swath_table[8 * swath + 6]);

            head_start    = head_clocks;
            ring_start    = ring_clocks;
            head_expected = 0;
            ring_expected = 0;

            // Swath start
            if (open_pending) begin
                swath_open = 1'b1;
                drive_idle();
                @(negedge clk);
            end
            swath_open     = 1'b0;
            segment_active = active;
            drive_idle();
            repeat (4) @(negedge clk);

            // Steps
            for (int row = 0; row <= stop_row; row++) begin
                last_word = (row == stop_row) ? stop_word : WORDS - 1;
                for (int word = 0; word <= last_word; word++) begin
                    drive_step(row_base, rows, active, row, word);
                    segment = word / 64;
                    head_expected += int'(active[segment]);
                    if (word % 64 == 0) begin
                        ring_expected += int'(active[(segment + 1) % 4]) + int'(active[(segment + 2) % 4])
                                       + int'(active[(segment + 3) % 4]);
                    end
                    @(negedge clk);
                    irregular = {irregular[14:0], irregular[15] ^ irregular[13] ^ irregular[12] ^ irregular[10]};
                    if (gap_mode == 1 || (gap_mode == 2 && irregular[0])) begin
                        drive_idle();
                        @(negedge clk);
                    end
                end
            end

            // Abandoned swath: the next swath start follows at once, and stale
            // steps keep coming for a few cycles
            if (spill > 0 && swath + 1 < swaths) begin
                next_word = stop_word + 1;
                for (int stale = 0; stale < spill; stale++) begin
                    swath_open     = (stale == 0);
                    segment_active = 4'(swath_table[8 * (swath + 1) + 3]);
                    drive_step(row_base, rows, active, stop_row, next_word + stale);
                    @(negedge clk);
                end
                open_pending = 1'b0;
            end else begin
                drive_idle();
                repeat (12) @(negedge clk);
                open_pending = 1'b1;
                if (head_clocks - head_start != head_expected || ring_clocks - ring_start != ring_expected) begin
                    errors++;
                    $display("swath %0d bank clocks: head %0d ring %0d, expected %0d and %0d", swath,
                             head_clocks - head_start, ring_clocks - ring_start, head_expected, ring_expected);
                end
            end
        end

        drive_idle();
        repeat (20) @(negedge clk);

        if (banks_seen != int'(meta[1])) begin
            errors++;
            $display("banks seen %0d, expected %0d", banks_seen, meta[1]);
        end
        if (errors == 0) begin
            $display("UNIT PASS correlator: %0d banks checked", banks_seen);
        end else begin
            $display("UNIT FAIL correlator: %0d errors", errors);
        end
        $finish;
    end

endmodule
