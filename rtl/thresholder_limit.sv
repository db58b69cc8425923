// ============================================================================
// thresholder_limit.sv  Scaled MAD, saturated to 12 bits
// ============================================================================

module thresholder_limit (
    input  logic [15:0] partial_low,
    input  logic [15:0] partial_high,
    output logic [11:0] scaled
);

    // The partial products are the MAD times the low and the high nibble of
    // the gain, which is unsigned Q4.4
    logic [19:0] product;

    assign product = (20'(partial_low) + (20'(partial_high) << 4)) >> 4;
    assign scaled  = (product > 20'd4095) ? 12'd4095 : product[11:0];

endmodule
