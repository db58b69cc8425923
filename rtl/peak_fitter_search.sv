// ============================================================================
// peak_fitter_search.sv  Winner scan and parabola products per slot
// ============================================================================

module peak_fitter_search (
    input  logic               clk,
    input  logic               reset_n,
    input  logic               flush,

    input  logic               slot_available,
    input  logic               slot_flat,
    input  logic [1:0]         slot_segment,
    output logic               slot_release,

    output logic               read_shift,
    input  logic               read_negative,
    input  logic [14:0]        read_magnitude,
    input  logic [15:0]        read_variance,
    input  logic               read_valid,

    input  logic               multiplier_free,
    output logic               multiplier_request,
    output logic [29:0]        multiplier_a,
    output logic [23:0]        multiplier_b,
    output logic [2:0]         request_kind,
    output logic [3:0]         request_index,
    input  logic               result_valid,
    input  logic [53:0]        product,
    input  logic [2:0]         result_kind,
    input  logic [3:0]         result_index,

    input  logic               divider_idle,
    output logic               launch,
    output logic signed [63:0] launch_denominator,
    output logic signed [63:0] launch_numerator,
    output logic signed [1:0]  launch_edge,
    output logic               launch_zero,
    output logic [1:0]         launch_segment,
    output logic               launch_axis,
    output logic signed [7:0]  launch_whole,

    output logic               busy
);

    localparam logic [2:0] KIND_SCORE_NEW    = 3'd4;
    localparam logic [2:0] KIND_SCORE_WINNER = 3'd5;
    localparam logic [2:0] KIND_PAIR         = 3'd6;
    localparam logic [2:0] KIND_TERM         = 3'd7;

    localparam int POINT_MINUS = 0;
    localparam int POINT_ZERO  = 1;
    localparam int POINT_PLUS  = 2;

    typedef enum logic [2:0] {
        IDLE,
        SCAN,
        SCAN_SECOND,
        SCAN_WAIT,
        SETUP,
        POINTS,
        PRODUCTS,
        FINISH
    } state_type;

    state_type state;

    // Offset index (dy + 1) * 5 + (dx + 2) in the order of the winner scan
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

    // ========================================================================
    // Read pipeline: slot head, then square
    // ========================================================================
    // Every pass rotates the whole slot, so the head holds the entries in
    // scan order: once for the winner, once more for the fit points.
    logic       axis;
    logic [3:0] reads_issued;
    logic [3:0] consumed;
    logic [3:0] read_offset;
    logic       read_request;
    logic       consume;
    logic       advance;

    logic [3:0] point_base [2];

    assign read_request = (state == SCAN || state == SCAN_SECOND || state == SCAN_WAIT || state == POINTS)
                        && (reads_issued < 4'd15);
    assign read_offset  = scan_offset(reads_issued);
    assign read_shift   = advance & read_request;

    logic        entry_valid;
    logic [3:0]  entry_offset;
    logic        entry_negative;
    logic        entry_zero;
    logic [14:0] entry_magnitude;
    logic [15:0] entry_variance;
    logic        entry_usable;

    logic        score_valid;
    logic [3:0]  score_offset;
    logic        score_negative;
    logic        score_zero;
    logic [29:0] score_square;
    logic [15:0] score_variance;
    logic        score_usable;

    assign advance = ~score_valid | consume;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            entry_valid <= 1'b0;
            score_valid <= 1'b0;
        end else if (flush || state == IDLE) begin
            entry_valid <= 1'b0;
            score_valid <= 1'b0;
        end else if (advance) begin
            entry_valid <= read_request;
            score_valid <= entry_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (advance && read_request) begin
            entry_offset    <= read_offset;
            entry_negative  <= read_negative;
            entry_zero      <= ~(|read_magnitude);
            entry_magnitude <= read_magnitude;
            entry_variance  <= read_variance;
            entry_usable    <= read_valid;
        end
        if (advance && entry_valid) begin
            score_offset   <= entry_offset;
            score_negative <= entry_negative;
            score_zero     <= entry_zero;
            score_square   <= entry_magnitude * entry_magnitude;
            score_variance <= entry_variance;
            score_usable   <= entry_usable;
        end
    end

    // ========================================================================
    // Winner scan
    // ========================================================================

    logic        winner_valid;
    logic [3:0]  winner_offset;
    logic        winner_negative;
    logic        winner_zero;
    logic [29:0] winner_square;
    logic [15:0] winner_variance;
    logic [45:0] score_new;

    // Sign classes 0 (negative), 1 (zero), 2 (positive) decide most pairs
    logic [1:0] new_class;
    logic [1:0] winner_class;
    logic       new_by_sign;
    logic       keep_by_sign;
    logic       new_by_product;
    logic       take;

    always_comb begin
        new_class    = score_zero ? 2'd1 : (score_negative ? 2'd0 : 2'd2);
        winner_class = winner_zero ? 2'd1 : (winner_negative ? 2'd0 : 2'd2);
        new_by_sign  = ~winner_valid | (new_class > winner_class);
        keep_by_sign = (new_class < winner_class) | (new_class == 2'd1);

        // Both negative: the smaller magnitude scores higher
        new_by_product = score_negative ? (score_new < product[45:0]) : (score_new > product[45:0]);
    end

    logic score_result_new;
    logic score_result_winner;

    assign score_result_new    = result_valid & (result_kind == KIND_SCORE_NEW);
    assign score_result_winner = result_valid & (result_kind == KIND_SCORE_WINNER);

    always_comb begin
        consume = 1'b0;
        take    = 1'b0;
        case (state)
            SCAN: begin
                if (score_valid) begin
                    if (!score_usable) begin
                        consume = 1'b1;
                    end else if (new_by_sign) begin
                        consume = 1'b1;
                        take    = 1'b1;
                    end else if (keep_by_sign) begin
                        consume = 1'b1;
                    end
                end
            end
            SCAN_WAIT: begin
                if (score_result_winner) begin
                    consume = 1'b1;
                    take    = new_by_product;
                end
            end
            POINTS: begin
                consume = score_valid;
            end
            default: begin
            end
        endcase
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            winner_valid <= 1'b0;
        end else if (state == IDLE) begin
            winner_valid <= 1'b0;
        end else if (take) begin
            winner_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            winner_offset   <= score_offset;
            winner_negative <= score_negative;
            winner_zero     <= score_zero;
            winner_square   <= score_square;
            winner_variance <= score_variance;
        end
        if (score_result_new) begin
            score_new <= product[45:0];
        end
    end

    // ========================================================================
    // Fit points
    // ========================================================================

    logic [2:0]  row;
    logic [2:0]  column;
    logic [2:0]  centre_column;

    logic signed [1:0] edge_distance [2];
    logic signed [7:0] whole         [2];
    logic              point_invalid [2];

    // The three sign bits of a line are one packed word, bit k for point k.
    // As an unpacked 1-bit array, the RTL reader folds the inner dimension
    // into a word whose bit order is the reverse of the netlist's names.
    logic [2:0]  point_negative [2];
    logic [29:0] point_square   [2][3];
    logic [15:0] point_variance [2][3];

    // Role of the scored entry on each axis: 0 to 2 for m, z, p, else 3
    logic [3:0] across_step;
    logic [3:0] down_step;
    logic [1:0] point_role [2];

    assign across_step = score_offset - point_base[0];
    assign down_step   = score_offset - point_base[1];

    always_comb begin
        point_role[0] = (across_step < 4'd3) ? across_step[1:0] : 2'd3;
        case (down_step)
            4'd0:    point_role[1] = 2'd0;
            4'd5:    point_role[1] = 2'd1;
            4'd10:   point_role[1] = 2'd2;
            default: point_role[1] = 2'd3;
        endcase
    end

    // Winner (dx, dy) as column dx + 2 and row dy + 1
    always_comb begin
        if (winner_offset >= 4'd10) begin
            row = 3'd2;
        end else if (winner_offset >= 4'd5) begin
            row = 3'd1;
        end else begin
            row = 3'd0;
        end
        column        = 3'(winner_offset - 4'd5 * row);
        centre_column = (column == 3'd0) ? 3'd1 : ((column == 3'd4) ? 3'd3 : column);
    end

    always_ff @(posedge clk) begin
        if (state == SETUP) begin
            point_base[0]    <= 4'd5 * row + centre_column - 4'd1;
            point_base[1]    <= 4'(column);
            edge_distance[0] <= 2'(signed'({1'b0, column}) - signed'({1'b0, centre_column}));
            edge_distance[1] <= 2'(signed'({1'b0, row}) - 4'sd1);
            whole[0]         <= ($signed({5'd0, column}) - 8'sd2) <<< 5;
            whole[1]         <= ($signed({5'd0, row}) - 8'sd1) <<< 5;
        end
        for (int line = 0; line < 2; line++) begin
            if (state == SETUP) begin
                point_invalid[line] <= 1'b0;
            end else if (state == POINTS && consume && point_role[line] != 2'd3) begin
                for (int point = 0; point < 3; point++) begin
                    if (point_role[line] == 2'(point)) begin
                        point_negative[line][point] <= score_negative;
                        point_square[line][point]   <= score_square;
                        point_variance[line][point] <= score_variance;
                    end
                end
                if (!score_usable) begin
                    point_invalid[line] <= 1'b1;
                end
            end
        end
    end

    // ========================================================================
    // Parabola products
    // ========================================================================

    // Operations 0-2 form the variance pairs v[z]v[p], v[m]v[p], v[m]v[z];
    // operations 3-8 multiply each point's score by its pair, low and high part.
    logic [3:0]  operation;
    logic [30:0] pair      [3];
    logic [2:0]  pair_ready;
    logic        accumulator_axis;
    logic [1:0]  term_point;
    logic        term_high;
    logic        operation_ready;

    assign term_point = 2'((operation - 4'd3) >> 1);
    assign term_high  = ~operation[0];

    logic        term_pair_ready;
    logic        term_negative;
    logic [29:0] term_square;
    logic [30:0] term_pair;

    always_comb begin
        case (term_point)
            2'd0: begin
                term_pair_ready = pair_ready[0];
                term_negative   = point_negative[axis][0];
                term_square     = point_square[axis][0];
                term_pair       = pair[0];
            end
            2'd1: begin
                term_pair_ready = pair_ready[1];
                term_negative   = point_negative[axis][1];
                term_square     = point_square[axis][1];
                term_pair       = pair[1];
            end
            default: begin
                term_pair_ready = pair_ready[2];
                term_negative   = point_negative[axis][2];
                term_square     = point_square[axis][2];
                term_pair       = pair[2];
            end
        endcase

        if (operation < 4'd3) begin
            operation_ready = 1'b1;
        end else begin
            operation_ready = term_pair_ready & (accumulator_axis == axis);
        end
    end

    // ------------------------------------------------------------------------
    // Multiplier requests
    // ------------------------------------------------------------------------
    always_comb begin
        multiplier_request = 1'b0;
        multiplier_a       = '0;
        multiplier_b       = '0;
        request_kind       = KIND_PAIR;
        request_index      = 4'd0;
        case (state)
            SCAN: begin
                multiplier_request = score_valid & score_usable & ~new_by_sign & ~keep_by_sign & multiplier_free;
                multiplier_a       = score_square;
                multiplier_b       = {8'd0, winner_variance};
                request_kind       = KIND_SCORE_NEW;
            end
            SCAN_SECOND: begin
                multiplier_request = multiplier_free;
                multiplier_a       = winner_square;
                multiplier_b       = {8'd0, score_variance};
                request_kind       = KIND_SCORE_WINNER;
            end
            PRODUCTS: begin
                multiplier_request = multiplier_free & operation_ready;
                case (operation)
                    4'd0: begin
                        multiplier_a = {14'd0, point_variance[axis][POINT_ZERO]};
                        multiplier_b = {8'd0, point_variance[axis][POINT_PLUS]};
                    end
                    4'd1: begin
                        multiplier_a = {14'd0, point_variance[axis][POINT_MINUS]};
                        multiplier_b = {8'd0, point_variance[axis][POINT_PLUS]};
                    end
                    4'd2: begin
                        multiplier_a = {14'd0, point_variance[axis][POINT_MINUS]};
                        multiplier_b = {8'd0, point_variance[axis][POINT_ZERO]};
                    end
                    default: begin
                        multiplier_a = term_square;
                        multiplier_b = term_high ? {17'd0, term_pair[30:24]} : term_pair[23:0];
                    end
                endcase
                if (operation < 4'd3) begin
                    request_kind  = KIND_PAIR;
                    request_index = operation;
                end else begin
                    request_kind  = KIND_TERM;
                    request_index = {term_negative, term_high, term_point};
                end
            end
            default: begin
            end
        endcase
    end

    always_ff @(posedge clk) begin
        for (int point = 0; point < 3; point++) begin
            if (result_valid && result_kind == KIND_PAIR && result_index[1:0] == 2'(point)) begin
                pair[point] <= product[30:0];
            end
        end
    end

    logic axis_done;

    assign axis_done = (state == PRODUCTS) & multiplier_request & (operation == 4'd8);

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            pair_ready <= '0;
        end else if (state == POINTS || axis_done) begin
            pair_ready <= '0;
        end else begin
            for (int point = 0; point < 3; point++) begin
                if (result_valid && result_kind == KIND_PAIR && result_index[1:0] == 2'(point)) begin
                    pair_ready[point] <= 1'b1;
                end
            end
        end
    end

    // ========================================================================
    // Sequence
    // ========================================================================

    logic [1:0] fit_segment;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            state        <= IDLE;
            axis         <= 1'b0;
            reads_issued <= 4'd0;
            consumed     <= 4'd0;
            operation    <= 4'd0;
            fit_segment  <= 2'd0;
        end else if (flush) begin
            state        <= IDLE;
            axis         <= 1'b0;
            reads_issued <= 4'd0;
            consumed     <= 4'd0;
            operation    <= 4'd0;
        end else begin
            if (advance && read_request) begin
                reads_issued <= reads_issued + 4'd1;
            end
            if (consume) begin
                consumed <= consumed + 4'd1;
            end

            case (state)
                IDLE: begin
                    reads_issued <= 4'd0;
                    consumed     <= 4'd0;
                    axis         <= 1'b0;
                    if (slot_available && !slot_flat) begin
                        state       <= SCAN;
                        fit_segment <= slot_segment;
                    end
                end
                SCAN: begin
                    if (consumed == 4'd15) begin
                        state <= SETUP;
                    end else if (multiplier_request) begin
                        state <= SCAN_SECOND;
                    end
                end
                SCAN_SECOND: begin
                    if (multiplier_request) begin
                        state <= SCAN_WAIT;
                    end
                end
                SCAN_WAIT: begin
                    if (consume) begin
                        state <= SCAN;
                    end
                end
                SETUP: begin
                    state        <= POINTS;
                    reads_issued <= 4'd0;
                    consumed     <= 4'd0;
                end
                POINTS: begin
                    if (consumed == 4'd15) begin
                        state     <= PRODUCTS;
                        operation <= 4'd0;
                    end
                end
                PRODUCTS: begin
                    if (multiplier_request) begin
                        operation <= operation + 4'd1;
                        if (operation == 4'd8) begin
                            operation <= 4'd0;
                            if (axis == 1'b0) begin
                                axis <= 1'b1;
                            end else begin
                                state <= FINISH;
                            end
                        end
                    end
                end
                FINISH: begin
                    if (accumulator_axis == 1'b0) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // The slot is free once the second pass has gone round
    assign slot_release = (state == IDLE && slot_available && slot_flat)
                        || (state == POINTS && consumed == 4'd15);

    // ========================================================================
    // Accumulation of Den = Am - 2Az + Ap and Ap - Am
    // ========================================================================

    logic signed [63:0] denominator;
    logic signed [63:0] numerator;
    logic [2:0]         terms;
    logic               term_result;
    logic [1:0]         result_point;
    logic [63:0]        term_value;
    logic [63:0]        denominator_term;
    logic               denominator_subtract;
    logic               numerator_subtract;

    assign term_result  = result_valid & (result_kind == KIND_TERM);
    assign result_point = result_index[1:0];

    always_comb begin
        term_value           = result_index[2] ? {product[39:0], 24'd0} : {10'd0, product};
        denominator_term     = (result_point == 2'(POINT_ZERO)) ? {term_value[62:0], 1'b0} : term_value;
        denominator_subtract = (result_point == 2'(POINT_ZERO)) ^ result_index[3];
        numerator_subtract   = (result_point == 2'(POINT_MINUS)) ^ result_index[3];
    end

    assign launch = (terms == 3'd6) & divider_idle;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            terms            <= 3'd0;
            accumulator_axis <= 1'b0;
        end else if (flush) begin
            terms            <= 3'd0;
            accumulator_axis <= 1'b0;
        end else if (launch) begin
            terms            <= 3'd0;
            accumulator_axis <= ~accumulator_axis;
        end else if (term_result) begin
            terms <= terms + 3'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (launch || state == SETUP) begin
            denominator <= '0;
            numerator   <= '0;
        end else if (term_result) begin
            denominator <= denominator_subtract ? denominator - signed'(denominator_term)
                                                : denominator + signed'(denominator_term);
            if (result_point != 2'(POINT_ZERO)) begin
                numerator <= numerator_subtract ? numerator - signed'(term_value)
                                                : numerator + signed'(term_value);
            end
        end
    end

    assign launch_denominator = denominator;
    assign launch_numerator   = numerator;
    assign launch_edge        = edge_distance[accumulator_axis];
    assign launch_zero        = point_invalid[accumulator_axis];
    assign launch_segment     = fit_segment;
    assign launch_axis        = accumulator_axis;
    assign launch_whole       = whole[accumulator_axis];

    assign busy = (state != IDLE) | (terms != 3'd0) | accumulator_axis;

endmodule
