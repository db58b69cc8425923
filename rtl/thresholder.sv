// ============================================================================
// thresholder.sv  Difference, adaptive limits and defect flags
// ============================================================================

module thresholder (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        sample_valid,
    input  logic [13:0] sample_row,
    input  logic [7:0]  sample_word,
    input  logic [47:0] sample_test,
    input  logic [47:0] sample_resampled,
    input  logic [31:0] bright_gain,
    input  logic [31:0] dark_gain,
    input  logic [47:0] bright_floor,
    input  logic [47:0] dark_floor,
    input  logic [31:0] care_mask,
    input  logic [3:0]  segment_active,
    input  logic        swath_open,
    output logic        flag_valid,
    output logic [13:0] flag_row,
    output logic [7:0]  flag_word,
    output logic [3:0]  defect_flags,
    output logic [3:0]  polarity,
    output logic [31:0] magnitude
);

    // Samples still in flight from the old swath arrive after an early swath
    // start. They are ignored for FLUSH_CYCLES so they cannot disturb the band
    // sums or the band 0 limits of the new swath.
    localparam int FLUSH_CYCLES = 24;

    // ------------------------------------------------------------------------
    // Unit clock gate
    // ------------------------------------------------------------------------

    logic       unit_clock;
    logic       unit_enable;
    logic       stage_valid;
    logic [3:0] sum_accumulate;
    logic       sum_band_end;
    logic       band_end;
    logic       update_valid;
    logic       update_dark;
    logic       product_valid;
    logic       limit_valid;
    logic [4:0] flush_count;

    assign unit_enable = sample_valid || stage_valid || flag_valid || (sum_accumulate != 4'd0)
                      || sum_band_end || band_end || update_valid || update_dark || product_valid
                      || limit_valid
                      || swath_open || (flush_count != 5'd0);

    clock_gate unit_gate (
        .clock       (clk),
        .enable      (unit_enable),
        .test_enable (scan_en),
        .gated_clock (unit_clock)
    );

    // ------------------------------------------------------------------------
    // Flush after swath start
    // ------------------------------------------------------------------------

    logic sample_taken;

    always_ff @(posedge unit_clock or negedge reset_n) begin
        if (!reset_n) begin
            flush_count <= 5'd0;
        end else if (swath_open) begin
            flush_count <= 5'(FLUSH_CYCLES);
        end else if (flush_count != 5'd0) begin
            flush_count <= flush_count - 5'd1;
        end
    end

    assign sample_taken = sample_valid && !swath_open && (flush_count == 5'd0);

    // ------------------------------------------------------------------------
    // Stage 1: difference and limit select
    // ------------------------------------------------------------------------

    logic [13:0] stage_row;
    logic [7:0]  stage_word;
    logic [3:0]  stage_sign;
    logic [47:0] stage_absolute;
    logic        stage_care;
    logic        stage_band_end;
    logic [11:0] stage_bright_limit;
    logic [11:0] stage_dark_limit;

    logic [47:0] limit_bright;
    logic [47:0] limit_dark;
    logic [3:0]  band_zero;

    logic [1:0]  sample_segment;
    logic [3:0]  difference_sign;
    logic [47:0] difference_absolute;

    assign sample_segment = sample_word[7:6];

    for (genvar k = 0; k < 4; k++) begin : lane_difference
        logic [12:0] difference;

        assign difference                    = {1'b0, sample_test[12*k+:12]} - {1'b0, sample_resampled[12*k+:12]};
        assign difference_sign[k]            = difference[12];
        assign difference_absolute[12*k+:12] = difference[12] ? 12'(-difference) : difference[11:0];
    end

    always_ff @(posedge unit_clock or negedge reset_n) begin
        if (!reset_n) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= sample_taken;
        end
    end

    always_ff @(posedge unit_clock) begin
        if (sample_taken) begin
            stage_row      <= sample_row;
            stage_word     <= sample_word;
            stage_sign     <= difference_sign;
            stage_absolute <= difference_absolute;
            stage_care     <= care_mask[sample_word[7:3]];
            stage_band_end <= (sample_row[3:0] == 4'd15) && (sample_word[5:0] == 6'd63);

            if (band_zero[sample_segment]) begin
                stage_bright_limit <= bright_floor[12*sample_segment+:12];
                stage_dark_limit   <= dark_floor[12*sample_segment+:12];
            end else begin
                stage_bright_limit <= limit_bright[12*sample_segment+:12];
                stage_dark_limit   <= limit_dark[12*sample_segment+:12];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: compare and flags
    // ------------------------------------------------------------------------

    logic [3:0]  bright;
    logic [3:0]  dark;
    logic [31:0] lane_magnitude;

    for (genvar k = 0; k < 4; k++) begin : lane_compare
        assign bright[k] = stage_care && !stage_sign[k] && (stage_absolute[12*k+:12] > stage_bright_limit);
        assign dark[k]   = stage_care && stage_sign[k] && (stage_absolute[12*k+:12] > stage_dark_limit);

        assign lane_magnitude[8*k+:8] = (bright[k] || dark[k]) ? stage_absolute[12*k+4+:8] : 8'd0;
    end

    always_ff @(posedge unit_clock or negedge reset_n) begin
        if (!reset_n) begin
            flag_valid <= 1'b0;
        end else begin
            flag_valid <= stage_valid && !swath_open;
        end
    end

    always_ff @(posedge unit_clock) begin
        if (stage_valid) begin
            flag_row     <= stage_row;
            flag_word    <= stage_word;
            defect_flags <= bright | dark;
            polarity     <= bright;
            magnitude    <= lane_magnitude;
        end
    end

    // ------------------------------------------------------------------------
    // Band sums of absolute difference
    // ------------------------------------------------------------------------

    // The four lanes' word sum is registered, and the band sums accumulate it
    // one cycle later. The band end and the limit update follow one cycle
    // later to match, which the segment's next band, at least 190 steps
    // away, allows.
    logic [1:0]  stage_segment;
    logic [13:0] word_sum;
    logic [13:0] sum_word;
    logic [1:0]  sum_segment;
    logic [1:0]  band_end_segment;
    logic [95:0] band_sum;
    logic [1:0]  update_segment;

    assign stage_segment = stage_word[7:6];
    assign word_sum      = 14'(stage_absolute[11:0]) + 14'(stage_absolute[23:12])
                         + 14'(stage_absolute[35:24]) + 14'(stage_absolute[47:36]);

    always_ff @(posedge unit_clock or negedge reset_n) begin
        if (!reset_n) begin
            sum_accumulate <= 4'd0;
            sum_band_end   <= 1'b0;
            sum_segment    <= 2'd0;
        end else begin
            for (int s = 0; s < 4; s++) begin
                sum_accumulate[s] <= stage_valid && (stage_segment == 2'(s)) && segment_active[s]
                                  && !swath_open;
            end
            sum_band_end <= stage_valid && stage_band_end && !swath_open;
            sum_segment  <= stage_segment;
        end
    end

    always_ff @(posedge unit_clock) begin
        if (stage_valid) begin
            sum_word <= word_sum;
        end
    end

    for (genvar s = 0; s < 4; s++) begin : segment_sum
        logic clear;

        assign clear = swath_open || (band_end && band_end_segment == 2'(s));

        always_ff @(posedge unit_clock or negedge reset_n) begin
            if (!reset_n) begin
                band_sum[24*s+:24] <= 24'd0;
            end else if (clear) begin
                band_sum[24*s+:24] <= 24'd0;
            end else if (sum_accumulate[s]) begin
                band_sum[24*s+:24] <= band_sum[24*s+:24] + 24'(sum_word);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Limits for the next band
    // ------------------------------------------------------------------------

    always_ff @(posedge unit_clock or negedge reset_n) begin
        if (!reset_n) begin
            band_end         <= 1'b0;
            band_end_segment <= 2'd0;
        end else begin
            band_end         <= sum_band_end && !swath_open;
            band_end_segment <= sum_segment;
        end
    end

    // One limit unit serves both polarities, bright in the first cycle after
    // the band end and dark in the second. The products of the gain's two
    // nibbles, their scaled sum and the compare with the floor take a cycle
    // each, so each limit is written three cycles after its operands are
    // loaded.
    logic [11:0] operand_mad;
    logic [7:0]  operand_gain;
    logic [11:0] operand_floor;
    logic [15:0] partial_low;
    logic [15:0] partial_high;
    logic [11:0] partial_floor;
    logic        product_dark;
    logic [1:0]  product_segment;
    logic [11:0] scaled_mad;
    logic [11:0] limit_scaled;
    logic [11:0] limit_floor;
    logic        limit_dark_pending;
    logic [1:0]  limit_segment;
    logic [11:0] next_limit;

    always_ff @(posedge unit_clock or negedge reset_n) begin
        if (!reset_n) begin
            update_valid       <= 1'b0;
            update_dark        <= 1'b0;
            update_segment     <= 2'd0;
            product_valid      <= 1'b0;
            product_dark       <= 1'b0;
            product_segment    <= 2'd0;
            limit_valid        <= 1'b0;
            limit_dark_pending <= 1'b0;
            limit_segment      <= 2'd0;
        end else begin
            update_valid       <= band_end && !swath_open;
            update_dark        <= update_valid && !swath_open;
            update_segment     <= update_valid ? update_segment : band_end_segment;
            product_valid      <= (update_valid || update_dark) && !swath_open;
            product_dark       <= update_dark;
            product_segment    <= update_segment;
            limit_valid        <= product_valid && !swath_open;
            limit_dark_pending <= product_dark;
            limit_segment      <= product_segment;
        end
    end

    // MAD is the band sum divided by the 4096 pixels of a segment band
    always_ff @(posedge unit_clock) begin
        if (band_end) begin
            operand_mad   <= band_sum[24*band_end_segment+12+:12];
            operand_gain  <= bright_gain[8*band_end_segment+:8];
            operand_floor <= bright_floor[12*band_end_segment+:12];
        end else if (update_valid) begin
            operand_gain  <= dark_gain[8*update_segment+:8];
            operand_floor <= dark_floor[12*update_segment+:12];
        end
    end

    always_ff @(posedge unit_clock) begin
        if (update_valid || update_dark) begin
            partial_low   <= 16'(operand_mad * operand_gain[3:0]);
            partial_high  <= 16'(operand_mad * operand_gain[7:4]);
            partial_floor <= operand_floor;
        end
    end

    thresholder_limit limit_unit (
        .partial_low  (partial_low),
        .partial_high (partial_high),
        .scaled       (scaled_mad)
    );

    always_ff @(posedge unit_clock) begin
        if (product_valid) begin
            limit_scaled <= scaled_mad;
            limit_floor  <= partial_floor;
        end
    end

    assign next_limit = (limit_scaled > limit_floor) ? limit_scaled : limit_floor;

    for (genvar s = 0; s < 4; s++) begin : segment_limit
        logic write_bright;
        logic write_dark;

        assign write_bright = limit_valid && !limit_dark_pending && (limit_segment == 2'(s)) && !swath_open;
        assign write_dark   = limit_valid && limit_dark_pending && (limit_segment == 2'(s)) && !swath_open;

        always_ff @(posedge unit_clock or negedge reset_n) begin
            if (!reset_n) begin
                band_zero[s] <= 1'b1;
            end else if (swath_open) begin
                band_zero[s] <= 1'b1;
            end else if (write_dark) begin
                band_zero[s] <= 1'b0;
            end
        end

        always_ff @(posedge unit_clock) begin
            if (write_bright) begin
                limit_bright[12*s+:12] <= next_limit;
            end
        end

        always_ff @(posedge unit_clock) begin
            if (write_dark) begin
                limit_dark[12*s+:12] <= next_limit;
            end
        end
    end

endmodule
