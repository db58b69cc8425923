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
    // Half products
    // ------------------------------------------------------------------------
    logic                half_valid;
    logic [41:0]         low_half;
    logic [41:0]         high_half;
    logic [TAG_BITS-1:0] half_tag;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            half_valid <= 1'b0;
        end else begin
            half_valid <= operand_valid & ~flush;
        end
    end

    always_ff @(posedge clk) begin
        if (operand_valid) begin
            low_half  <= a_register * b_register[11:0];
            high_half <= a_register * b_register[23:12];
            half_tag  <= operand_tag;
        end
    end

    // ------------------------------------------------------------------------
    // Final sum
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= half_valid & ~flush;
        end
    end

    always_ff @(posedge clk) begin
        if (half_valid) begin
            product    <= {12'd0, low_half} + {high_half, 12'd0};
            result_tag <= half_tag;
        end
    end

    assign busy = operand_valid | half_valid | result_valid;

endmodule
