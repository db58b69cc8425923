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
    input  logic [539:0] bank_str,
    input  logic         swath_open,
    output logic [31:0]  measured_x,
    output logic [27:0]  measured_y,
    output logic         fit_busy
);

    localparam logic [2:0] KIND_COVARIANCE = 3'd0;
    localparam logic [2:0] KIND_VARIANCE   = 3'd1;
    localparam logic [2:0] KIND_TEST       = 3'd2;

    localparam int TAG_BITS = 45;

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
    logic         reduction_last;
    logic [1:0]   hold_segment;
    logic [23:0]  hold_st;
    logic [35:0]  hold_stt;
    logic [359:0] hold_sr;
    logic [539:0] hold_srr;
    logic [539:0] hold_str;

    assign capture = bank_valid & ~swath_open;

    always_ff @(posedge unit_clock) begin
        if (capture) begin
            hold_segment <= bank_segment;
            hold_st      <= bank_st;
            hold_stt     <= bank_stt;
            hold_sr      <= bank_sr;
            hold_srr     <= bank_srr;
            hold_str     <= bank_str;
        end
    end

    always_ff @(posedge unit_clock or negedge reset_n) begin
        if (!reset_n) begin
            holding_full <= 1'b0;
        end else if (swath_open) begin
            holding_full <= 1'b0;
        end else if (capture) begin
            holding_full <= 1'b1;
        end else if (reduction_last) begin
            holding_full <= 1'b0;
        end
    end

    holding_overrun : assert property (@(posedge clk) disable iff (!reset_n)
        !(capture && holding_full && !reduction_last));

    // ========================================================================
    // Slot ring
    // ========================================================================

    logic       reducing;
    logic       reduction_start;
    logic [4:0] reduction_step;
    logic [1:0] reduction_slot;
    logic [1:0] slot_write;
    logic [1:0] slot_read;
    logic [1:0] slot_count;
    logic       slot_release;

    function automatic logic [1:0] next_slot(input logic [1:0] slot);
        return (slot == 2'd2) ? 2'd0 : slot + 2'd1;
    endfunction

    assign reduction_start = holding_full & ~reducing & (slot_count != 2'd3);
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

    // Steps 2o and 2o+1 handle offset o, step 30 the test sums
    logic [3:0]  reduction_offset;
    logic [2:0]  reduction_kind;
    logic [23:0] selected_sr;
    logic [35:0] selected_srr;
    logic [35:0] selected_str;
    logic [35:0] reduction_addend;
    logic [23:0] reduction_a;
    logic [23:0] reduction_b;

    always_comb begin
        reduction_offset = reduction_step[4:1];
        selected_sr      = 24'd0;
        selected_srr     = 36'd0;
        selected_str     = 36'd0;
        for (int offset = 0; offset < 15; offset++) begin
            if (reduction_offset == 4'(offset)) begin
                selected_sr  = hold_sr[24 * offset +: 24];
                selected_srr = hold_srr[36 * offset +: 36];
                selected_str = hold_str[36 * offset +: 36];
            end
        end

        if (reduction_step == 5'd30) begin
            reduction_kind   = KIND_TEST;
            reduction_a      = hold_st;
            reduction_b      = hold_st;
            reduction_addend = hold_stt;
        end else if (reduction_step[0]) begin
            reduction_kind   = KIND_VARIANCE;
            reduction_a      = selected_sr;
            reduction_b      = selected_sr;
            reduction_addend = selected_srr;
        end else begin
            reduction_kind   = KIND_COVARIANCE;
            reduction_a      = hold_st;
            reduction_b      = selected_sr;
            reduction_addend = selected_str;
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
            issue_tag = {reduction_addend, reduction_slot, reduction_offset, reduction_kind};
        end else begin
            issue_a   = search_a;
            issue_b   = search_b;
            issue_tag = {36'd0, 2'd0, search_index, search_kind};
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
    logic [35:0] result_addend;

    assign result_kind   = result_tag[2:0];
    assign result_index  = result_tag[6:3];
    assign result_slot   = result_tag[8:7];
    assign result_addend = result_tag[44:9];

    // ========================================================================
    // Difference stage: 4096 * S - product
    // ========================================================================

    logic               difference_valid;
    logic [1:0]         difference_kind;
    logic [3:0]         difference_offset;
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
            difference_offset <= result_index;
            difference_slot   <= result_slot;
            difference        <= signed'({2'd0, result_addend, 12'd0}) - signed'({2'd0, product[47:0]});
        end
    end

    // ========================================================================
    // Slots
    // ========================================================================

    logic [2:0]  slot_ready;
    logic        slot_flat;
    logic [1:0]  slot_segment;
    logic [3:0]  read_offset;
    logic        read_negative;
    logic [14:0] read_magnitude;
    logic [15:0] read_variance;
    logic        read_valid;

    peak_fitter_store store (
        .clk              (unit_clock),
        .reset_n          (reset_n),
        .flush            (swath_open),
        .allocate         (reduction_start),
        .allocate_slot    (slot_write),
        .allocate_segment (hold_segment),
        .write_valid      (difference_valid),
        .write_slot       (difference_slot),
        .write_kind       (difference_kind),
        .write_offset     (difference_offset),
        .write_value      (difference),
        .read_slot        (slot_read),
        .read_offset      (read_offset),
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

    assign slot_available = (slot_count != 2'd0) & (|(slot_ready & (3'd1 << slot_read)));

    peak_fitter_search search (
        .clk                (unit_clock),
        .reset_n            (reset_n),
        .flush              (swath_open),
        .slot_available     (slot_available),
        .slot_flat          (slot_flat),
        .slot_segment       (slot_segment),
        .slot_release       (slot_release),
        .read_offset        (read_offset),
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
