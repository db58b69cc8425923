// ============================================================================
// peak_fitter_multiplier.sv  Shared pipelined 30x24 unsigned multiplier
// ============================================================================

module peak_fitter_multiplier #(
    parameter int TAG_BITS = 8
) (
    input  logic                clk,
    input  logic                reset_n,
    input  logic                flush,
    input  logic                issue,
    input  logic [29:0]         operand_a,
    input  logic [23:0]         operand_b,
    input  logic [TAG_BITS-1:0] issue_tag,
    output logic                result_valid,
    output logic [53:0]         product,
    output logic [TAG_BITS-1:0] result_tag,
    output logic                busy
);

    // ------------------------------------------------------------------------
    // Operand registers
    // ------------------------------------------------------------------------
    logic                operand_valid;
    logic [29:0]         a_register;
    logic [23:0]         b_register;
    logic [TAG_BITS-1:0] operand_tag;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            operand_valid <= 1'b0;
        end else begin
            operand_valid <= issue & ~flush;
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            a_register  <= operand_a;
            b_register  <= operand_b;
            operand_tag <= issue_tag;
        end
    end

    // ------------------------------------------------------------------------
    // Partial products, one per 8-bit slice of b
    // ------------------------------------------------------------------------
    logic                slice_valid;
    logic [37:0]         low_slice;
    logic [37:0]         middle_slice;
    logic [37:0]         high_slice;
    logic [TAG_BITS-1:0] slice_tag;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            slice_valid <= 1'b0;
        end else begin
            slice_valid <= operand_valid & ~flush;
        end
    end

    always_ff @(posedge clk) begin
        if (operand_valid) begin
            low_slice    <= a_register * b_register[7:0];
            middle_slice <= a_register * b_register[15:8];
            high_slice   <= a_register * b_register[23:16];
            slice_tag    <= operand_tag;
        end
    end

    // ------------------------------------------------------------------------
    // Final sum
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= slice_valid & ~flush;
        end
    end

    always_ff @(posedge clk) begin
        if (slice_valid) begin
            product    <= {16'd0, low_slice} + {8'd0, middle_slice, 8'd0} + {high_slice, 16'd0};
            result_tag <= slice_tag;
        end
    end

    assign busy = operand_valid | slice_valid | result_valid;

endmodule
