// ============================================================================
// peak_fitter_store.sv  Reduced bank slots in block floating point
// ============================================================================

module peak_fitter_store (
    input  logic               clk,
    input  logic               reset_n,
    input  logic               flush,
    input  logic               allocate,
    input  logic [1:0]         allocate_slot,
    input  logic [1:0]         allocate_segment,
    input  logic               write_valid,
    input  logic [1:0]         write_slot,
    input  logic [1:0]         write_kind,
    input  logic [3:0]         write_offset,
    input  logic signed [49:0] write_value,
    input  logic [1:0]         read_slot,
    input  logic [3:0]         read_offset,
    output logic [2:0]         slot_ready,
    output logic               read_flat,
    output logic [1:0]         read_segment,
    output logic               read_negative,
    output logic [14:0]        read_magnitude,
    output logic [15:0]        read_variance,
    output logic               read_valid
);

    localparam int SLOTS   = 3;
    localparam int OFFSETS = 15;

    localparam logic [1:0] KIND_COVARIANCE = 2'd0;
    localparam logic [1:0] KIND_VARIANCE   = 2'd1;
    localparam logic [1:0] KIND_TEST       = 2'd2;

    // ========================================================================
    // Write side normalization
    // ========================================================================

    function automatic logic [5:0] bit_length(input logic [48:0] value);
        logic [5:0] length;
        length = 6'd0;
        for (int i = 0; i < 49; i++) begin
            if (value[i]) begin
                length = 6'(i + 1);
            end
        end
        return length;
    endfunction

    logic        value_negative;
    logic [48:0] value_magnitude;
    logic [5:0]  value_length;
    logic [5:0]  value_exponent;
    logic [48:0] value_shifted;
    logic [48:0] value_lost_mask;
    logic [14:0] value_mantissa;
    logic        value_sticky;
    logic        value_positive;

    always_comb begin
        value_negative  = write_value[49];
        value_magnitude = value_negative ? 49'(-write_value) : write_value[48:0];
        value_length    = bit_length(value_magnitude);
        value_exponent  = (value_length > 6'd15) ? value_length - 6'd15 : 6'd0;
        value_shifted   = value_magnitude >> value_exponent;
        value_mantissa  = value_shifted[14:0];
        value_lost_mask = (49'd1 << value_exponent) - 49'd1;
        value_sticky    = |(value_magnitude & value_lost_mask);
        value_positive  = ~value_negative & (|value_magnitude);
    end

    // ========================================================================
    // Slot contents
    // ========================================================================

    logic        cov_negative     [SLOTS][OFFSETS];
    logic [14:0] cov_mantissa     [SLOTS][OFFSETS];
    logic [5:0]  cov_exponent     [SLOTS][OFFSETS];
    logic [14:0] var_mantissa     [SLOTS][OFFSETS];
    logic        var_sticky       [SLOTS][OFFSETS];
    logic [5:0]  var_exponent     [SLOTS][OFFSETS];
    logic [5:0]  cov_exponent_max [SLOTS];
    logic [5:0]  var_exponent_max [SLOTS];
    logic [1:0]  segment          [SLOTS];
    logic [2:0]  test_flat;
    logic [2:0]  any_valid;
    logic [2:0]  ready;

    logic write_covariance;
    logic write_variance;
    logic write_test;

    assign write_covariance = write_valid & (write_kind == KIND_COVARIANCE);
    assign write_variance   = write_valid & (write_kind == KIND_VARIANCE);
    assign write_test       = write_valid & (write_kind == KIND_TEST);

    // Entries
    always_ff @(posedge clk) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
            for (int offset = 0; offset < OFFSETS; offset++) begin
                if (write_covariance && write_slot == 2'(slot) && write_offset == 4'(offset)) begin
                    cov_negative[slot][offset] <= value_negative;
                    cov_mantissa[slot][offset] <= value_mantissa;
                    cov_exponent[slot][offset] <= value_exponent;
                end

                // A variance of zero or below marks the offset invalid
                if (write_variance && write_slot == 2'(slot) && write_offset == 4'(offset)) begin
                    var_mantissa[slot][offset] <= value_positive ? value_mantissa : 15'd0;
                    var_sticky[slot][offset]   <= value_positive & value_sticky;
                    var_exponent[slot][offset] <= value_positive ? value_exponent : 6'd0;
                end
            end
        end
    end

    // Per-slot summary
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            test_flat <= '0;
            any_valid <= '0;
            ready     <= '0;
            for (int slot = 0; slot < SLOTS; slot++) begin
                cov_exponent_max[slot] <= 6'd0;
                var_exponent_max[slot] <= 6'd0;
                segment[slot]          <= 2'd0;
            end
        end else if (flush) begin
            ready <= '0;
        end else begin
            for (int slot = 0; slot < SLOTS; slot++) begin
                if (allocate && allocate_slot == 2'(slot)) begin
                    cov_exponent_max[slot] <= 6'd0;
                    var_exponent_max[slot] <= 6'd0;
                    segment[slot]          <= allocate_segment;
                    any_valid[slot]        <= 1'b0;
                    ready[slot]            <= 1'b0;
                end
                if (write_slot == 2'(slot)) begin
                    if (write_covariance && value_exponent > cov_exponent_max[slot]) begin
                        cov_exponent_max[slot] <= value_exponent;
                    end
                    if (write_variance && value_positive) begin
                        any_valid[slot] <= 1'b1;
                        if (value_exponent > var_exponent_max[slot]) begin
                            var_exponent_max[slot] <= value_exponent;
                        end
                    end

                    // The test variance is the last result of a bank
                    if (write_test) begin
                        test_flat[slot] <= ~(|write_value);
                        ready[slot]     <= 1'b1;
                    end
                end
            end
        end
    end

    assign slot_ready = ready;

    // ========================================================================
    // Read side: common exponents applied
    // ========================================================================

    logic        entry_negative;
    logic [14:0] entry_cov_mantissa;
    logic [5:0]  entry_cov_exponent;
    logic [14:0] entry_var_mantissa;
    logic        entry_var_sticky;
    logic [5:0]  entry_var_exponent;
    logic [5:0]  slot_cov_exponent;
    logic [5:0]  slot_var_exponent;
    logic [5:0]  cov_shift;
    logic [5:0]  var_shift;
    logic [14:0] var_floor;
    logic [14:0] var_lost_mask;
    logic        var_round_up;

    always_comb begin
        entry_negative     = 1'b0;
        entry_cov_mantissa = 15'd0;
        entry_cov_exponent = 6'd0;
        entry_var_mantissa = 15'd0;
        entry_var_sticky   = 1'b0;
        entry_var_exponent = 6'd0;
        slot_cov_exponent  = 6'd0;
        slot_var_exponent  = 6'd0;
        read_flat          = 1'b0;
        read_segment       = 2'd0;
        for (int slot = 0; slot < SLOTS; slot++) begin
            if (read_slot == 2'(slot)) begin
                slot_cov_exponent = cov_exponent_max[slot];
                slot_var_exponent = var_exponent_max[slot];
                read_flat         = test_flat[slot] | ~any_valid[slot];
                read_segment      = segment[slot];
                for (int offset = 0; offset < OFFSETS; offset++) begin
                    if (read_offset == 4'(offset)) begin
                        entry_negative     = cov_negative[slot][offset];
                        entry_cov_mantissa = cov_mantissa[slot][offset];
                        entry_cov_exponent = cov_exponent[slot][offset];
                        entry_var_mantissa = var_mantissa[slot][offset];
                        entry_var_sticky   = var_sticky[slot][offset];
                        entry_var_exponent = var_exponent[slot][offset];
                    end
                end
            end
        end

        cov_shift = slot_cov_exponent - entry_cov_exponent;
        var_shift = slot_var_exponent - entry_var_exponent;

        read_magnitude = (cov_shift >= 6'd15) ? 15'd0 : entry_cov_mantissa >> cov_shift;

        // Variance rounds up: any bit shifted out adds one
        if (var_shift >= 6'd15) begin
            var_floor     = 15'd0;
            var_lost_mask = 15'h7FFF;
        end else begin
            var_floor     = entry_var_mantissa >> var_shift;
            var_lost_mask = (15'd1 << var_shift) - 15'd1;
        end
        var_round_up  = entry_var_sticky | (|(entry_var_mantissa & var_lost_mask));
        read_variance = {1'b0, var_floor} + {15'd0, var_round_up};

        read_negative = entry_negative;
        read_valid    = |entry_var_mantissa;
    end

endmodule
