// ============================================================================
// line_buffers.sv  Row buffers and clamped 7x12 reference window
// ============================================================================

module line_buffers (
    input  logic          clk,
    input  logic          reset_n,
    input  logic          scan_en,
    input  logic          word_valid,
    input  logic          word_live,
    input  logic [13:0]   word_row,
    input  logic [7:0]    word_index,
    input  logic [47:0]   word_test,
    input  logic [47:0]   word_ref,
    input  logic [13:0]   last_row,
    input  logic          last_row_known,
    input  logic          swath_open,
    input  logic [3:0]    segment_active,
    output logic          step_valid,
    output logic [7:0]    step_word,
    output logic          corr_valid,
    output logic [13:0]   corr_row,
    output logic          res_valid,
    output logic [13:0]   res_row,
    output logic [1007:0] window,
    output logic [47:0]   corr_test,
    output logic [47:0]   res_test
);

    // ------------------------------------------------------------------------
    // Schedule of step j of row L (word j+1 on word_* in cycle b)
    //
    //   cycle   word_*         reference SRAMs         test SRAMs
    //   a < b   L/j            write L/j, read j+1     write L/j, read j (L-1, L-3)
    //   b       L/j+1          step j issued, line state and row sources sampled
    //   b+1                    read registers hold j+1 and j, window next selected
    //   b+2                    step j at the outputs
    //
    // Step 255 is issued in the cycle after L/255, which may also carry L+1/0.
    // No reference read is made while L/255 is on word_*: word 0 of every
    // window row is taken from the first-word registers, because the SRAM of
    // row L is still being written in that cycle. The SRAM output is consumed
    // one cycle after its read register is loaded at the earliest, and it is
    // overwritten two cycles after the next read, so any gap between words
    // is allowed. Drain words behave as live words without writes.
    // ------------------------------------------------------------------------

    localparam int WIDTH = 48;

    // The drain lines are counted from word_live, so last_row and
    // last_row_known are left unused.

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------

    // SRAM words of a segment without care blocks hold only the edge words
    function automatic logic word_needed(input logic [7:0] index, input logic [3:0] active);
        word_needed = active[index[7:6]] | (index[5:0] == 6'd0) | (index[5:0] == 6'd63);
    endfunction

    function automatic logic [2:0] slot_before(input logic [2:0] slot, input logic [2:0] distance);
        logic [3:0] sum;
        sum = {1'b0, slot} + 4'd7 - {1'b0, distance};
        if (sum >= 4'd7) begin
            slot_before = 3'(sum - 4'd7);
        end else begin
            slot_before = sum[2:0];
        end
    endfunction

    // Window row r shows row L - max(min(6-r, above), drain), which is
    // clampy(L-6+r). Bit 7 selects the live word, bits 6:0 an SRAM.
    function automatic logic [7:0] row_source(input int r, input logic [2:0] slot,
                                              input logic [2:0] above, input logic [1:0] drain);
        logic [2:0] distance;
        distance = 3'(6 - r);
        if (above < distance) begin
            distance = above;
        end
        if ({1'b0, drain} > distance) begin
            distance = {1'b0, drain};
        end
        if (distance == 3'd0) begin
            row_source = 8'h80;
        end else begin
            row_source = 8'(1) << slot_before(slot, distance);
        end
    endfunction

    function automatic logic [6:0] reference_reads(input logic [2:0] slot, input logic [2:0] above,
                                                   input logic [1:0] drain);
        logic [7:0] source;
        reference_reads = 7'd0;
        for (int r = 0; r < 7; r++) begin
            source = row_source(r, slot, above, drain);
            reference_reads = reference_reads | source[6:0];
        end
    endfunction

    // Correlator row L-1 valid for 0 <= L-1 <= Lmax, resampler row L-3 for L >= 3
    function automatic logic corr_row_valid(input logic [2:0] above, input logic [1:0] drain);
        corr_row_valid = (above != 3'd0) & (drain <= 2'd1);
    endfunction

    function automatic logic res_row_valid(input logic [2:0] above);
        res_row_valid = above >= 3'd3;
    endfunction

    function automatic logic [3:0] test_reads(input logic [1:0] slot, input logic [2:0] above,
                                              input logic [1:0] drain);
        test_reads = 4'd0;
        if (corr_row_valid(above, drain)) begin
            test_reads[slot - 2'd1] = 1'b1;
        end
        if (res_row_valid(above)) begin
            test_reads[slot + 2'd1] = 1'b1;
        end
    endfunction

    function automatic logic [2:0] slot_after(input logic [2:0] slot);
        slot_after = (slot == 3'd6) ? 3'd0 : slot + 3'd1;
    endfunction

    function automatic logic [2:0] above_after(input logic [2:0] above);
        above_after = (above == 3'd6) ? 3'd6 : above + 3'd1;
    endfunction

    function automatic logic [1:0] drain_after(input logic [1:0] drain);
        drain_after = (drain == 2'd3) ? 2'd3 : drain + 2'd1;
    endfunction

    // ------------------------------------------------------------------------
    // Unit clock gate
    // ------------------------------------------------------------------------
    logic unit_clock;
    logic unit_enable;
    logic tail_pending;
    logic stage_valid;

    assign unit_enable = word_valid | swath_open | tail_pending | stage_valid | step_valid;

    clock_gate unit_gate (
        .clock       (clk),
        .enable      (unit_enable),
        .test_enable (scan_en),
        .gated_clock (unit_clock)
    );

    // ------------------------------------------------------------------------
    // Word decode
    // ------------------------------------------------------------------------
    logic       line_start;
    logic       swath_first;
    logic       live_word;
    logic       word_last;
    logic [7:0] next_index;
    logic       here_needed;
    logic       ahead_needed;

    assign line_start   = word_valid & (word_index == 8'd0);
    assign swath_first  = line_start & (word_row == 14'd0);
    assign live_word    = word_valid & word_live;
    assign word_last    = word_index == 8'd255;
    assign next_index   = word_index + 8'd1;
    assign here_needed  = word_needed(word_index, segment_active);
    assign ahead_needed = word_needed(next_index, segment_active) & !word_last;

    // ------------------------------------------------------------------------
    // Line state
    // ------------------------------------------------------------------------
    logic [2:0]  line_slot;
    logic [1:0]  line_test_slot;
    logic [2:0]  line_above;
    logic [1:0]  line_drain;
    logic [13:0] line_row;
    logic [6:0]  line_reference_read;
    logic [6:0]  line_reference_write;
    logic [3:0]  line_test_read;
    logic [3:0]  line_test_write;

    // Access masks of the line after this one, ready before its word 0
    logic [6:0]  following_live_reference_read;
    logic [6:0]  following_drain_reference_read;
    logic [3:0]  following_live_test_read;
    logic [3:0]  following_drain_test_read;
    logic [6:0]  following_reference_write;
    logic [3:0]  following_test_write;

    logic [2:0]  new_slot;
    logic [1:0]  new_test_slot;
    logic [2:0]  new_above;
    logic [1:0]  new_drain;
    logic [2:0]  following_slot;
    logic [1:0]  following_test_slot;
    logic [2:0]  following_above;
    logic [1:0]  following_drain;

    always_comb begin
        if (swath_first) begin
            new_slot      = 3'd0;
            new_test_slot = 2'd0;
            new_above     = 3'd0;
            new_drain     = 2'd0;
        end else begin
            new_slot      = slot_after(line_slot);
            new_test_slot = line_test_slot + 2'd1;
            new_above     = above_after(line_above);
            new_drain     = word_live ? 2'd0 : drain_after(line_drain);
        end

        following_slot      = slot_after(new_slot);
        following_test_slot = new_test_slot + 2'd1;
        following_above     = above_after(new_above);
        following_drain     = drain_after(new_drain);
    end

    // Access masks of the word on word_*
    logic [6:0] reference_read_mask;
    logic [6:0] reference_write_mask;
    logic [3:0] test_read_mask;
    logic [3:0] test_write_mask;

    always_comb begin
        if (!line_start) begin
            reference_read_mask  = line_reference_read;
            reference_write_mask = line_reference_write;
            test_read_mask       = line_test_read;
            test_write_mask      = line_test_write;
        end else if (swath_first) begin
            reference_read_mask  = 7'd0;
            reference_write_mask = 7'd1;
            test_read_mask       = 4'd0;
            test_write_mask      = 4'd1;
        end else if (word_live) begin
            reference_read_mask  = following_live_reference_read;
            reference_write_mask = following_reference_write;
            test_read_mask       = following_live_test_read;
            test_write_mask      = following_test_write;
        end else begin
            reference_read_mask  = following_drain_reference_read;
            reference_write_mask = following_reference_write;
            test_read_mask       = following_drain_test_read;
            test_write_mask      = following_test_write;
        end
    end

    always_ff @(posedge unit_clock or negedge reset_n) begin
        if (!reset_n) begin
            line_slot                      <= 3'd0;
            line_test_slot                 <= 2'd0;
            line_above                     <= 3'd0;
            line_drain                     <= 2'd0;
            line_row                       <= 14'd0;
            line_reference_read            <= 7'd0;
            line_reference_write           <= 7'd0;
            line_test_read                 <= 4'd0;
            line_test_write                <= 4'd0;
            following_live_reference_read  <= 7'd0;
            following_drain_reference_read <= 7'd0;
            following_live_test_read       <= 4'd0;
            following_drain_test_read      <= 4'd0;
            following_reference_write      <= 7'd0;
            following_test_write           <= 4'd0;
        end else if (line_start) begin
            line_slot                      <= new_slot;
            line_test_slot                 <= new_test_slot;
            line_above                     <= new_above;
            line_drain                     <= new_drain;
            line_row                       <= word_row;
            line_reference_read            <= reference_read_mask;
            line_reference_write           <= reference_write_mask;
            line_test_read                 <= test_read_mask;
            line_test_write                <= test_write_mask;
            following_live_reference_read  <= reference_reads(following_slot, following_above, 2'd0);
            following_drain_reference_read <= reference_reads(following_slot, following_above, following_drain);
            following_live_test_read       <= test_reads(following_test_slot, following_above, 2'd0);
            following_drain_test_read      <= test_reads(following_test_slot, following_above, following_drain);
            following_reference_write      <= 7'(1) << following_slot;
            following_test_write           <= 4'(1) << following_test_slot;
        end
    end

    // ------------------------------------------------------------------------
    // SRAM accesses
    // ------------------------------------------------------------------------
    logic [6:0]       reference_read;
    logic [6:0]       reference_write;
    logic [7:0]       reference_address [7];
    logic [WIDTH-1:0] reference_data [7];
    logic [3:0]       test_read;
    logic [3:0]       test_write;
    logic [WIDTH-1:0] test_data [4];

    // Word 0 is served by the first-word registers and is never written
    assign reference_write = {7{live_word & here_needed & !line_start}} & reference_write_mask;
    assign reference_read  = {7{word_valid & ahead_needed}} & reference_read_mask;
    assign test_write      = {4{live_word & here_needed}} & test_write_mask;
    assign test_read       = {4{word_valid & here_needed}} & test_read_mask;

    generate
        for (genvar k = 0; k < 7; k++) begin : reference_slot
            assign reference_address[k] = reference_write_mask[k] ? word_index : next_index;

            line_ram #(.WIDTH(WIDTH)) reference_ram (
                .clock      (clk),
                .select     (reference_read[k] | reference_write[k]),
                .write      (reference_write[k]),
                .read       (reference_read[k]),
                .address    (reference_address[k]),
                .write_data (word_ref),
                .read_data  (reference_data[k])
            );
        end

        for (genvar k = 0; k < 4; k++) begin : test_slot
            line_ram #(.WIDTH(WIDTH)) test_ram (
                .clock      (clk),
                .select     (test_read[k] | test_write[k]),
                .write      (test_write[k]),
                .read       (test_read[k]),
                .address    (word_index),
                .write_data (word_test),
                .read_data  (test_data[k])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Live word and first-word registers
    // ------------------------------------------------------------------------
    logic [WIDTH-1:0] live_reference;
    logic [WIDTH-1:0] first_word [7];

    always_ff @(posedge unit_clock) begin
        if (live_word & here_needed) begin
            live_reference <= word_ref;
        end
    end

    // First words follow the window rows, which move up by one at each line
    // start. Row 6 keeps its word in the drain, where it repeats row Lmax.
    always_ff @(posedge unit_clock) begin
        if (line_start) begin
            for (int r = 0; r < 6; r++) begin
                if (swath_first) begin
                    first_word[r] <= word_ref;
                end else begin
                    first_word[r] <= first_word[r + 1];
                end
            end
            if (word_live) begin
                first_word[6] <= word_ref;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Step issue
    // ------------------------------------------------------------------------
    logic       issue;
    logic [7:0] issue_word;
    logic       issue_needed;

    assign issue        = ((word_valid & !line_start) | tail_pending) & !swath_open;
    assign issue_word   = tail_pending ? 8'd255 : word_index - 8'd1;
    assign issue_needed = word_needed(issue_word, segment_active);

    always_ff @(posedge unit_clock or negedge reset_n) begin
        if (!reset_n) begin
            tail_pending <= 1'b0;
        end else begin
            tail_pending <= word_valid & word_last & !swath_open;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 1: read registers and row sources
    // ------------------------------------------------------------------------
    logic        stage_first;
    logic        stage_last;
    logic [7:0]  stage_word;
    logic [13:0] stage_row;
    logic        stage_corr_valid;
    logic        stage_res_valid;
    logic [7:0]  stage_source [7];
    logic [3:0]  stage_corr_source;
    logic [3:0]  stage_res_source;

    always_ff @(posedge unit_clock or negedge reset_n) begin
        if (!reset_n) begin
            stage_valid       <= 1'b0;
            stage_first       <= 1'b0;
            stage_last        <= 1'b0;
            stage_word        <= 8'd0;
            stage_row         <= 14'd0;
            stage_corr_valid  <= 1'b0;
            stage_res_valid   <= 1'b0;
            stage_corr_source <= 4'd0;
            stage_res_source  <= 4'd0;
            for (int r = 0; r < 7; r++) begin
                stage_source[r] <= 8'd0;
            end
        end else begin
            stage_valid <= issue;
            if (issue) begin
                stage_first      <= issue_word == 8'd0;
                stage_last       <= tail_pending;
                stage_word       <= issue_word;
                stage_row        <= line_row;
                stage_corr_valid <= corr_row_valid(line_above, line_drain);
                stage_res_valid  <= res_row_valid(line_above);

                // Sources of word j+1, none where that word was not read
                for (int r = 0; r < 7; r++) begin
                    if (tail_pending | !here_needed) begin
                        stage_source[r] <= 8'd0;
                    end else begin
                        stage_source[r] <= row_source(r, line_slot, line_above, line_drain);
                    end
                end

                stage_corr_source <= 4'd0;
                stage_res_source  <= 4'd0;
                if (issue_needed & corr_row_valid(line_above, line_drain)) begin
                    stage_corr_source <= 4'(1) << (line_test_slot - 2'd1);
                end
                if (issue_needed & res_row_valid(line_above)) begin
                    stage_res_source <= 4'(1) << (line_test_slot + 2'd1);
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Window next
    // ------------------------------------------------------------------------
    logic [WIDTH-1:0] new_word [7];
    logic [1007:0]    window_next;
    logic [WIDTH-1:0] corr_next;
    logic [WIDTH-1:0] res_next;

    always_comb begin
        for (int r = 0; r < 7; r++) begin
            new_word[r] = {WIDTH{stage_source[r][7]}} & live_reference;
            for (int k = 0; k < 7; k++) begin
                new_word[r] = new_word[r] | ({WIDTH{stage_source[r][k]}} & reference_data[k]);
            end
        end
    end

    // Columns 0-3, 4-7 and 8-11 of a row are words j-1, j and j+1
    always_comb begin
        for (int r = 0; r < 7; r++) begin
            if (stage_first) begin
                window_next[r * 144 +: 48]      = {4{first_word[r][11:0]}};
                window_next[r * 144 + 48 +: 48] = first_word[r];
                window_next[r * 144 + 96 +: 48] = new_word[r];
            end else if (stage_last) begin
                window_next[r * 144 +: 48]      = window[r * 144 + 48 +: 48];
                window_next[r * 144 + 48 +: 48] = window[r * 144 + 96 +: 48];
                window_next[r * 144 + 96 +: 48] = {4{window[r * 144 + 132 +: 12]}};
            end else begin
                window_next[r * 144 +: 48]      = window[r * 144 + 48 +: 48];
                window_next[r * 144 + 48 +: 48] = window[r * 144 + 96 +: 48];
                window_next[r * 144 + 96 +: 48] = new_word[r];
            end
        end
    end

    always_comb begin
        corr_next = {WIDTH{1'b0}};
        res_next  = {WIDTH{1'b0}};
        for (int k = 0; k < 4; k++) begin
            corr_next = corr_next | ({WIDTH{stage_corr_source[k]}} & test_data[k]);
            res_next  = res_next | ({WIDTH{stage_res_source[k]}} & test_data[k]);
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    // A swath start cancels the steps of the old swath still in flight
    always_ff @(posedge unit_clock or negedge reset_n) begin
        if (!reset_n) begin
            step_valid <= 1'b0;
            step_word  <= 8'd0;
            corr_valid <= 1'b0;
            corr_row   <= 14'd0;
            res_valid  <= 1'b0;
            res_row    <= 14'd0;
        end else begin
            step_valid <= stage_valid & !swath_open;
            if (stage_valid) begin
                step_word  <= stage_word;
                corr_valid <= stage_corr_valid;
                corr_row   <= stage_row - 14'd1;
                res_valid  <= stage_res_valid;
                res_row    <= stage_row - 14'd3;
            end
        end
    end

    always_ff @(posedge unit_clock) begin
        if (stage_valid) begin
            window    <= window_next;
            corr_test <= corr_next;
            res_test  <= res_next;
        end
    end

endmodule
