// ============================================================================
// correlator.sv  Cross-correlation sums per segment and band
// ============================================================================

module correlator (
    input  logic          clk,
    input  logic          reset_n,
    input  logic          scan_en,
    input  logic          step_valid,
    input  logic [7:0]    step_word,
    input  logic [13:0]   corr_row,
    input  logic [1007:0] window,
    input  logic [47:0]   corr_test,
    input  logic [3:0]    segment_active,
    input  logic          swath_open,
    output logic          bank_valid,
    output logic [1:0]    bank_segment,
    output logic [23:0]   bank_st,
    output logic [35:0]   bank_stt,
    output logic [359:0]  bank_sr,
    output logic [539:0]  bank_srr,
    output logic [569:0]  bank_square_sum
);

    localparam int LANES   = 4;
    localparam int ROWS    = 3;
    localparam int COLUMNS = 8;
    localparam int SHIFTS  = 5;
    localparam int OFFSETS = ROWS * SHIFTS;

    // ========================================================================
    // Step control
    // ========================================================================
    logic       armed;
    logic       swath_first_step;
    logic       accept;
    logic       work;
    logic       rotate;
    logic       first;
    logic       last;
    logic       band_end;
    logic [1:0] segment;

    assign segment          = step_word[7:6];
    assign first            = step_word[5:0] == 6'd0;
    assign last             = step_word[5:0] == 6'd63;
    assign band_end         = corr_row[3:0] == 4'd15;
    assign swath_first_step = (corr_row == 14'd0) && (step_word == 8'd0);
    assign accept           = step_valid && !swath_open && (armed || swath_first_step);
    assign work             = accept && segment_active[segment];
    assign rotate           = accept && first;

    // Steps of an abandoned swath can still arrive just after a swath start.
    // They are dropped until the new swath's row 0, word 0.
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            armed <= 1'b0;
        end else if (swath_open) begin
            armed <= 1'b0;
        end else if (accept) begin
            armed <= 1'b1;
        end
    end

    // Stage valids
    logic [3:1] stage_work;
    logic [3:1] stage_rotate;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage_work   <= '0;
            stage_rotate <= '0;
        end else if (swath_open) begin
            stage_work   <= '0;
            stage_rotate <= '0;
        end else begin
            stage_work   <= {stage_work[2:1], work};
            stage_rotate <= {stage_rotate[2:1], rotate};
        end
    end

    // Step position along the pipeline
    logic [3:1] stage_first;
    logic [3:1] stage_last;
    logic [3:1] stage_band_end;
    logic [1:0] stage_segment [1:3];

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage_first    <= '0;
            stage_last     <= '0;
            stage_band_end <= '0;
            for (int stage = 1; stage <= 3; stage++) begin
                stage_segment[stage] <= 2'd0;
            end
        end else begin
            if (accept) begin
                stage_first[1]    <= first;
                stage_last[1]     <= last;
                stage_band_end[1] <= band_end;
                stage_segment[1]  <= segment;
            end
            for (int stage = 2; stage <= 3; stage++) begin
                if (stage_work[stage - 1] || stage_rotate[stage - 1]) begin
                    stage_first[stage]    <= stage_first[stage - 1];
                    stage_last[stage]     <= stage_last[stage - 1];
                    stage_band_end[stage] <= stage_band_end[stage - 1];
                    stage_segment[stage]  <= stage_segment[stage - 1];
                end
            end
        end
    end

    // ========================================================================
    // Stage 1: operand registers
    // ========================================================================
    // Window rows 4 to 6 are reference rows yc-1 to yc+1, and window columns
    // 2 to 9 cover every dx for the four lanes.
    logic [LANES-1:0][11:0]              test_pixel;
    logic [ROWS-1:0][COLUMNS-1:0][11:0]  reference_pixel;

    always_ff @(posedge clk) begin
        if (work) begin
            for (int lane = 0; lane < LANES; lane++) begin
                test_pixel[lane] <= corr_test[12 * lane +: 12];
            end
            for (int row = 0; row < ROWS; row++) begin
                for (int column = 0; column < COLUMNS; column++) begin
                    reference_pixel[row][column] <= window[((4 + row) * 12 + 2 + column) * 12 +: 12];
                end
            end
        end
    end

    // ========================================================================
    // Stage 2: pair sums and reference squares
    // ========================================================================
    // The bank sums (T + R)^2 per offset, one 13-bit square per lane and
    // offset instead of a 12x12 product. The fitter recovers Str from it as
    // (Sq - Srr - Stt) / 2.
    logic [OFFSETS-1:0][LANES-1:0][12:0] pair;
    logic [LANES-1:0][23:0]              test_square;
    logic [ROWS-1:0][3:0][23:0]          middle_square;
    logic [ROWS-1:0][1:0][23:0]          outer_square;
    logic [ROWS-1:0][3:0][11:0]          middle_pixel;
    logic [ROWS-1:0][1:0][11:0]          outer_pixel;
    logic [13:0]                         test_total;

    logic [ROWS-1:0][1:0][11:0]          outer_select;
    logic                                edge_step;

    // Outer columns 2 and 3 at a segment's first word, 8 and 9 at its last
    assign edge_step = stage_first[1] || stage_last[1];

    // The outer squares are taken only at edge steps, so their operands are
    // held at zero in between and the squarers stay still.
    logic [ROWS-1:0][1:0][11:0] outer_choice;

    always_comb begin
        for (int row = 0; row < ROWS; row++) begin
            for (int side = 0; side < 2; side++) begin
                outer_choice[row][side] = stage_first[1] ? reference_pixel[row][side]
                                                         : reference_pixel[row][6 + side];
            end
        end
    end

    operand_hold #(
        .WIDTH (ROWS * 2 * 12)
    ) outer_hold (
        .data   (outer_choice),
        .enable (edge_step),
        .held   (outer_select)
    );

    always_ff @(posedge clk) begin
        if (stage_work[1]) begin
            for (int row = 0; row < ROWS; row++) begin
                for (int shift = 0; shift < SHIFTS; shift++) begin
                    for (int lane = 0; lane < LANES; lane++) begin
                        pair[row * SHIFTS + shift][lane] <= 13'(test_pixel[lane])
                                                          + 13'(reference_pixel[row][lane + shift]);
                    end
                end
            end

            for (int lane = 0; lane < LANES; lane++) begin
                test_square[lane] <= test_pixel[lane] * test_pixel[lane];
            end

            for (int row = 0; row < ROWS; row++) begin
                for (int column = 0; column < 4; column++) begin
                    middle_pixel[row][column]  <= reference_pixel[row][2 + column];
                    middle_square[row][column] <= reference_pixel[row][2 + column]
                                                * reference_pixel[row][2 + column];
                end
            end

            test_total <= 14'(test_pixel[0]) + 14'(test_pixel[1])
                        + 14'(test_pixel[2]) + 14'(test_pixel[3]);
        end
    end

    // Outer squares change only twice per segment
    always_ff @(posedge clk) begin
        if (stage_work[1] && edge_step) begin
            for (int row = 0; row < ROWS; row++) begin
                for (int side = 0; side < 2; side++) begin
                    outer_pixel[row][side]  <= outer_select[row][side];
                    outer_square[row][side] <= outer_select[row][side] * outer_select[row][side];
                end
            end
        end
    end

    // ========================================================================
    // Stage 3: per-offset increments
    // ========================================================================
    logic [OFFSETS-1:0][14:0] reference_sum_next;
    logic [OFFSETS-1:0][26:0] reference_square_sum_next;
    logic [OFFSETS-1:0][27:0] pair_square_sum_next;
    logic [25:0]              test_square_sum_next;

    for (genvar row = 0; row < ROWS; row++) begin : gen_row
        correlator_edge_sums #(
            .WIDTH     (12),
            .SUM_WIDTH (15)
        ) pixel_sums (
            .middle (middle_pixel[row]),
            .outer  (outer_pixel[row]),
            .first  (stage_first[2]),
            .last   (stage_last[2]),
            .sums   (reference_sum_next[row * SHIFTS +: SHIFTS])
        );

        correlator_edge_sums #(
            .WIDTH     (24),
            .SUM_WIDTH (27)
        ) square_sums (
            .middle (middle_square[row]),
            .outer  (outer_square[row]),
            .first  (stage_first[2]),
            .last   (stage_last[2]),
            .sums   (reference_square_sum_next[row * SHIFTS +: SHIFTS])
        );
    end

    always_comb begin
        for (int offset = 0; offset < OFFSETS; offset++) begin
            pair_square_sum_next[offset] = '0;
            for (int lane = 0; lane < LANES; lane++) begin
                pair_square_sum_next[offset] = pair_square_sum_next[offset]
                                             + pair[offset][lane] * pair[offset][lane];
            end
        end
    end

    assign test_square_sum_next = 26'(test_square[0]) + 26'(test_square[1])
                                + 26'(test_square[2]) + 26'(test_square[3]);

    logic [OFFSETS-1:0][14:0] reference_sum;
    logic [OFFSETS-1:0][26:0] reference_square_sum;
    logic [OFFSETS-1:0][27:0] pair_square_sum;
    logic [25:0]              test_square_sum;
    logic [13:0]              test_sum;

    always_ff @(posedge clk) begin
        if (stage_work[2]) begin
            reference_sum        <= reference_sum_next;
            reference_square_sum <= reference_square_sum_next;
            pair_square_sum      <= pair_square_sum_next;
            test_square_sum      <= test_square_sum_next;
            test_sum             <= test_total;
        end
    end

    // ========================================================================
    // Stage 4: accumulator banks
    // ========================================================================
    correlator_ring ring (
        .clk                  (clk),
        .reset_n              (reset_n),
        .scan_en              (scan_en),
        .swath_open           (swath_open),
        .segment_active       (segment_active),
        .accumulate           (stage_work[3]),
        .rotate               (stage_rotate[3]),
        .last                 (stage_last[3]),
        .band_end             (stage_band_end[3]),
        .segment              (stage_segment[3]),
        .test_sum             (test_sum),
        .test_square_sum      (test_square_sum),
        .reference_sum        (reference_sum),
        .reference_square_sum (reference_square_sum),
        .pair_square_sum      (pair_square_sum),
        .bank_valid           (bank_valid),
        .bank_segment         (bank_segment),
        .bank_st              (bank_st),
        .bank_stt             (bank_stt),
        .bank_sr              (bank_sr),
        .bank_srr             (bank_srr),
        .bank_square_sum      (bank_square_sum)
    );

endmodule
