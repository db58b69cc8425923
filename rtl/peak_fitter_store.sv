// ============================================================================
// peak_fitter_store.sv  Reduced bank slots as rotating registers
// ============================================================================

module peak_fitter_store #(
    parameter int SLOTS = 3
) (
    input  logic               clk,
    input  logic               reset_n,
    input  logic               flush,
    input  logic               allocate,
    input  logic [1:0]         allocate_slot,
    input  logic [1:0]         allocate_segment,
    input  logic               write_valid,
    input  logic [1:0]         write_slot,
    input  logic [1:0]         write_kind,
    input  logic signed [49:0] write_value,
    input  logic [1:0]         read_slot,
    input  logic               read_shift,
    output logic [SLOTS-1:0]   slot_ready,
    output logic               read_flat,
    output logic [1:0]         read_segment,
    output logic               read_negative,
    output logic [14:0]        read_magnitude,
    output logic [15:0]        read_variance,
    output logic               read_valid
);

    localparam int OFFSETS = 15;
    localparam int ENTRY   = 44;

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

    logic write_covariance;
    logic write_variance;
    logic write_test;

    assign write_covariance = write_valid & (write_kind == KIND_COVARIANCE);
    assign write_variance   = write_valid & (write_kind == KIND_VARIANCE);
    assign write_test       = write_valid & (write_kind == KIND_TEST);

    // Covariance half of an entry, held until its variance arrives
    logic        staged_negative;
    logic [14:0] staged_mantissa;
    logic [5:0]  staged_exponent;

    always_ff @(posedge clk) begin
        if (write_covariance) begin
            staged_negative <= value_negative;
            staged_mantissa <= value_mantissa;
            staged_exponent <= value_exponent;
        end
    end

    // A variance of zero or below marks the offset invalid
    logic [ENTRY-1:0] new_entry;

    assign new_entry = {staged_negative, staged_mantissa, staged_exponent,
                        value_positive ? value_mantissa : 15'd0,
                        value_positive & value_sticky,
                        value_positive ? value_exponent : 6'd0};

    // ========================================================================
    // Slot registers
    // ========================================================================
    // Entries enter at the tail in scan order and leave at the head. Fifteen
    // shifts bring a slot back to the same alignment, so the search rotates a
    // whole slot on every pass.
    logic [ENTRY-1:0] entry [SLOTS][OFFSETS];
    logic [SLOTS-1:0] shift;
    logic [SLOTS-1:0] filling;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_slot
        assign shift[slot] = (write_variance && write_slot == 2'(slot))
                           || (read_shift && read_slot == 2'(slot));

        always_ff @(posedge clk) begin
            if (shift[slot]) begin
                for (int offset = 0; offset < OFFSETS - 1; offset++) begin
                    entry[slot][offset] <= entry[slot][offset + 1];
                end
                entry[slot][OFFSETS - 1] <= filling[slot] ? new_entry : entry[slot][0];
            end
        end
    end

    // ========================================================================
    // Per-slot summary
    // ========================================================================

    logic [5:0]       cov_exponent_max [SLOTS];
    logic [5:0]       var_exponent_max [SLOTS];
    logic [1:0]       segment          [SLOTS];
    logic [SLOTS-1:0] test_flat;
    logic [SLOTS-1:0] any_valid;
    logic [SLOTS-1:0] ready;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            test_flat <= '0;
            any_valid <= '0;
            ready     <= '0;
            filling   <= '0;
            for (int slot = 0; slot < SLOTS; slot++) begin
                cov_exponent_max[slot] <= 6'd0;
                var_exponent_max[slot] <= 6'd0;
                segment[slot]          <= 2'd0;
            end
        end else if (flush) begin
            ready   <= '0;
            filling <= '0;
        end else begin
            for (int slot = 0; slot < SLOTS; slot++) begin
                if (allocate && allocate_slot == 2'(slot)) begin
                    cov_exponent_max[slot] <= 6'd0;
                    var_exponent_max[slot] <= 6'd0;
                    segment[slot]          <= allocate_segment;
                    any_valid[slot]        <= 1'b0;
                    ready[slot]            <= 1'b0;
                    filling[slot]          <= 1'b1;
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
                        filling[slot]   <= 1'b0;
                    end
                end
            end
        end
    end

    assign slot_ready = ready;

    // ========================================================================
    // Read side: head entry with the common exponents applied
    // ========================================================================

    logic [ENTRY-1:0] head;
    logic             entry_negative;
    logic [14:0]      entry_cov_mantissa;
    logic [5:0]       entry_cov_exponent;
    logic [14:0]      entry_var_mantissa;
    logic             entry_var_sticky;
    logic [5:0]       entry_var_exponent;
    logic [5:0]       slot_cov_exponent;
    logic [5:0]       slot_var_exponent;
    logic [5:0]       cov_shift;
    logic [5:0]       var_shift;
    logic [14:0]      var_floor;
    logic [14:0]      var_lost_mask;
    logic             var_round_up;

    always_comb begin
        head              = '0;
        slot_cov_exponent = 6'd0;
        slot_var_exponent = 6'd0;
        read_flat         = 1'b0;
        read_segment      = 2'd0;
        for (int slot = 0; slot < SLOTS; slot++) begin
            if (read_slot == 2'(slot)) begin
                head              = entry[slot][0];
                slot_cov_exponent = cov_exponent_max[slot];
                slot_var_exponent = var_exponent_max[slot];
                read_flat         = test_flat[slot] | ~any_valid[slot];
                read_segment      = segment[slot];
            end
        end

        {entry_negative, entry_cov_mantissa, entry_cov_exponent,
         entry_var_mantissa, entry_var_sticky, entry_var_exponent} = head;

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
