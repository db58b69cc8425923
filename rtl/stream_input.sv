// ============================================================================
// stream_input.sv  Input registers, protocol checks and swath sequencing
// ============================================================================

module stream_input (
    input  logic        clk,
    input  logic        reset_n,

    input  logic [47:0] test_data,
    input  logic        test_valid,
    input  logic        test_line_start,
    input  logic        test_swath_start,
    input  logic        test_swath_end,
    input  logic        test_config,
    input  logic [47:0] ref_data,
    input  logic        ref_valid,
    input  logic        ref_line_start,
    input  logic        ref_swath_start,
    input  logic        ref_swath_end,

    output logic        config_write,
    output logic [7:0]  config_address,
    output logic [39:0] config_value,
    output logic        swath_open,
    output logic        sequence_bit,
    output logic        word_valid,
    output logic        word_live,
    output logic [13:0] word_row,
    output logic [7:0]  word_index,
    output logic [47:0] word_test,
    output logic [47:0] word_ref,
    output logic [13:0] last_row,
    output logic        last_row_known,
    output logic        eos_request,
    output logic        eos_cut,
    output logic [7:0]  eos_flags,
    output logic [13:0] eos_rows,
    output logic        eos_sequence
);

    // ------------------------------------------------------------------------
    // Input register stage
    // ------------------------------------------------------------------------

    logic        test_valid_q;
    logic        test_line_start_q;
    logic        test_swath_start_q;
    logic        test_swath_end_q;
    logic        test_config_q;
    logic        ref_valid_q;
    logic        ref_line_start_q;
    logic        ref_swath_start_q;
    logic        ref_swath_end_q;
    logic [47:0] test_data_q;
    logic [47:0] ref_data_q;

    // Valids clear while reset_n is low, so those words are ignored
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            test_valid_q <= 1'b0;
            ref_valid_q  <= 1'b0;
        end else begin
            test_valid_q <= test_valid;
            ref_valid_q  <= ref_valid;
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            test_line_start_q  <= 1'b0;
            test_swath_start_q <= 1'b0;
            test_swath_end_q   <= 1'b0;
            test_config_q      <= 1'b0;
            ref_line_start_q   <= 1'b0;
            ref_swath_start_q  <= 1'b0;
            ref_swath_end_q    <= 1'b0;
        end else if (test_valid || ref_valid) begin
            test_line_start_q  <= test_line_start;
            test_swath_start_q <= test_swath_start;
            test_swath_end_q   <= test_swath_end;
            test_config_q      <= test_config;
            ref_line_start_q   <= ref_line_start;
            ref_swath_start_q  <= ref_swath_start;
            ref_swath_end_q    <= ref_swath_end;
        end
    end

    always_ff @(posedge clk) begin
        if (test_valid) begin
            test_data_q <= test_data;
        end
    end

    always_ff @(posedge clk) begin
        if (ref_valid) begin
            ref_data_q <= ref_data;
        end
    end

    // ------------------------------------------------------------------------
    // Swath state
    // ------------------------------------------------------------------------

    typedef enum logic [1:0] {
        IDLE      = 2'd0,
        SWATH     = 2'd1,
        DRAIN     = 2'd2,
        ABANDONED = 2'd3
    } state_type;

    state_type   state;
    logic [13:0] row;
    logic        row_wrapped;
    logic [7:0]  index;
    logic [9:0]  drain_count;
    logic        drain_done;
    logic        sequence_q;
    logic [13:0] last_row_q;
    logic        last_row_known_q;
    logic        held_valid;
    logic [7:0]  held_flags;

    // ------------------------------------------------------------------------
    // Word classification
    // ------------------------------------------------------------------------

    logic start_word;
    logic config_word;
    logic opening;
    logic checking;
    logic early_start;

    // Outside a swath a word with test_config set is a configuration word,
    // whatever its markers. After an abandon its write is suppressed, so
    // only a swath start is seen. A swath start without line_start opens
    // its swath and fails the line format check on its first word.
    assign start_word  = test_valid_q && test_swath_start_q;
    assign config_word = test_valid_q && test_config_q && (state != SWATH);
    assign opening     = start_word && !config_word && (state != SWATH);
    assign checking    = opening || ((state == SWATH) && (test_valid_q || ref_valid_q));
    assign early_start = opening && (state == DRAIN);

    // A swath start is checked as row 0, word 0 of the new swath
    logic [13:0] check_row;
    logic [7:0]  check_index;
    logic        check_wrapped;
    logic        first_word;

    assign check_row     = opening ? 14'd0 : row;
    assign check_index   = opening ? 8'd0 : index;
    assign check_wrapped = opening ? 1'b0 : row_wrapped;
    assign first_word    = (check_index == 8'd0);

    // ------------------------------------------------------------------------
    // Protocol checks
    // ------------------------------------------------------------------------

    logic       stream_mismatch;
    logic       line_format;
    logic       swath_end_format;
    logic       config_in_swath;
    logic       row_overflow;
    logic [7:0] error_flags;
    logic       error;

    // A word on one stream only is reported as a mismatch alone
    logic both_valid;

    assign both_valid = test_valid_q && ref_valid_q;

    assign stream_mismatch = (test_valid_q != ref_valid_q)
                          || (both_valid && ((test_line_start_q  != ref_line_start_q)
                                          || (test_swath_start_q != ref_swath_start_q)
                                          || (test_swath_end_q   != ref_swath_end_q)));

    assign line_format = both_valid && ((test_line_start_q != first_word)
                                     || (test_swath_start_q && !opening));

    // The last row must be 16n-1 with n of at least 2
    assign swath_end_format = both_valid && test_swath_end_q
                           && ((check_index != 8'd255)
                            || (check_row[3:0] != 4'd15)
                            || (check_row[13:4] == 10'd0));

    assign config_in_swath = both_valid && test_config_q;

    assign row_overflow = both_valid && test_line_start_q && first_word && check_wrapped;

    assign error_flags = {2'b00,
                          row_overflow,
                          1'b0,
                          config_in_swath,
                          swath_end_format,
                          line_format,
                          stream_mismatch};

    assign error = checking && (error_flags != 8'd0);

    logic live_accept;
    logic normal_end;
    logic drain_word;

    assign live_accept = checking && test_valid_q && !error;
    assign normal_end  = live_accept && test_swath_end_q;
    assign drain_word  = (state == DRAIN) && !opening;

    // ------------------------------------------------------------------------
    // State, position and drain counters
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            state <= IDLE;
        end else if (opening) begin
            state <= error ? ABANDONED : SWATH;
        end else if (state == SWATH && error) begin
            state <= ABANDONED;
        end else if (normal_end) begin
            state <= DRAIN;
        end else if (state == DRAIN && drain_count == 10'd767) begin
            state <= IDLE;
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            row         <= 14'd0;
            row_wrapped <= 1'b0;
            index       <= 8'd0;
        end else if (opening) begin
            row         <= 14'd0;
            row_wrapped <= 1'b0;
            index       <= 8'd1;
        end else if (live_accept) begin
            index <= index + 8'd1;
            if (index == 8'd255) begin
                row <= row + 14'd1;
                if (row == 14'h3fff) begin
                    row_wrapped <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            drain_count <= 10'd0;
        end else if (normal_end) begin
            drain_count <= 10'd0;
        end else if (drain_word) begin
            drain_count <= drain_count + 10'd1;
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            drain_done <= 1'b0;
        end else begin
            drain_done <= drain_word && (drain_count == 10'd767);
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            last_row_q       <= 14'd0;
            last_row_known_q <= 1'b0;
        end else if (opening) begin
            last_row_known_q <= 1'b0;
        end else if (normal_end) begin
            last_row_q       <= check_row;
            last_row_known_q <= 1'b1;
        end
    end

    // First swath after reset carries sequence bit 1
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            sequence_q <= 1'b0;
        end else if (opening) begin
            sequence_q <= !sequence_q;
        end
    end

    // ------------------------------------------------------------------------
    // End-of-swath requests
    // ------------------------------------------------------------------------

    // A swath start with an error opens and abandons a swath at once. When
    // that meets the end of the previous swath in the same cycle, its request
    // is held for one cycle so the packer sees one request per cycle.
    logic        primary_request;
    logic        primary_cut;
    logic [7:0]  primary_flags;
    logic        start_failed;
    logic [13:0] rows_received;

    assign rows_received   = row_wrapped ? 14'h3fff : row;
    assign primary_request = drain_done || early_start || (state == SWATH && error);
    assign primary_cut     = !drain_done;
    assign primary_flags   = early_start ? 8'h10 : (drain_done ? 8'h00 : error_flags);
    assign start_failed    = opening && error;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            held_valid <= 1'b0;
            held_flags <= 8'd0;
        end else if (primary_request || held_valid) begin
            held_valid <= start_failed;
            held_flags <= error_flags;
        end
    end

    always_comb begin
        eos_request  = 1'b0;
        eos_cut      = 1'b1;
        eos_flags    = 8'd0;
        eos_rows     = 14'd0;
        eos_sequence = sequence_q;

        if (primary_request) begin
            eos_request = 1'b1;
            eos_cut     = primary_cut;
            eos_flags   = primary_flags;
            eos_rows    = rows_received;
        end else if (held_valid) begin
            eos_request = 1'b1;
            eos_flags   = held_flags;
        end else if (start_failed) begin
            eos_request  = 1'b1;
            eos_flags    = error_flags;
            eos_sequence = !sequence_q;
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    assign config_write   = config_word && (state != ABANDONED);
    assign config_address = test_data_q[47:40];
    assign config_value   = test_data_q[39:0];

    assign swath_open     = opening;
    assign sequence_bit   = sequence_q;

    assign word_valid     = live_accept || drain_word;
    assign word_live      = live_accept;
    assign word_row       = drain_word ? row + {12'd0, drain_count[9:8]} : check_row;
    assign word_index     = drain_word ? drain_count[7:0] : check_index;
    assign word_test      = test_data_q;
    assign word_ref       = ref_data_q;

    assign last_row       = last_row_q;
    assign last_row_known = last_row_known_q;

endmodule
