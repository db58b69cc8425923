// ============================================================================
// correlator_edge_sums.sv  Reference sums for five dx, edge corrected
// ============================================================================

module correlator_edge_sums #(
    parameter int WIDTH     = 12,
    parameter int SUM_WIDTH = 15
) (
    input  logic [3:0][WIDTH-1:0]     middle,
    input  logic [1:0][WIDTH-1:0]     outer,
    input  logic                      first,
    input  logic                      last,
    output logic [4:0][SUM_WIDTH-1:0] sums
);

    logic [SUM_WIDTH-1:0] low;
    logic [SUM_WIDTH-1:0] high;
    logic [SUM_WIDTH-1:0] both;
    logic [SUM_WIDTH-1:0] outer_both;

    // Shared partial sums
    assign low        = SUM_WIDTH'(middle[0]) + SUM_WIDTH'(middle[1]);
    assign high       = SUM_WIDTH'(middle[2]) + SUM_WIDTH'(middle[3]);
    assign both       = low + high;
    assign outer_both = SUM_WIDTH'(outer[0]) + SUM_WIDTH'(outer[1]);

    // Inside a segment every dx adds the same four middle columns. The first
    // word adds the columns left of the segment for dx < 0 and drops its first
    // columns for dx > 0; the last word does the mirror image. Summed over the
    // 64 words this gives exactly the shifted column range of each dx.
    logic [SUM_WIDTH-1:0] left_two_a;
    logic [SUM_WIDTH-1:0] left_two_b;
    logic [SUM_WIDTH-1:0] left_one_a;
    logic [SUM_WIDTH-1:0] left_one_b;
    logic [SUM_WIDTH-1:0] right_one_a;
    logic [SUM_WIDTH-1:0] right_one_b;
    logic [SUM_WIDTH-1:0] right_two_a;
    logic [SUM_WIDTH-1:0] right_two_b;

    // dx = -2
    assign left_two_a = last ? low : both;
    assign left_two_b = first ? outer_both : '0;

    // dx = -1
    assign left_one_a = last ? low : both;
    assign left_one_b = first ? SUM_WIDTH'(outer[1]) : (last ? SUM_WIDTH'(middle[2]) : '0);

    // dx = +1
    assign right_one_a = first ? high : both;
    assign right_one_b = first ? SUM_WIDTH'(middle[1]) : (last ? SUM_WIDTH'(outer[0]) : '0);

    // dx = +2
    assign right_two_a = first ? high : both;
    assign right_two_b = last ? outer_both : '0;

    assign sums[0] = left_two_a + left_two_b;
    assign sums[1] = left_one_a + left_one_b;
    assign sums[2] = both;
    assign sums[3] = right_one_a + right_one_b;
    assign sums[4] = right_two_a + right_two_b;

endmodule
