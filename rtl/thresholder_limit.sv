// ============================================================================
// thresholder_limit.sv  Scaled MAD, saturated to 12 bits
// ============================================================================

module thresholder_limit (
    input  logic [11:0] mad,
    input  logic [7:0]  gain,
    output logic [11:0] scaled
);

    // Gain is unsigned Q4.4. The compare with the floor follows a register
    // in the thresholder.
    logic [15:0] product;

    assign product = 16'((20'(mad) * 20'(gain)) >> 4);
    assign scaled  = (product > 16'd4095) ? 12'd4095 : product[11:0];

endmodule
