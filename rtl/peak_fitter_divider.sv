// ============================================================================
// peak_fitter_divider.sv  Parabola vertex division, clamped to half a pixel
// ============================================================================

module peak_fitter_divider (
    input  logic               clk,
    input  logic               reset_n,
    input  logic               flush,
    input  logic               launch,
    input  logic signed [63:0] launch_denominator,
    input  logic signed [63:0] launch_numerator,
    input  logic signed [1:0]  launch_edge,
    input  logic               launch_zero,
    input  logic [1:0]         launch_segment,
    input  logic               launch_axis,
    input  logic signed [7:0]  launch_whole,
    output logic               idle,
    output logic               done,
    output logic [1:0]         done_segment,
    output logic               done_axis,
    output logic signed [7:0]  done_offset
);

    // The quotient u is taken from T = 32 * num + (33 - 64 * e) * D, so that
    // u = 16 + fraction and the clamp becomes 0 <= u <= 32.
    typedef enum logic [2:0] {
        IDLE,
        FORM_FIRST,
        FORM_SECOND,
        FORM_SCALE,
        RANGE,
        STEP,
        FINISH
    } state_type;

    state_type          state;
    logic signed [70:0] remainder;
    logic [63:0]        divisor;
    logic signed [1:0]  edge_distance;
    logic [2:0]         step_bit;
    logic [5:0]         quotient;
    logic signed [7:0]  whole;

    // ------------------------------------------------------------------------
    // Shared adder
    // ------------------------------------------------------------------------
    logic               scale_first;
    logic [2:0]         divisor_shift;
    logic               subtract;
    logic signed [70:0] first_operand;
    logic signed [70:0] shifted_divisor;
    logic signed [70:0] sum;

    always_comb begin
        scale_first   = 1'b0;
        divisor_shift = 3'd0;
        subtract      = 1'b0;
        case (state)
            FORM_FIRST: begin
                subtract = (edge_distance == 2'sd1);
            end
            FORM_SECOND: begin
                divisor_shift = 3'd1;
            end
            FORM_SCALE: begin
                scale_first = 1'b1;
            end
            RANGE: begin
                divisor_shift = 3'd6;
                subtract      = 1'b1;
            end
            STEP: begin
                divisor_shift = step_bit + 3'd1;
                subtract      = 1'b1;
            end
            default: begin
            end
        endcase

        first_operand   = scale_first ? (remainder <<< 5) : remainder;
        shifted_divisor = $signed({7'd0, divisor} << divisor_shift);
        sum             = subtract ? first_operand - shifted_divisor : first_operand + shifted_divisor;
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            state <= IDLE;
        end else if (flush) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (launch) begin
                        if (launch_zero || !launch_denominator[63]) begin
                            state <= FINISH;
                        end else begin
                            state <= FORM_FIRST;
                        end
                    end
                end
                FORM_FIRST: begin
                    state <= (edge_distance == -2'sd1) ? FORM_SECOND : FORM_SCALE;
                end
                FORM_SECOND: begin
                    state <= FORM_SCALE;
                end
                FORM_SCALE: begin
                    state <= RANGE;
                end
                RANGE: begin
                    if (remainder[70] || !sum[70]) begin
                        state <= FINISH;
                    end else begin
                        state <= STEP;
                    end
                end
                STEP: begin
                    if (step_bit == 3'd0) begin
                        state <= FINISH;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        case (state)
            IDLE: begin
                if (launch) begin
                    remainder     <= {{7{launch_numerator[63]}}, launch_numerator};
                    divisor       <= 64'(-launch_denominator);
                    edge_distance <= launch_edge;
                    whole         <= launch_whole;
                    done_segment  <= launch_segment;
                    done_axis     <= launch_axis;
                    quotient      <= 6'd16;
                end
            end
            FORM_FIRST, FORM_SECOND, FORM_SCALE: begin
                remainder <= sum;
            end
            RANGE: begin
                step_bit <= 3'd4;
                if (remainder[70]) begin
                    quotient <= 6'd0;
                end else if (!sum[70]) begin
                    quotient <= 6'd32;
                end else begin
                    quotient <= 6'd0;
                end
            end
            STEP: begin
                step_bit <= step_bit - 3'd1;
                if (!sum[70]) begin
                    remainder          <= sum;
                    quotient[step_bit] <= 1'b1;
                end
            end
            default: begin
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------
    assign idle        = (state == IDLE);
    assign done        = (state == FINISH);
    assign done_offset = whole + $signed({2'b00, quotient}) - 8'sd16;

endmodule
