// ============================================================================
// defect_packer.sv  Defect records, band cap, FIFO and swath status
// ============================================================================

module defect_packer (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        flag_valid,
    input  logic [13:0] flag_row,
    input  logic [7:0]  flag_word,
    input  logic [3:0]  defect_flags,
    input  logic [3:0]  polarity,
    input  logic [31:0] magnitude,
    input  logic [12:0] record_cap,
    input  logic        swath_open,
    input  logic        sequence_bit,
    input  logic        eos_request,
    input  logic        eos_cut,
    input  logic [7:0]  eos_flags,
    input  logic [13:0] eos_rows,
    input  logic        eos_sequence,
    input  logic        defect_ready,
    output logic        defect_valid,
    output logic [63:0] defect_data
);

    // Cycles from an end-of-swath request until every step in flight has
    // reached the packer
    localparam int EOS_DELAY = 24;

    localparam logic [7:0] MERGED = 8'h80;

    // ------------------------------------------------------------------------
    // Record register
    // ------------------------------------------------------------------------

    logic        record_valid;
    logic [63:0] record;
    logic        record_load;

    assign record_load = flag_valid && (defect_flags != 4'd0);

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            record_valid <= 1'b0;
        end else begin
            record_valid <= record_load;
        end
    end

    always_ff @(posedge clk) begin
        if (record_load) begin
            record <= {1'b0, sequence_bit, flag_row, flag_word, defect_flags, polarity, magnitude};
        end
    end

    // ------------------------------------------------------------------------
    // Closing swath
    // ------------------------------------------------------------------------

    logic        closing_valid;
    logic        closing_cut;
    logic [7:0]  closing_flags;
    logic [13:0] closing_rows;
    logic        closing_sequence;
    logic [4:0]  closing_timer;
    logic        close_now;

    // A second request inside the wait closes the first one at once
    assign close_now = closing_valid && (closing_timer == 5'd0 || eos_request);

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            closing_valid <= 1'b0;
            closing_timer <= 5'd0;
        end else if (eos_request) begin
            closing_valid <= 1'b1;
            closing_timer <= 5'(EOS_DELAY - 1);
        end else if (close_now) begin
            closing_valid <= 1'b0;
        end else if (closing_valid) begin
            closing_timer <= closing_timer - 5'd1;
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            closing_cut      <= 1'b0;
            closing_flags    <= 8'd0;
            closing_rows     <= 14'd0;
            closing_sequence <= 1'b0;
        end else if (eos_request) begin
            closing_cut      <= eos_cut;
            closing_flags    <= eos_flags;
            closing_rows     <= eos_rows;
            closing_sequence <= eos_sequence;
        end
    end

    // ------------------------------------------------------------------------
    // Admission
    // ------------------------------------------------------------------------

    logic [4:0]  fifo_count;
    logic        pending_valid;
    logic [9:0]  record_band;
    logic [9:0]  current_band;
    logic [12:0] band_count;
    logic [12:0] band_accepted;
    logic        discard;
    logic        cap_reached;
    logic        fifo_full;
    logic        admit;
    logic        drop;

    assign record_band   = record[61:52];
    assign band_accepted = (record_band == current_band) ? band_count : 13'd0;

    // The last free entry is kept for the end-of-swath record
    assign discard     = record_valid && closing_valid && closing_cut;
    assign cap_reached = band_accepted >= record_cap;
    assign fifo_full   = (fifo_count > 5'd14) || pending_valid;
    assign admit       = record_valid && !discard && !cap_reached && !fifo_full;
    assign drop        = record_valid && !discard && !admit;

    // ------------------------------------------------------------------------
    // Swath counters
    // ------------------------------------------------------------------------

    logic [15:0] dropped;
    logic [23:0] accepted;
    logic [15:0] dropped_next;
    logic [23:0] accepted_next;
    logic        counters_clear;

    assign dropped_next  = (drop && dropped != 16'hffff) ? dropped + 16'd1 : dropped;
    assign accepted_next = (admit && accepted != 24'hff_ffff) ? accepted + 24'd1 : accepted;

    // Counters of a closing swath survive a new swath start until its record forms
    assign counters_clear = close_now || (swath_open && !closing_valid && !eos_request);

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            dropped  <= 16'd0;
            accepted <= 24'd0;
        end else if (counters_clear) begin
            dropped  <= 16'd0;
            accepted <= 24'd0;
        end else if (record_valid) begin
            dropped  <= dropped_next;
            accepted <= accepted_next;
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            current_band <= 10'd0;
            band_count   <= 13'd0;
        end else if (counters_clear) begin
            current_band <= 10'd0;
            band_count   <= 13'd0;
        end else if (record_valid && !discard) begin
            current_band <= record_band;
            band_count   <= band_accepted + 13'(admit);
        end
    end

    // ------------------------------------------------------------------------
    // Pending end-of-swath record
    // ------------------------------------------------------------------------

    logic        pending_sequence;
    logic [13:0] pending_rows;
    logic [15:0] pending_dropped;
    logic [7:0]  pending_flags;
    logic [23:0] pending_accepted;
    logic        pending_leave;
    logic        merge;
    logic [16:0] merged_dropped;
    logic [24:0] merged_accepted;

    assign pending_leave   = pending_valid && (fifo_count < 5'd16);
    assign merge           = close_now && pending_valid && !pending_leave;
    assign merged_dropped  = {1'b0, pending_dropped} + {1'b0, dropped_next};
    assign merged_accepted = {1'b0, pending_accepted} + {1'b0, accepted_next};

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            pending_valid <= 1'b0;
        end else if (close_now) begin
            pending_valid <= 1'b1;
        end else if (pending_leave) begin
            pending_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            pending_sequence <= 1'b0;
            pending_rows     <= 14'd0;
            pending_dropped  <= 16'd0;
            pending_flags    <= 8'd0;
            pending_accepted <= 24'd0;
        end else if (merge) begin
            pending_sequence <= closing_sequence;
            pending_rows     <= closing_rows;
            pending_dropped  <= merged_dropped[16] ? 16'hffff : merged_dropped[15:0];
            pending_flags    <= pending_flags | closing_flags | MERGED;
            pending_accepted <= merged_accepted[24] ? 24'hff_ffff : merged_accepted[23:0];
        end else if (close_now) begin
            pending_sequence <= closing_sequence;
            pending_rows     <= closing_rows;
            pending_dropped  <= dropped_next;
            pending_flags    <= closing_flags;
            pending_accepted <= accepted_next;
        end
    end

    // ------------------------------------------------------------------------
    // FIFO
    // ------------------------------------------------------------------------

    logic        fifo_write;
    logic [63:0] fifo_write_data;
    logic        fifo_read;
    logic [63:0] fifo_read_data;

    assign fifo_write      = admit || pending_leave;
    assign fifo_write_data = pending_leave
                           ? {1'b1, pending_sequence, pending_rows, pending_dropped, pending_flags, pending_accepted}
                           : record;
    assign fifo_read       = (fifo_count != 5'd0) && (!defect_valid || defect_ready);

    defect_packer_fifo fifo (
        .clk        (clk),
        .reset_n    (reset_n),
        .scan_en    (scan_en),
        .write      (fifo_write),
        .write_data (fifo_write_data),
        .read       (fifo_read),
        .read_data  (fifo_read_data),
        .count      (fifo_count)
    );

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            defect_valid <= 1'b0;
        end else if (fifo_read) begin
            defect_valid <= 1'b1;
        end else if (defect_ready) begin
            defect_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            defect_data <= 64'd0;
        end else if (fifo_read) begin
            defect_data <= fifo_read_data;
        end
    end

endmodule
