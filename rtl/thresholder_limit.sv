// ============================================================================
// thresholder_limit.sv  Scaled MAD limit above a floor
// ============================================================================

module thresholder_limit (
    input  logic [11:0] mad,
    input  logic [7:0]  gain,
    input  logic [11:0] floor,
    output logic [11:0] limit
);

    // Gain is unsigned Q4.4
    logic [15:0] scaled;
    logic [11:0] saturated;

    assign scaled    = 16'((20'(mad) * 20'(gain)) >> 4);
    assign saturated = (scaled > 16'd4095) ? 12'd4095 : scaled[11:0];
    assign limit     = (saturated > floor) ? saturated : floor;

endmodule
