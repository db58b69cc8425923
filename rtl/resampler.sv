// ============================================================================
// resampler.sv  Bicubic resampling of the reference window
// ============================================================================

module resampler (
    input  logic          clk,
    input  logic          reset_n,
    input  logic          scan_en,
    input  logic          step_valid,
    input  logic [7:0]    step_word,
    input  logic [13:0]   res_row,
    input  logic [1007:0] window,
    input  logic [47:0]   res_test,
    input  logic [31:0]   measured_x,
    input  logic [27:0]   measured_y,
    input  logic          swath_open,
    output logic          sample_valid,
    output logic [13:0]   sample_row,
    output logic [7:0]    sample_word,
    output logic [47:0]   sample_test,
    output logic [47:0]   sample_resampled
);

    localparam int STAGES         = 8;
    localparam int PIXEL_BITS     = 12;
    localparam int WINDOW_COLUMNS = 12;
    localparam int ROW_BITS       = WINDOW_COLUMNS * PIXEL_BITS;
    localparam int TAPS           = 4;
    localparam int COLUMNS        = 7;
    localparam int LANES          = 4;
    localparam int FRACTION       = 20;

    // Sum widths are exact, because the inner taps of a phase add up to at
    // most 1152 and the outer tap magnitudes to at most 128
    localparam int INNER_BITS     = 23;
    localparam int OUTER_BITS     = 19;
    localparam int VALUE_BITS     = 24;
    localparam int LANE_BITS      = 31;
    localparam int SUM_BITS       = 34;

    localparam logic signed [SUM_BITS-1:0] ROUNDING = SUM_BITS'(1) << (FRACTION - 1);

    // ========================================================================
    // Unit clock and stage valids
    // ========================================================================

    logic [STAGES:1] stage_valid;
    logic            unit_enable;
    logic            unit_clock;

    assign unit_enable = step_valid | swath_open | (|stage_valid);

    clock_gate unit_gate (
        .clock       (clk),
        .enable      (unit_enable),
        .test_enable (scan_en),
        .gated_clock (unit_clock)
    );

    always_ff @(posedge unit_clock or negedge reset_n) begin
        if (!reset_n) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[STAGES-1:1], step_valid};
        end
    end

    // ========================================================================
    // Active offsets
    // ========================================================================

    logic        band_start;
    logic [31:0] active_x;
    logic [27:0] active_y;

    assign band_start = step_valid && step_word == 8'd0 && res_row[3:0] == 4'd0 && res_row[13:4] != '0;

    always_ff @(posedge unit_clock or negedge reset_n) begin
        if (!reset_n) begin
            active_x <= '0;
            active_y <= '0;
        end else if (swath_open) begin
            active_x <= '0;
            active_y <= '0;
        end else if (band_start) begin
            active_x <= measured_x;
            active_y <= measured_y;
        end
    end

    // ========================================================================
    // Select (stage 1)
    // ========================================================================

    logic [1:0]  segment;
    logic [31:0] offsets_x;
    logic [27:0] offsets_y;
    logic [7:0]  offset_x;
    logic [6:0]  offset_y;

    // The first step of a band already uses the offsets it loads
    assign segment   = step_word[7:6];
    assign offsets_x = band_start ? measured_x : active_x;
    assign offsets_y = band_start ? measured_y : active_y;
    assign offset_x  = offsets_x[8*segment +: 8];
    assign offset_y  = offsets_y[7*segment +: 7];

    // Window rows 2+iy to 5+iy
    logic [1:0] row_base;

    assign row_base = {~offset_y[6], offset_y[5]};

    // Window columns 3+ix to 9+ix. Integer offsets past -3..2 never come from
    // the fitter and clamp to the window edge, so the select stays inside it.
    localparam int SPAN = COLUMNS * PIXEL_BITS;

    logic [ROW_BITS-1:0] window_rows    [TAPS];
    logic [SPAN-1:0]     window_columns [TAPS];

    always_comb begin
        for (int t = 0; t < TAPS; t++) begin
            window_rows[t] = window[(int'(row_base) + t) * ROW_BITS +: ROW_BITS];
            case (offset_x[7:5])
                3'b100, 3'b101 : window_columns[t] = window_rows[t][0*PIXEL_BITS +: SPAN];
                3'b110         : window_columns[t] = window_rows[t][1*PIXEL_BITS +: SPAN];
                3'b111         : window_columns[t] = window_rows[t][2*PIXEL_BITS +: SPAN];
                3'b000         : window_columns[t] = window_rows[t][3*PIXEL_BITS +: SPAN];
                3'b001         : window_columns[t] = window_rows[t][4*PIXEL_BITS +: SPAN];
                3'b010, 3'b011 : window_columns[t] = window_rows[t][5*PIXEL_BITS +: SPAN];
            endcase
        end
    end

    logic [6:0]  vertical_outer_first;
    logic [10:0] vertical_inner_first;
    logic [9:0]  vertical_inner_second;
    logic [6:0]  vertical_outer_second;

    resampler_coefficients vertical_coefficients (
        .phase        (offset_y[4:0]),
        .outer_first  (vertical_outer_first),
        .inner_first  (vertical_inner_first),
        .inner_second (vertical_inner_second),
        .outer_second (vertical_outer_second)
    );

    // Every column keeps its own copy of the vertical coefficients. A single
    // copy drove 84 multiplier inputs, and its buffer tree took about 2 ns
    // of the multiply cycle after placement.
    logic [SPAN-1:0] select_pixels [TAPS];
    logic [6:0]      select_outer_first  [COLUMNS];
    logic [10:0]     select_inner_first  [COLUMNS];
    logic [9:0]      select_inner_second [COLUMNS];
    logic [6:0]      select_outer_second [COLUMNS];
    logic [4:0]      select_phase_x;

    always_ff @(posedge unit_clock) begin
        if (step_valid) begin
            select_pixels  <= window_columns;
            select_phase_x <= offset_x[4:0];
        end
    end

    // The copies load only when the phase moves, at segment and band starts,
    // so that their clocks stay off for the rest of a segment.
    logic [4:0] vertical_phase;
    logic       vertical_loaded;
    logic       vertical_reload;

    assign vertical_reload = step_valid && (!vertical_loaded || offset_y[4:0] != vertical_phase);

    always_ff @(posedge unit_clock or negedge reset_n) begin
        if (!reset_n) begin
            vertical_loaded <= 1'b0;
        end else if (step_valid) begin
            vertical_loaded <= 1'b1;
        end
    end

    always_ff @(posedge unit_clock) begin
        if (vertical_reload) begin
            vertical_phase <= offset_y[4:0];
            for (int c = 0; c < COLUMNS; c++) begin
                select_outer_first[c]  <= vertical_outer_first;
                select_inner_first[c]  <= vertical_inner_first;
                select_inner_second[c] <= vertical_inner_second;
                select_outer_second[c] <= vertical_outer_second;
            end
        end
    end

    // ========================================================================
    // Vertical products (stage 2)
    // ========================================================================

    logic [INNER_BITS-1:0] vertical_inner [COLUMNS];
    logic [OUTER_BITS-1:0] vertical_outer [COLUMNS];

    always_comb begin
        for (int c = 0; c < COLUMNS; c++) begin
            vertical_inner[c] = select_inner_first[c]  * select_pixels[1][c*PIXEL_BITS +: PIXEL_BITS]
                              + select_inner_second[c] * select_pixels[2][c*PIXEL_BITS +: PIXEL_BITS];
            vertical_outer[c] = select_outer_first[c]  * select_pixels[0][c*PIXEL_BITS +: PIXEL_BITS]
                              + select_outer_second[c] * select_pixels[3][c*PIXEL_BITS +: PIXEL_BITS];
        end
    end

    logic [INNER_BITS-1:0] product_inner [COLUMNS];
    logic [OUTER_BITS-1:0] product_outer [COLUMNS];
    logic [4:0]            product_phase_x;

    always_ff @(posedge unit_clock) begin
        if (stage_valid[1]) begin
            product_inner   <= vertical_inner;
            product_outer   <= vertical_outer;
            product_phase_x <= select_phase_x;
        end
    end

    // ========================================================================
    // Column values (stage 3)
    // ========================================================================

    logic [6:0]  horizontal_outer_first;
    logic [10:0] horizontal_inner_first;
    logic [9:0]  horizontal_inner_second;
    logic [6:0]  horizontal_outer_second;

    resampler_coefficients horizontal_coefficients (
        .phase        (product_phase_x),
        .outer_first  (horizontal_outer_first),
        .inner_first  (horizontal_inner_first),
        .inner_second (horizontal_inner_second),
        .outer_second (horizontal_outer_second)
    );

    // Horizontal coefficients are kept once per lane, for the same reason
    logic signed [VALUE_BITS-1:0] column_value [COLUMNS];
    logic [6:0]                   column_outer_first  [LANES];
    logic [10:0]                  column_inner_first  [LANES];
    logic [9:0]                   column_inner_second [LANES];
    logic [6:0]                   column_outer_second [LANES];

    always_ff @(posedge unit_clock) begin
        if (stage_valid[2]) begin
            for (int c = 0; c < COLUMNS; c++) begin
                column_value[c] <= $signed(VALUE_BITS'(product_inner[c]) - VALUE_BITS'(product_outer[c]));
            end
        end
    end

    logic [4:0] horizontal_phase;
    logic       horizontal_loaded;
    logic       horizontal_reload;

    assign horizontal_reload = stage_valid[2] && (!horizontal_loaded || product_phase_x != horizontal_phase);

    always_ff @(posedge unit_clock or negedge reset_n) begin
        if (!reset_n) begin
            horizontal_loaded <= 1'b0;
        end else if (stage_valid[2]) begin
            horizontal_loaded <= 1'b1;
        end
    end

    always_ff @(posedge unit_clock) begin
        if (horizontal_reload) begin
            horizontal_phase <= product_phase_x;
            for (int k = 0; k < LANES; k++) begin
                column_outer_first[k]  <= horizontal_outer_first;
                column_inner_first[k]  <= horizontal_inner_first;
                column_inner_second[k] <= horizontal_inner_second;
                column_outer_second[k] <= horizontal_outer_second;
            end
        end
    end

    // ========================================================================
    // Horizontal products (stage 4)
    // ========================================================================

    logic signed [SUM_BITS-1:0]  horizontal_inner [LANES];
    logic signed [LANE_BITS-1:0] horizontal_outer [LANES];

    always_comb begin
        for (int k = 0; k < LANES; k++) begin
            horizontal_inner[k] = $signed({1'b0, column_inner_first[k]})  * column_value[k+1]
                                + $signed({1'b0, column_inner_second[k]}) * column_value[k+2];
            horizontal_outer[k] = $signed({1'b0, column_outer_first[k]})  * column_value[k]
                                + $signed({1'b0, column_outer_second[k]}) * column_value[k+3];
        end
    end

    logic signed [SUM_BITS-1:0]  lane_inner [LANES];
    logic signed [LANE_BITS-1:0] lane_outer [LANES];

    always_ff @(posedge unit_clock) begin
        if (stage_valid[3]) begin
            lane_inner <= horizontal_inner;
            lane_outer <= horizontal_outer;
        end
    end

    // ========================================================================
    // Rounding and saturation (stage 5)
    // ========================================================================

    logic signed [SUM_BITS-1:0]          lane_sum     [LANES];
    logic signed [SUM_BITS-FRACTION-1:0] lane_integer [LANES];
    logic [LANES*PIXEL_BITS-1:0]         saturated;

    always_comb begin
        for (int k = 0; k < LANES; k++) begin
            lane_sum[k]     = lane_inner[k] - SUM_BITS'(lane_outer[k]) + ROUNDING;
            lane_integer[k] = lane_sum[k][SUM_BITS-1:FRACTION];
            if (lane_integer[k] < 0) begin
                saturated[k*PIXEL_BITS +: PIXEL_BITS] = '0;
            end else if (lane_integer[k][SUM_BITS-FRACTION-2:PIXEL_BITS] != '0) begin
                saturated[k*PIXEL_BITS +: PIXEL_BITS] = '1;
            end else begin
                saturated[k*PIXEL_BITS +: PIXEL_BITS] = lane_integer[k][PIXEL_BITS-1:0];
            end
        end
    end

    // ========================================================================
    // Result and step alignment (stages 5 to 8)
    // ========================================================================

    localparam int STEP_SLOTS   = STAGES - 1;
    localparam int RESULT_SLOTS = STAGES - 5;

    logic [13:0]                 row_stage    [STAGES:1];
    logic [7:0]                  word_slot    [STEP_SLOTS];
    logic [47:0]                 test_slot    [STEP_SLOTS];
    logic [LANES*PIXEL_BITS-1:0] result_slot  [RESULT_SLOTS];
    logic [2:0]                  step_index;
    logic [1:0]                  result_index;
    logic [7:0]                  word_out;
    logic [47:0]                 test_out;
    logic [LANES*PIXEL_BITS-1:0] resampled_out;

    // The step's word and test pixels wait in seven slots and the result in
    // three, in place of a register per stage. The slot index advances with
    // every unit clock, so a slot is read into the output register at the
    // edge that writes it again, seven or three clocks after it was written.
    always_ff @(posedge unit_clock or negedge reset_n) begin
        if (!reset_n) begin
            step_index   <= 3'd0;
            result_index <= 2'd0;
        end else begin
            step_index   <= (step_index == 3'(STEP_SLOTS - 1)) ? 3'd0 : step_index + 3'd1;
            result_index <= (result_index == 2'(RESULT_SLOTS - 1)) ? 2'd0 : result_index + 2'd1;
        end
    end

    always_ff @(posedge unit_clock) begin
        if (step_valid) begin
            word_slot[step_index] <= step_word;
            test_slot[step_index] <= res_test;
        end
    end

    always_ff @(posedge unit_clock) begin
        if (stage_valid[4]) begin
            result_slot[result_index] <= saturated;
        end
    end

    // The indices never pass the last slot, and a read past it would take
    // the last slot, so that no read leaves the arrays.
    logic [2:0] step_read;
    logic [1:0] result_read;

    assign step_read   = (step_index > 3'(STEP_SLOTS - 1)) ? 3'(STEP_SLOTS - 1) : step_index;
    assign result_read = (result_index > 2'(RESULT_SLOTS - 1)) ? 2'(RESULT_SLOTS - 1) : result_index;

    always_ff @(posedge unit_clock) begin
        if (stage_valid[STAGES-1]) begin
            word_out      <= word_slot[step_read];
            test_out      <= test_slot[step_read];
            resampled_out <= result_slot[result_read];
        end
    end

    // The row moves once a line, so its copies load only when they differ
    always_ff @(posedge unit_clock or negedge reset_n) begin
        if (!reset_n) begin
            row_stage[1] <= 14'd0;
        end else if (step_valid && res_row != row_stage[1]) begin
            row_stage[1] <= res_row;
        end
    end

    // The arithmetic needs five stages. Three more bring the result to the
    // eight-cycle latency that the thresholder and the packer are timed to.
    for (genvar n = 2; n <= STAGES; n++) begin : carry
        always_ff @(posedge unit_clock or negedge reset_n) begin
            if (!reset_n) begin
                row_stage[n] <= 14'd0;
            end else if (stage_valid[n-1] && row_stage[n-1] != row_stage[n]) begin
                row_stage[n] <= row_stage[n-1];
            end
        end
    end

    assign sample_valid     = stage_valid[STAGES];
    assign sample_row       = row_stage[STAGES];
    assign sample_word      = word_out;
    assign sample_test      = test_out;
    assign sample_resampled = resampled_out;

endmodule
