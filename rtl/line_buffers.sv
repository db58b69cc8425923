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
    // No reference read is made while L/255 is on word_*, because the SRAM
    // of row L is still being written. Word 0 of every window row comes from
    // the first-word registers instead. A read made in cycle a stays in its
    // read register from the end of cycle a+1 until the end of the cycle
    // after the next read, which is never before b, so any gap between words
    // is allowed. Drain words act as live words without writes.
    // ------------------------------------------------------------------------

    localparam int WIDTH = 48;

    // ------------------------------------------------------------------------
    // Functions
    // ------------------------------------------------------------------------

    // SRAM words of a segment without care blocks hold only the edge words
    function automatic logic word_needed(input logic [7:0] index, input logic [3:0] active);
        word_needed = active[index[7:6]] | (index[5:0] == 6'd0) | (index[5:0] == 6'd63);
    endfunction

    // Slots are one-hot. Row L-d sits d places below the slot of row L.
    function automatic logic [6:0] slot_below(input logic [6:0] slot, input int distance);
        for (int k = 0; k < 7; k++) begin
            slot_below[k] = slot[(k + distance) % 7];
        end
    endfunction

    // Window row r shows row L - max(min(6-r, above), drain), which is
    // clampy(L-6+r), with above = min(L, 6) and drain = L - Lmax in the drain
    function automatic logic [6:0] row_distance(input int r, input logic [2:0] above,
                                                input logic [1:0] drain);
        logic [2:0] distance;
        distance = 3'(6 - r);
        if (above < distance) begin
            distance = above;
        end
        if ({1'b0, drain} > distance) begin
            distance = {1'b0, drain};
        end
        row_distance = 7'(1) << distance;
    endfunction

    // Bit 7 selects the live word, bits 6:0 an SRAM
    function automatic logic [7:0] row_source(input int r, input logic [6:0] slot,
                                              input logic [2:0] above, input logic [1:0] drain);
        logic [6:0] distance;
        distance = row_distance(r, above, drain);
        row_source = {distance[0], 7'd0};
        for (int d = 1; d < 7; d++) begin
            if (distance[d]) begin
                row_source[6:0] = row_source[6:0] | slot_below(slot, d);
            end
        end
    endfunction

    // Rows above row L that a live line reads
    function automatic logic [6:0] reference_reads(input logic [6:0] slot, input logic [2:0] above);
        reference_reads = 7'd0;
        for (int d = 1; d < 7; d++) begin
            if (above >= 3'(d)) begin
                reference_reads = reference_reads | slot_below(slot, d);
            end
        end
    endfunction

    // Correlator row L-1 valid for 0 <= L-1 <= Lmax, resampler row L-3 for L >= 3
    function automatic logic corr_row_valid(input logic [2:0] above, input logic [1:0] drain);
        corr_row_valid = (above != 3'd0) & (drain <= 2'd1);
    endfunction

    function automatic logic res_row_valid(input logic [2:0] above);
        res_row_valid = above >= 3'd3;
    endfunction

    function automatic logic [3:0] corr_slot(input logic [3:0] slot);
        corr_slot = {slot[0], slot[3:1]};
    endfunction

    function automatic logic [3:0] res_slot(input logic [3:0] slot);
        res_slot = {slot[2:0], slot[3]};
    endfunction

    function automatic logic [3:0] test_reads(input logic [3:0] slot, input logic [2:0] above);
        test_reads = ({4{above != 3'd0}} & corr_slot(slot)) | ({4{res_row_valid(above)}} & res_slot(slot));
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
    logic reset_hold;
    logic line_started;
    logic tail_pending;
    logic stage_valid;

    // The gate is held open in reset by a local flop, not by reset_n, whose
    // buffer tree is too late for a gate at the root of the clock tree. The
    // flops behind it clear asynchronously. The open gate only serves a
    // reset that is low from time zero in two-state simulation, which has no
    // falling edge to clear them.
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            reset_hold <= 1'b1;
        end else begin
            reset_hold <= 1'b0;
        end
    end

    assign unit_enable = reset_hold | word_valid | swath_open | line_started | tail_pending
                       | stage_valid | step_valid;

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

    assign line_start  = word_valid & (word_index == 8'd0);
    assign swath_first = line_start & swath_open;
    assign live_word   = word_valid & word_live;
    assign word_last   = word_index == 8'd255;
    assign next_index  = word_index + 8'd1;
    assign here_needed = word_needed(word_index, segment_active);

    // SRAM enables are decoded from the index that the next word will carry,
    // so that word_valid and word_live are their only late inputs. The guess
    // fails only for a swath start after an unfinished line. No read is used
    // there, and swath_open, which comes with that word, forces its test write.
    logic [1:0] next_segment;
    logic       next_edge;
    logic       next_before_edge;
    logic       next_last;
    logic       here_read;
    logic       ahead_read;

    // Next word i+1 is an edge word when i[5:0] is 62 or 63, and the word
    // after it when i[5:0] is 61 or 62
    always_ff @(posedge unit_clock or negedge reset_n) begin
        if (!reset_n) begin
            next_segment     <= 2'd0;
            next_edge        <= 1'b1;
            next_before_edge <= 1'b0;
            next_last        <= 1'b0;
        end else if (word_valid) begin
            next_segment     <= word_index[7:6] + {1'b0, word_index[5:0] == 6'd63};
            next_edge        <= word_index[5:1] == 5'h1f;
            next_before_edge <= (word_index[5:0] == 6'd61) | (word_index[5:0] == 6'd62);
            next_last        <= word_index == 8'd254;
        end
    end

    assign here_read  = segment_active[next_segment] | next_edge;
    assign ahead_read = (segment_active[next_segment] | next_before_edge) & !next_last;

    // ------------------------------------------------------------------------
    // Line state
    // ------------------------------------------------------------------------

    // A line start is due when the last word was word 255. The SRAM enables
    // use this register instead of decoding word_index, which arrives late.
    // A swath start that follows an unfinished line is not due, and there
    // the slots simply do not advance, so enables and slots still agree.
    // The drain lines are counted from word_live, so last_row and
    // last_row_known are not used.
    logic        line_start_due;
    logic [6:0]  line_slot;
    logic [3:0]  line_test_slot;
    logic [2:0]  line_above;
    logic [1:0]  line_drain;
    logic [13:0] line_row;
    logic [6:0]  line_reference_read;
    logic [3:0]  line_test_read;
    logic [6:0]  following_slot;
    logic [3:0]  following_test_slot;
    logic [6:0]  following_reference_read;
    logic [3:0]  following_test_read;
    logic [2:0]  following_above;

    assign following_slot      = {line_slot[5:0], line_slot[6]};
    assign following_test_slot = {line_test_slot[2:0], line_test_slot[3]};

    always_ff @(posedge unit_clock or negedge reset_n) begin
        if (!reset_n) begin
            line_start_due <= 1'b1;
        end else if (word_valid) begin
            line_start_due <= word_last;
        end
    end

    always_ff @(posedge unit_clock or negedge reset_n) begin
        if (!reset_n) begin
            line_slot           <= 7'd1;
            line_test_slot      <= 4'd1;
            line_above          <= 3'd0;
            line_drain          <= 2'd0;
            line_row            <= 14'd0;
            line_reference_read <= 7'd0;
            line_test_read      <= 4'd0;
        end else if (line_start) begin
            if (line_start_due) begin
                line_slot      <= following_slot;
                line_test_slot <= following_test_slot;
            end
            line_row <= word_row;
            if (swath_first) begin
                line_above          <= 3'd0;
                line_drain          <= 2'd0;
                line_reference_read <= 7'd0;
                line_test_read      <= 4'd0;
            end else begin
                line_above          <= above_after(line_above);
                line_drain          <= word_live ? 2'd0 : drain_after(line_drain);
                line_reference_read <= following_reference_read;
                line_test_read      <= following_test_read;
            end
        end
    end

    // Reads of the next line, set up in the cycle after a line start. Drain
    // lines read the same SRAMs as a live line. The rows beyond Lmax that
    // this adds are never selected and no SRAM is written in the drain.
    assign following_above = above_after(line_above);

    always_ff @(posedge unit_clock or negedge reset_n) begin
        if (!reset_n) begin
            line_started             <= 1'b0;
            following_reference_read <= 7'd0;
            following_test_read      <= 4'd0;
        end else begin
            line_started <= line_start;
            if (line_started) begin
                following_reference_read <= reference_reads(following_slot, following_above);
                following_test_read      <= test_reads(following_test_slot, following_above);
            end
        end
    end

    // ------------------------------------------------------------------------
    // SRAM accesses
    // ------------------------------------------------------------------------
    logic [6:0]       reference_read_mask;
    logic [6:0]       reference_write_mask;
    logic [3:0]       test_read_mask;
    logic [3:0]       test_write_mask;
    logic [6:0]       reference_read;
    logic [6:0]       reference_write;
    logic [7:0]       reference_address [7];
    logic [WIDTH-1:0] reference_data [7];
    logic [3:0]       test_read;
    logic [3:0]       test_write;
    logic [WIDTH-1:0] test_data [4];

    // Word 0 is served by the first-word registers and is not written
    assign reference_read_mask  = line_start_due ? following_reference_read : line_reference_read;
    assign reference_write_mask = line_start_due ? 7'd0 : line_slot;
    assign test_read_mask       = line_start_due ? following_test_read : line_test_read;
    assign test_write_mask      = line_start_due ? following_test_slot : line_test_slot;

    assign reference_read  = {7{word_valid & ahead_read}} & reference_read_mask;
    assign reference_write = {7{live_word & here_read}} & reference_write_mask;
    assign test_read       = {4{word_valid & here_read}} & test_read_mask;
    assign test_write      = {4{live_word & (here_read | swath_open)}} & test_write_mask;

    generate
        for (genvar k = 0; k < 7; k++) begin : reference_slot
            assign reference_address[k] = reference_write_mask[k] ? word_index : next_index;

            line_ram #(.WIDTH(WIDTH)) reference_ram (
                .clock      (clk),
                .scan_en    (scan_en),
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
                .scan_en    (scan_en),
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
    // At a swath start rows 0-5 copy row 6 one cycle later, which keeps
    // the swath start decode off this wide multiplexer. Step 0 needs them
    // two cycles later.
    logic [5:0] swath_started;

    always_ff @(posedge unit_clock or negedge reset_n) begin
        if (!reset_n) begin
            swath_started <= 6'd0;
        end else begin
            swath_started <= {6{swath_first}};
        end
    end

    // Synthesis left these 288 flops ungated, hence the explicit gate
    logic first_clock;

    clock_gate first_gate (
        .clock       (clk),
        .enable      (line_start | swath_started[0]),
        .test_enable (scan_en),
        .gated_clock (first_clock)
    );

    always_ff @(posedge first_clock) begin
        for (int r = 0; r < 6; r++) begin
            first_word[r] <= swath_started[r] ? first_word[6] : first_word[r + 1];
        end
        if (line_start & word_live) begin
            first_word[6] <= word_ref;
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
            tail_pending <= word_valid & word_last;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 1: read registers and row sources
    // ------------------------------------------------------------------------

    // The first and last flags are kept once per row, column group and
    // lane, because together they select 1008 bits. The row sources are
    // kept once per row and lane for the same reason, and already hold the
    // fetch qualifier, so that the read data meets one AND-OR level on its
    // way from the SRAM channels to the window.
    logic [27:0] stage_first_left;
    logic [27:0] stage_first_middle;
    logic [27:0] stage_last;
    logic [7:0]  stage_word;
    logic [13:0] stage_row;
    logic        stage_corr_valid;
    logic        stage_res_valid;
    logic        reference_fetch;
    logic        test_fetch;
    logic [7:0]  stage_source      [7][4];
    logic [3:0]  stage_corr_source [4];
    logic [3:0]  stage_res_source  [4];

    // Word j+1 was read only if it is kept, word j of the test rows likewise
    assign reference_fetch = here_needed & !tail_pending;
    assign test_fetch      = issue_needed;

    // Only stage_valid qualifies the rest, which loads in every cycle. Line
    // state changes at the edge that ends a line start, so a step issued in
    // that cycle still samples its own line.
    always_ff @(posedge unit_clock or negedge reset_n) begin
        if (!reset_n) begin
            stage_valid      <= 1'b0;
            stage_word       <= 8'd0;
            stage_row        <= 14'd0;
            stage_corr_valid <= 1'b0;
            stage_res_valid  <= 1'b0;
        end else begin
            stage_valid      <= issue;
            stage_word       <= issue_word;
            stage_row        <= line_row;
            stage_corr_valid <= corr_row_valid(line_above, line_drain);
            stage_res_valid  <= res_row_valid(line_above);
        end
    end

    // Select copies
    // The copies of each select are equal and change only at line and
    // segment edges, so they load only when the first copy differs from
    // the new value. Their clocks then stay off for most of a line.
    logic       first_next;
    logic       last_next;
    logic [7:0] source_next      [7];
    logic [3:0] corr_source_next;
    logic [3:0] res_source_next;
    logic       first_moves;
    logic       last_moves;
    logic [6:0] source_moves;
    logic       corr_source_moves;
    logic       res_source_moves;

    assign first_next       = issue_word == 8'd0;
    assign last_next        = tail_pending;
    assign corr_source_next = {4{corr_row_valid(line_above, line_drain) & test_fetch}} & corr_slot(line_test_slot);
    assign res_source_next  = {4{res_row_valid(line_above) & test_fetch}} & res_slot(line_test_slot);

    always_comb begin
        for (int r = 0; r < 7; r++) begin
            source_next[r]  = row_source(r, line_slot, line_above, line_drain) & {8{reference_fetch}};
            source_moves[r] = source_next[r] != stage_source[r][0];
        end
    end

    assign first_moves       = first_next != stage_first_left[0];
    assign last_moves        = last_next != stage_last[0];
    assign corr_source_moves = corr_source_next != stage_corr_source[0];
    assign res_source_moves  = res_source_next != stage_res_source[0];

    always_ff @(posedge unit_clock or negedge reset_n) begin
        if (!reset_n) begin
            stage_first_left   <= 28'd0;
            stage_first_middle <= 28'd0;
        end else if (first_moves) begin
            stage_first_left   <= {28{first_next}};
            stage_first_middle <= {28{first_next}};
        end
    end

    always_ff @(posedge unit_clock or negedge reset_n) begin
        if (!reset_n) begin
            stage_last <= 28'd0;
        end else if (last_moves) begin
            stage_last <= {28{last_next}};
        end
    end

    for (genvar r = 0; r < 7; r++) begin : source_copies
        always_ff @(posedge unit_clock or negedge reset_n) begin
            if (!reset_n) begin
                for (int k = 0; k < 4; k++) begin
                    stage_source[r][k] <= 8'd0;
                end
            end else if (source_moves[r]) begin
                for (int k = 0; k < 4; k++) begin
                    stage_source[r][k] <= source_next[r];
                end
            end
        end
    end

    always_ff @(posedge unit_clock or negedge reset_n) begin
        if (!reset_n) begin
            for (int k = 0; k < 4; k++) begin
                stage_corr_source[k] <= 4'd0;
            end
        end else if (corr_source_moves) begin
            for (int k = 0; k < 4; k++) begin
                stage_corr_source[k] <= corr_source_next;
            end
        end
    end

    always_ff @(posedge unit_clock or negedge reset_n) begin
        if (!reset_n) begin
            for (int k = 0; k < 4; k++) begin
                stage_res_source[k] <= 4'd0;
            end
        end else if (res_source_moves) begin
            for (int k = 0; k < 4; k++) begin
                stage_res_source[k] <= res_source_next;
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

    // Words that were not read come out as zero. The last step reads
    // nothing, so its edge column joins the same AND-OR.
    always_comb begin
        for (int r = 0; r < 7; r++) begin
            for (int k = 0; k < 4; k++) begin
                new_word[r][k * 12 +: 12] = ({12{stage_source[r][k][7]}} & live_reference[k * 12 +: 12])
                                          | ({12{stage_last[r * 4 + k]}} & window[r * 144 + 132 +: 12]);
                for (int m = 0; m < 7; m++) begin
                    new_word[r][k * 12 +: 12] = new_word[r][k * 12 +: 12]
                                              | ({12{stage_source[r][k][m]}} & reference_data[m][k * 12 +: 12]);
                end
            end
        end
    end

    // Columns 0-3, 4-7 and 8-11 of a row are words j-1, j and j+1
    always_comb begin
        for (int r = 0; r < 7; r++) begin
            for (int k = 0; k < 4; k++) begin
                if (stage_first_left[r * 4 + k]) begin
                    window_next[r * 144 + k * 12 +: 12] = first_word[r][11:0];
                end else begin
                    window_next[r * 144 + k * 12 +: 12] = window[r * 144 + 48 + k * 12 +: 12];
                end

                if (stage_first_middle[r * 4 + k]) begin
                    window_next[r * 144 + 48 + k * 12 +: 12] = first_word[r][k * 12 +: 12];
                end else begin
                    window_next[r * 144 + 48 + k * 12 +: 12] = window[r * 144 + 96 + k * 12 +: 12];
                end

                window_next[r * 144 + 96 + k * 12 +: 12] = new_word[r][k * 12 +: 12];
            end
        end
    end

    always_comb begin
        corr_next = {WIDTH{1'b0}};
        res_next  = {WIDTH{1'b0}};
        for (int k = 0; k < 4; k++) begin
            for (int m = 0; m < 4; m++) begin
                corr_next[k * 12 +: 12] = corr_next[k * 12 +: 12]
                                        | ({12{stage_corr_source[k][m]}} & test_data[m][k * 12 +: 12]);
                res_next[k * 12 +: 12]  = res_next[k * 12 +: 12]
                                        | ({12{stage_res_source[k][m]}} & test_data[m][k * 12 +: 12]);
            end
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

    // The window bank has a gate of its own, so no enable multiplexer sits
    // in front of its 1104 flops
    logic step_clock;

    clock_gate step_gate (
        .clock       (clk),
        .enable      (stage_valid),
        .test_enable (scan_en),
        .gated_clock (step_clock)
    );

    always_ff @(posedge step_clock) begin
        window    <= window_next;
        corr_test <= corr_next;
        res_test  <= res_next;
    end

endmodule
