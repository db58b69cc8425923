// ============================================================================
// correlator_ring.sv  Segment accumulator banks in a rotating ring
// ============================================================================

module correlator_ring (
    input  logic               clk,
    input  logic               reset_n,
    input  logic               scan_en,
    input  logic               swath_open,
    input  logic [3:0]         segment_active,
    input  logic               accumulate,
    input  logic               rotate,
    input  logic               last,
    input  logic               band_end,
    input  logic [1:0]         segment,
    input  logic [13:0]        test_sum,
    input  logic [25:0]        test_square_sum,
    input  logic [14:0][14:0]  reference_sum,
    input  logic [14:0][26:0]  reference_square_sum,
    input  logic [14:0][27:0]  pair_square_sum,
    output logic               bank_valid,
    output logic [1:0]         bank_segment,
    output logic [23:0]        bank_st,
    output logic [35:0]        bank_stt,
    output logic [359:0]       bank_sr,
    output logic [539:0]       bank_srr,
    output logic [569:0]       bank_square_sum
);

    // ------------------------------------------------------------------------
    // Bank layout
    // ------------------------------------------------------------------------
    localparam int OFFSETS   = 15;
    localparam int ST_LSB    = 0;
    localparam int STT_LSB   = 24;
    localparam int SR_LSB    = 60;
    localparam int SRR_LSB   = SR_LSB + OFFSETS * 24;
    localparam int SQ_LSB    = SRR_LSB + OFFSETS * 36;
    localparam int BANK_BITS = SQ_LSB + OFFSETS * 38;

    // The head holds the bank of the segment being summed. Ring positions
    // 1 to 3 hold the banks of the next three segments in order.
    logic [BANK_BITS-1:0] head;
    logic [BANK_BITS-1:0] ring_1;
    logic [BANK_BITS-1:0] ring_2;
    logic [BANK_BITS-1:0] ring_3;
    logic [3:0]           fresh;

    logic accumulate_now;
    logic rotate_now;

    assign accumulate_now = accumulate && !swath_open;
    assign rotate_now     = rotate && !swath_open;

    // ------------------------------------------------------------------------
    // Accumulate
    // ------------------------------------------------------------------------
    // A bank enters the head from position 1 at the first word of its
    // segment, and a fresh bank enters as zero.
    logic                 take_ring;
    logic                 take_head;
    logic [BANK_BITS-1:0] base;
    logic [BANK_BITS-1:0] next_head;

    assign take_ring = rotate && !fresh[1];
    assign take_head = !rotate;
    assign base      = ({BANK_BITS{take_ring}} & ring_1) | ({BANK_BITS{take_head}} & head);

    assign next_head[ST_LSB +: 24]  = base[ST_LSB +: 24] + 24'(test_sum);
    assign next_head[STT_LSB +: 36] = base[STT_LSB +: 36] + 36'(test_square_sum);

    // The cross term is left to the fitter, which takes T*R from the raw sum
    // of (T + R)^2 with the T^2 and R^2 sums.
    for (genvar offset = 0; offset < OFFSETS; offset++) begin : gen_offset
        assign next_head[SR_LSB + 24 * offset +: 24] =
            base[SR_LSB + 24 * offset +: 24] + 24'(reference_sum[offset]);
        assign next_head[SRR_LSB + 36 * offset +: 36] =
            base[SRR_LSB + 36 * offset +: 36] + 36'(reference_square_sum[offset]);
        assign next_head[SQ_LSB + 38 * offset +: 38] =
            base[SQ_LSB + 38 * offset +: 38] + 38'(pair_square_sum[offset]);
    end

    // ------------------------------------------------------------------------
    // Bank clocks
    // ------------------------------------------------------------------------
    // Each ring position is clocked only when the bank moving into it belongs
    // to an active segment, so inactive banks never toggle.
    logic [1:0] segment_next;
    logic [1:0] segment_after;
    logic [1:0] segment_before;
    logic       head_enable;
    logic       ring_1_enable;
    logic       ring_2_enable;
    logic       ring_3_enable;
    logic       head_clock;
    logic       ring_1_clock;
    logic       ring_2_clock;
    logic       ring_3_clock;

    assign segment_next   = segment + 2'd1;
    assign segment_after  = segment + 2'd2;
    assign segment_before = segment - 2'd1;

    assign head_enable   = accumulate_now;
    assign ring_1_enable = rotate_now && segment_active[segment_next];
    assign ring_2_enable = rotate_now && segment_active[segment_after];
    assign ring_3_enable = rotate_now && segment_active[segment_before];

    clock_gate head_gate (
        .clock       (clk),
        .enable      (head_enable),
        .test_enable (scan_en),
        .gated_clock (head_clock)
    );

    clock_gate ring_1_gate (
        .clock       (clk),
        .enable      (ring_1_enable),
        .test_enable (scan_en),
        .gated_clock (ring_1_clock)
    );

    clock_gate ring_2_gate (
        .clock       (clk),
        .enable      (ring_2_enable),
        .test_enable (scan_en),
        .gated_clock (ring_2_clock)
    );

    clock_gate ring_3_gate (
        .clock       (clk),
        .enable      (ring_3_enable),
        .test_enable (scan_en),
        .gated_clock (ring_3_clock)
    );

    // ------------------------------------------------------------------------
    // Bank registers
    // ------------------------------------------------------------------------
    // The head changes in every cycle, but ring position 3 reads it only at a
    // rotation and the fitter only with bank_valid. Both read it through an
    // AND, so that their data inputs stay still in between.
    logic                 head_open;
    logic [BANK_BITS-1:0] head_held;

    assign head_open = rotate || bank_valid;
    assign head_held = head & {BANK_BITS{head_open}};

    always_ff @(posedge head_clock) begin
        head <= next_head;
    end

    always_ff @(posedge ring_1_clock) begin
        ring_1 <= ring_2;
    end

    always_ff @(posedge ring_2_clock) begin
        ring_2 <= ring_3;
    end

    always_ff @(posedge ring_3_clock) begin
        ring_3 <= head_held;
    end

    // ------------------------------------------------------------------------
    // Fresh flags
    // ------------------------------------------------------------------------
    // Bit 0 belongs to the head, bits 1 to 3 to the ring positions. A bank that
    // finished its band, or any bank at a swath start, is marked fresh and
    // restarts from zero when it next enters the head.
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            fresh <= 4'b1111;
        end else if (swath_open) begin
            fresh <= 4'b1111;
        end else begin
            if (rotate) begin
                fresh[1] <= fresh[2];
                fresh[2] <= fresh[3];
                fresh[3] <= fresh[0];
            end
            if (accumulate) begin
                fresh[0] <= last && band_end;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Finished bank
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            bank_valid   <= 1'b0;
            bank_segment <= 2'd0;
        end else begin
            bank_valid <= accumulate_now && last && band_end;
            if (accumulate_now && last && band_end) begin
                bank_segment <= segment;
            end
        end
    end

    assign bank_st  = head_held[ST_LSB +: 24];
    assign bank_stt = head_held[STT_LSB +: 36];

    for (genvar offset = 0; offset < OFFSETS; offset++) begin : gen_output
        assign bank_sr[24 * offset +: 24]  = head_held[SR_LSB + 24 * offset +: 24];
        assign bank_srr[36 * offset +: 36] = head_held[SRR_LSB + 36 * offset +: 36];
        assign bank_square_sum[38 * offset +: 38] = head_held[SQ_LSB + 38 * offset +: 38];
    end

endmodule
