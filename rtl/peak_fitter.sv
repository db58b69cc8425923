// ============================================================================
// peak_fitter.sv  Sub-pixel offset per segment from correlator banks
// ============================================================================

module peak_fitter (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         scan_en,
    input  logic         bank_valid,
    input  logic [1:0]   bank_segment,
    input  logic [23:0]  bank_st,
    input  logic [35:0]  bank_stt,
    input  logic [359:0] bank_sr,
    input  logic [539:0] bank_srr,
    input  logic [569:0] bank_square_sum,
    input  logic         swath_open,
    output logic [31:0]  measured_x,
    output logic [27:0]  measured_y,
    output logic         fit_busy
);

    localparam logic [2:0] KIND_COVARIANCE = 3'd0;
    localparam logic [2:0] KIND_VARIANCE   = 3'd1;
    localparam logic [2:0] KIND_TEST       = 3'd2;

    localparam int TAG_BITS = 9;
    localparam int SLOTS    = 3;

    // ========================================================================
    // Unit clock gate
    // ========================================================================

    logic unit_clock;
    logic unit_enable;
    logic busy;

    assign unit_enable = busy | bank_valid | swath_open;

    clock_gate unit_gate (
        .clock       (clk),
        .enable      (unit_enable),
        .test_enable (scan_en),
        .gated_clock (unit_clock)
    );

    // ========================================================================
    // Holding register
    // ========================================================================

    logic         capture;
    logic         holding_full;
    logic         holding_pending;
    logic         reduction_last;
    logic         holding_release;
    logic [1:0]   hold_segment;
    logic [23:0]  hold_st;
    logic [35:0]  hold_stt;
    logic [359:0] hold_sr;
    logic [539:0] hold_srr;
    logic [569:0] hold_square;

    // Started by the slot ring below, declared here where it is first read
    logic reduction_start;

    assign capture = bank_valid & ~swath_open;

    always_ff @(posedge unit_clock) begin
        if (capture) begin
            hold_segment <= bank_segment;
            hold_st      <= bank_st;
            hold_stt     <= bank_stt;
            hold_sr      <= bank_sr;
            hold_srr     <= bank_srr;
            hold_square  <= bank_square_sum;
        end
    end

    always_ff @(posedge unit_clock or negedge reset_n) begin
        if (!reset_n) begin
            holding_full    <= 1'b0;
            holding_pending <= 1'b0;
        end else if (swath_open) begin
            holding_full    <= 1'b0;
            holding_pending <= 1'b0;
        end else if (capture) begin
            holding_full    <= 1'b1;
            holding_pending <= 1'b1;
        end else begin
            if (holding_release) begin
                holding_full <= 1'b0;
            end
            if (reduction_start) begin
                holding_pending <= 1'b0;
            end
        end
    end

    holding_overrun : assert property (@(posedge clk) disable iff (!reset_n)
        !(capture && holding_full && !holding_release));

    // ========================================================================
    // Slot ring
    // ========================================================================

    logic       reducing;
    logic [4:0] reduction_step;
    logic [1:0] reduction_slot;
    logic [1:0] slot_write;
    logic [1:0] slot_read;
    logic [1:0] slot_count;
    logic       slot_release;

    function automatic logic [1:0] next_slot(input logic [1:0] slot);
        return (slot == 2'(SLOTS - 1)) ? 2'd0 : slot + 2'd1;
    endfunction

    assign reduction_start = holding_pending & ~reducing & (slot_count != 2'(SLOTS));
    assign reduction_last  = reducing & (reduction_step == 5'd30);

    always_ff @(posedge unit_clock or negedge reset_n) begin
        if (!reset_n) begin
            slot_write <= 2'd0;
            slot_read  <= 2'd0;
            slot_count <= 2'd0;
        end else if (swath_open) begin
            slot_write <= 2'd0;
            slot_read  <= 2'd0;
            slot_count <= 2'd0;
        end else begin
            if (reduction_start) begin
                slot_write <= next_slot(slot_write);
            end
            if (slot_release) begin
                slot_read <= next_slot(slot_read);
            end
            if (reduction_start && !slot_release) begin
                slot_count <= slot_count + 2'd1;
            end else if (slot_release && !reduction_start) begin
                slot_count <= slot_count - 2'd1;
            end
        end
    end

    // ========================================================================
    // Reduction: covariance, variance and test variance per bank
    // ========================================================================

    always_ff @(posedge unit_clock or negedge reset_n) begin
        if (!reset_n) begin
            reducing       <= 1'b0;
            reduction_step <= 5'd0;
            reduction_slot <= 2'd0;
        end else if (swath_open) begin
            reducing       <= 1'b0;
            reduction_step <= 5'd0;
        end else if (reduction_start) begin
            reducing       <= 1'b1;
            reduction_step <= 5'd0;
            reduction_slot <= slot_write;
        end else if (reducing) begin
            reduction_step <= reduction_step + 5'd1;
            if (reduction_last) begin
                reducing <= 1'b0;
            end
        end
    end

    // Offset index (dy + 1) * 5 + (dx + 2) in the order of the winner scan.
    // Banks are reduced in this order, so the slots fill in scan order.
    function automatic logic [3:0] scan_offset(input logic [3:0] position);
        case (position)
            4'd0:    return 4'd7;
            4'd1:    return 4'd2;
            4'd2:    return 4'd12;
            4'd3:    return 4'd6;
            4'd4:    return 4'd8;
            4'd5:    return 4'd1;
            4'd6:    return 4'd3;
            4'd7:    return 4'd11;
            4'd8:    return 4'd13;
            4'd9:    return 4'd5;
            4'd10:   return 4'd9;
            4'd11:   return 4'd0;
            4'd12:   return 4'd4;
            4'd13:   return 4'd10;
            default: return 4'd14;
        endcase
    endfunction

    // Steps 2p and 2p+1 handle scan position p, step 30 the test sums
    logic [3:0]  reduction_offset;
    logic [2:0]  reduction_kind;
    logic [23:0] selected_sr;
    logic [23:0] reduction_a;
    logic [23:0] reduction_b;

    always_comb begin
        reduction_offset = scan_offset(reduction_step[4:1]);
        selected_sr      = 24'd0;
        for (int offset = 0; offset < 15; offset++) begin
            if (reduction_offset == 4'(offset)) begin
                selected_sr = hold_sr[24 * offset +: 24];
            end
        end

        if (reduction_step == 5'd30) begin
            reduction_kind = KIND_TEST;
            reduction_a    = hold_st;
            reduction_b    = hold_st;
        end else if (reduction_step[0]) begin
            reduction_kind = KIND_VARIANCE;
            reduction_a    = selected_sr;
            reduction_b    = selected_sr;
        end else begin
            reduction_kind = KIND_COVARIANCE;
            reduction_a    = hold_st;
            reduction_b    = selected_sr;
        end
    end

    // ========================================================================
    // Shared multiplier
    // ========================================================================

    logic                search_request;
    logic [29:0]         search_a;
    logic [23:0]         search_b;
    logic [2:0]          search_kind;
    logic [3:0]          search_index;
    logic                issue;
    logic [29:0]         issue_a;
    logic [23:0]         issue_b;
    logic [TAG_BITS-1:0] issue_tag;
    logic                result_valid;
    logic [53:0]         product;
    logic [TAG_BITS-1:0] result_tag;
    logic                multiplier_busy;

    // The reduction always wins, so a bank never waits on a fit
    always_comb begin
        issue = reducing | search_request;
        if (reducing) begin
            issue_a   = {6'd0, reduction_a};
            issue_b   = reduction_b;
            issue_tag = {reduction_slot, reduction_offset, reduction_kind};
        end else begin
            issue_a   = search_a;
            issue_b   = search_b;
            issue_tag = {2'd0, search_index, search_kind};
        end
    end

    peak_fitter_multiplier #(
        .TAG_BITS (TAG_BITS)
    ) multiplier (
        .clk          (unit_clock),
        .reset_n      (reset_n),
        .flush        (swath_open),
        .issue        (issue),
        .operand_a    (issue_a),
        .operand_b    (issue_b),
        .issue_tag    (issue_tag),
        .result_valid (result_valid),
        .product      (product),
        .result_tag   (result_tag),
        .busy         (multiplier_busy)
    );

    logic [2:0]  result_kind;
    logic [3:0]  result_index;
    logic [1:0]  result_slot;

    assign result_kind   = result_tag[2:0];
    assign result_index  = result_tag[6:3];
    assign result_slot   = result_tag[8:7];

    // ========================================================================
    // Addend, formed while the product is summed
    // ========================================================================
    // The reduction runs two stages ahead of its products, so its kind and
    // offset are delayed here to pick the holding register fields. Halving
    // 4096 * Str gives 2048 * (Sq - Srr - Stt), which is exact because
    // Sq - Srr - Stt = 2 * Str.
    logic [1:0]  operand_reduce;
    logic [1:0]  operand_kind [2];
    logic [3:0]  operand_offset [2];
    logic [37:0] selected_square;
    logic [35:0] selected_srr;
    logic [37:0] addend_sum;
    logic [36:0] addend;

    always_ff @(posedge unit_clock or negedge reset_n) begin
        if (!reset_n) begin
            operand_reduce <= 2'b00;
        end else begin
            operand_reduce <= {operand_reduce[0], reducing & ~swath_open};
        end
    end

    always_ff @(posedge unit_clock) begin
        if (reducing) begin
            operand_kind[0]   <= reduction_kind[1:0];
            operand_offset[0] <= reduction_offset;
        end
        if (operand_reduce[0]) begin
            operand_kind[1]   <= operand_kind[0];
            operand_offset[1] <= operand_offset[0];
        end
    end

    always_comb begin
        selected_square = 38'd0;
        selected_srr    = 36'd0;
        for (int offset = 0; offset < 15; offset++) begin
            if (operand_offset[1] == 4'(offset)) begin
                selected_square = hold_square[38 * offset +: 38];
                selected_srr    = hold_srr[36 * offset +: 36];
            end
        end

        case (operand_kind[1])
            KIND_COVARIANCE[1:0]: addend_sum = selected_square - 38'(selected_srr) - 38'(hold_stt);
            KIND_VARIANCE[1:0]:   addend_sum = {1'b0, selected_srr, 1'b0};
            default:              addend_sum = {1'b0, hold_stt, 1'b0};
        endcase
    end

    always_ff @(posedge unit_clock) begin
        if (operand_reduce[1]) begin
            addend <= addend_sum[36:0];
        end
    end

    // The test sums are read last, two cycles after their product is issued
    assign holding_release = operand_reduce[1] & (operand_kind[1] == KIND_TEST[1:0]);

    // ========================================================================
    // Difference stage: 2048 * addend - product
    // ========================================================================

    logic               difference_valid;
    logic [1:0]         difference_kind;
    logic [1:0]         difference_slot;
    logic signed [49:0] difference;

    always_ff @(posedge unit_clock or negedge reset_n) begin
        if (!reset_n) begin
            difference_valid <= 1'b0;
        end else begin
            difference_valid <= result_valid & ~result_kind[2] & ~swath_open;
        end
    end

    always_ff @(posedge unit_clock) begin
        if (result_valid && !result_kind[2]) begin
            difference_kind   <= result_kind[1:0];
            difference_slot   <= result_slot;
            difference        <= signed'({2'd0, addend, 11'd0}) - signed'({2'd0, product[47:0]});
        end
    end

    // ========================================================================
    // Slots
    // ========================================================================

    logic [SLOTS-1:0] slot_ready;
    logic        slot_flat;
    logic [1:0]  slot_segment;
    logic        read_shift;
    logic        read_negative;
    logic [14:0] read_magnitude;
    logic [15:0] read_variance;
    logic        read_valid;

    peak_fitter_store #(
        .SLOTS (SLOTS)
    ) store (
        .clk              (unit_clock),
        .reset_n          (reset_n),
        .flush            (swath_open),
        .allocate         (reduction_start),
        .allocate_slot    (slot_write),
        .allocate_segment (hold_segment),
        .write_valid      (difference_valid),
        .write_slot       (difference_slot),
        .write_kind       (difference_kind),
        .write_value      (difference),
        .read_slot        (slot_read),
        .read_shift       (read_shift),
        .slot_ready       (slot_ready),
        .read_flat        (slot_flat),
        .read_segment     (slot_segment),
        .read_negative    (read_negative),
        .read_magnitude   (read_magnitude),
        .read_variance    (read_variance),
        .read_valid       (read_valid)
    );

    // ========================================================================
    // Winner and parabola fit
    // ========================================================================

    logic               slot_available;
    logic               divider_idle;
    logic               launch;
    logic signed [63:0] launch_denominator;
    logic signed [63:0] launch_numerator;
    logic signed [1:0]  launch_edge;
    logic               launch_zero;
    logic [1:0]         launch_segment;
    logic               launch_axis;
    logic signed [7:0]  launch_whole;
    logic               search_busy;

    // The read pointer has four codes for three slots: the fourth, which the
    // ring never reaches, reads as no slot ready rather than past the end.
    logic read_slot_ready;

    always_comb begin
        read_slot_ready = 1'b0;
        for (int slot = 0; slot < SLOTS; slot++) begin
            if (slot_read == 2'(slot)) begin
                read_slot_ready = slot_ready[slot];
            end
        end
    end

    assign slot_available = (slot_count != 2'd0) & read_slot_ready;

    peak_fitter_search search (
        .clk                (unit_clock),
        .reset_n            (reset_n),
        .flush              (swath_open),
        .slot_available     (slot_available),
        .slot_flat          (slot_flat),
        .slot_segment       (slot_segment),
        .slot_release       (slot_release),
        .read_shift         (read_shift),
        .read_negative      (read_negative),
        .read_magnitude     (read_magnitude),
        .read_variance      (read_variance),
        .read_valid         (read_valid),
        .multiplier_free    (~reducing),
        .multiplier_request (search_request),
        .multiplier_a       (search_a),
        .multiplier_b       (search_b),
        .request_kind       (search_kind),
        .request_index      (search_index),
        .result_valid       (result_valid),
        .product            (product),
        .result_kind        (result_kind),
        .result_index       (result_index),
        .divider_idle       (divider_idle),
        .launch             (launch),
        .launch_denominator (launch_denominator),
        .launch_numerator   (launch_numerator),
        .launch_edge        (launch_edge),
        .launch_zero        (launch_zero),
        .launch_segment     (launch_segment),
        .launch_axis        (launch_axis),
        .launch_whole       (launch_whole),
        .busy               (search_busy)
    );

    logic              done;
    logic [1:0]        done_segment;
    logic              done_axis;
    logic signed [7:0] done_offset;

    peak_fitter_divider divider (
        .clk                (unit_clock),
        .reset_n            (reset_n),
        .flush              (swath_open),
        .launch             (launch),
        .launch_denominator (launch_denominator),
        .launch_numerator   (launch_numerator),
        .launch_edge        (launch_edge),
        .launch_zero        (launch_zero),
        .launch_segment     (launch_segment),
        .launch_axis        (launch_axis),
        .launch_whole       (launch_whole),
        .idle               (divider_idle),
        .done               (done),
        .done_segment       (done_segment),
        .done_axis          (done_axis),
        .done_offset        (done_offset)
    );

    // ========================================================================
    // Measured offsets
    // ========================================================================

    logic [7:0] offset_x [4];
    logic [6:0] offset_y [4];

    always_ff @(posedge unit_clock or negedge reset_n) begin
        if (!reset_n) begin
            for (int segment = 0; segment < 4; segment++) begin
                offset_x[segment] <= 8'd0;
                offset_y[segment] <= 7'd0;
            end
        end else if (swath_open) begin
            for (int segment = 0; segment < 4; segment++) begin
                offset_x[segment] <= 8'd0;
                offset_y[segment] <= 7'd0;
            end
        end else if (done) begin
            for (int segment = 0; segment < 4; segment++) begin
                if (done_segment == 2'(segment)) begin
                    if (done_axis) begin
                        offset_y[segment] <= done_offset[6:0];
                    end else begin
                        offset_x[segment] <= done_offset;
                    end
                end
            end
        end
    end

    always_comb begin
        for (int segment = 0; segment < 4; segment++) begin
            measured_x[8 * segment +: 8] = offset_x[segment];
            measured_y[7 * segment +: 7] = offset_y[segment];
        end
    end

    // ========================================================================
    // Activity
    // ========================================================================

    assign busy     = holding_full | reducing | multiplier_busy | difference_valid
                    | (slot_count != 2'd0) | search_busy | ~divider_idle;
    assign fit_busy = busy;

endmodule
