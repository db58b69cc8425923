// ============================================================================
// stream_input_tb.sv  Stream input unit testbench
// ============================================================================

`timescale 1ns / 1ps

module stream_input_tb;

    localparam int STIMULUS_BITS = 112;
    localparam int EXPECTED_BITS = 116;
    localparam int MAX_CYCLES    = 262144;
    localparam int MAX_REPORTS   = 10;
    localparam int ROWS_FULL     = 16384;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    logic        clk = 1'b0;
    logic        rst_n;
    logic        reset_n;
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

    logic        config_write;
    logic [7:0]  config_address;
    logic [39:0] config_value;
    logic        swath_open;
    logic        sequence_bit;
    logic        word_valid;
    logic        word_live;
    logic [13:0] word_row;
    logic [7:0]  word_index;
    logic [47:0] word_test;
    logic [47:0] word_ref;
    logic [13:0] last_row;
    logic        last_row_known;
    logic        eos_request;
    logic        eos_cut;
    logic [7:0]  eos_flags;
    logic [13:0] eos_rows;
    logic        eos_sequence;

    always #3.125 clk = !clk;

    reset_sync synchronizer (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_mode (1'b0),
        .reset_n   (reset_n)
    );

    stream_input dut (
        .clk              (clk),
        .reset_n          (reset_n),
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
        .config_write     (config_write),
        .config_address   (config_address),
        .config_value     (config_value),
        .swath_open       (swath_open),
        .sequence_bit     (sequence_bit),
        .word_valid       (word_valid),
        .word_live        (word_live),
        .word_row         (word_row),
        .word_index       (word_index),
        .word_test        (word_test),
        .word_ref         (word_ref),
        .last_row         (last_row),
        .last_row_known   (last_row_known),
        .eos_request      (eos_request),
        .eos_cut          (eos_cut),
        .eos_flags        (eos_flags),
        .eos_rows         (eos_rows),
        .eos_sequence     (eos_sequence)
    );

    // ------------------------------------------------------------------------
    // Stimulus and comparison
    // ------------------------------------------------------------------------

    logic [STIMULUS_BITS-1:0] stimulus [MAX_CYCLES];
    logic [EXPECTED_BITS-1:0] expected [MAX_CYCLES];
    logic [31:0]              meta [8];
    int                       errors = 0;

    task automatic apply(input logic [STIMULUS_BITS-1:0] vector);
        ref_data         = vector[47:0];
        test_data        = vector[95:48];
        test_valid       = vector[96];
        test_line_start  = vector[97];
        test_swath_start = vector[98];
        test_swath_end   = vector[99];
        test_config      = vector[100];
        ref_valid        = vector[101];
        ref_line_start   = vector[102];
        ref_swath_start  = vector[103];
        ref_swath_end    = vector[104];
        rst_n            = vector[105];
    endtask

    function automatic logic [EXPECTED_BITS-1:0] observed();
        return {1'b0, eos_sequence, eos_rows, eos_flags, eos_cut, eos_request, last_row_known,
                last_row, word_index, word_row, word_live, word_valid, sequence_bit, swath_open,
                config_value, config_address, config_write};
    endfunction

    // Fields are compared only where the expected vector says they mean something
    function automatic logic [EXPECTED_BITS-1:0] compare_mask(input logic [EXPECTED_BITS-1:0] vector);
        logic [EXPECTED_BITS-1:0] mask;
        mask = '0;
        mask[0]     = 1'b1;
        mask[52:49] = 4'hf;
        mask[90:89] = 2'b11;
        if (vector[0]) begin
            mask[48:1] = '1;
        end
        if (vector[51]) begin
            mask[74:53] = '1;
        end
        if (vector[89]) begin
            mask[88:75] = '1;
        end
        if (vector[90]) begin
            mask[114:91] = '1;
        end
        return mask;
    endfunction

    task automatic check_cycle(input int cycle);
        logic [EXPECTED_BITS-1:0] mask;
        logic [EXPECTED_BITS-1:0] actual;
        mask   = compare_mask(expected[cycle]);
        actual = observed();
        if ((actual & mask) !== (expected[cycle] & mask)) begin
            errors++;
            if (errors <= MAX_REPORTS) begin
                $display("cycle %0d: expected %h", cycle, expected[cycle] & mask);
                $display("cycle %0d: observed %h", cycle, actual & mask);
            end
        end

        // A live word carries the data sampled at the previous edge
        if (cycle > 0 && word_valid && word_live
            && (word_test !== stimulus[cycle-1][95:48] || word_ref !== stimulus[cycle-1][47:0])) begin
            errors++;
            if (errors <= MAX_REPORTS) begin
                $display("cycle %0d: word data %h %h", cycle, word_test, word_ref);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Long swaths for the row limit
    // ------------------------------------------------------------------------

    int          live_words;
    int          drain_words;
    int          requests;
    logic [7:0]  last_flags;
    logic [13:0] last_rows;
    logic        last_cut;
    logic        last_sequence;
    logic        counting = 1'b0;

    always @(negedge clk) begin
        if (counting) begin
            if (word_valid && word_live) begin
                live_words++;
            end
            if (word_valid && !word_live) begin
                if (word_row != 14'(drain_words / 256) || word_index != 8'(drain_words % 256)) begin
                    errors++;
                    $display("drain word %0d at row %0d word %0d", drain_words, word_row, word_index);
                end
                drain_words++;
            end
            if (eos_request) begin
                requests++;
                last_flags    = eos_flags;
                last_rows     = eos_rows;
                last_cut      = eos_cut;
                last_sequence = eos_sequence;
            end
        end
    end

    task automatic send_word(input logic line_start, input logic swath_start, input logic swath_end);
        @(posedge clk);
        #0.5;
        test_valid       = 1'b1;
        ref_valid        = 1'b1;
        test_line_start  = line_start;
        ref_line_start   = line_start;
        test_swath_start = swath_start;
        ref_swath_start  = swath_start;
        test_swath_end   = swath_end;
        ref_swath_end    = swath_end;
        test_config      = 1'b0;
    endtask

    task automatic send_idle(input int cycles);
        repeat (cycles) begin
            @(posedge clk);
            #0.5;
            test_valid = 1'b0;
            ref_valid  = 1'b0;
        end
    endtask

    task automatic send_full_swath(input logic with_end);
        for (int row = 0; row < ROWS_FULL; row++) begin
            for (int index = 0; index < 256; index++) begin
                send_word(index == 0, row == 0 && index == 0,
                          with_end && row == ROWS_FULL - 1 && index == 255);
            end
        end
    endtask

    task automatic expect_request(input string name, input logic cut, input logic [7:0] flags,
                                  input logic [13:0] rows, input logic sequence_value);
        if (requests != 1 || last_cut !== cut || last_flags !== flags || last_rows !== rows
            || last_sequence !== sequence_value) begin
            errors++;
            $display("%s: %0d requests, cut %b flags %h rows %0d sequence %b", name, requests,
                     last_cut, last_flags, last_rows, last_sequence);
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        string directory;
        int    cycles;

        if (!$value$plusargs("cases=%s", directory)) begin
            directory = "tests/cases/units/stream_input";
        end
        $readmemh({directory, "/stimulus.hex"}, stimulus);
        $readmemh({directory, "/expected.hex"}, expected);
        $readmemh({directory, "/meta.hex"}, meta);
        cycles = int'(meta[0]);

        // Generated cycles
        apply('0);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(posedge clk);
            #0.5;
            apply(stimulus[cycle]);
            @(negedge clk);
            check_cycle(cycle);
        end

        // A 16,384-row swath ends normally and its drain rows wrap
        apply('0);
        rst_n = 1'b0;
        send_idle(2);
        rst_n = 1'b1;
        send_idle(4);
        live_words  = 0;
        drain_words = 0;
        requests    = 0;
        counting    = 1'b1;
        send_full_swath(1'b1);
        send_idle(800);
        expect_request("full swath", 1'b0, 8'h00, 14'h3fff, 1'b1);
        if (live_words != ROWS_FULL * 256 || drain_words != 768) begin
            errors++;
            $display("full swath: %0d live words, %0d drain words", live_words, drain_words);
        end

        // A line start for row 16,384
        live_words  = 0;
        drain_words = 0;
        requests    = 0;
        send_full_swath(1'b0);
        send_word(1'b1, 1'b0, 1'b0);
        send_idle(4);
        expect_request("row overflow", 1'b1, 8'h20, 14'h3fff, 1'b0);
        if (live_words != ROWS_FULL * 256) begin
            errors++;
            $display("row overflow: %0d live words", live_words);
        end
        counting = 1'b0;

        if (errors == 0) begin
            $display("UNIT PASS stream_input %0d cycles", cycles);
        end else begin
            $display("UNIT FAIL stream_input %0d errors", errors);
        end
        $finish;
    end

endmodule
