// ============================================================================
// config_regs.sv  Shadow and active configuration register sets
// ============================================================================

module config_regs (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        config_write,
    input  logic [7:0]  config_address,
    input  logic [39:0] config_value,
    input  logic        swath_open,
    output logic [31:0] bright_gain,
    output logic [31:0] dark_gain,
    output logic [47:0] bright_floor,
    output logic [47:0] dark_floor,
    output logic [31:0] care_mask,
    output logic [3:0]  segment_active,
    output logic [12:0] record_cap
);

    // ------------------------------------------------------------------------
    // Reset values
    // ------------------------------------------------------------------------

    localparam logic [7:0]  GAIN_RESET  = 8'h40;
    localparam logic [11:0] FLOOR_RESET = 12'd256;
    localparam logic [31:0] CARE_RESET  = 32'hffff_ffff;
    localparam logic [12:0] CAP_RESET   = 13'd4096;

    localparam logic [7:0] CARE_MASK_ADDRESS  = 8'h10;
    localparam logic [7:0] RECORD_CAP_ADDRESS = 8'h11;

    // ------------------------------------------------------------------------
    // Shadow set
    // ------------------------------------------------------------------------

    logic [31:0] shadow_bright_gain;
    logic [31:0] shadow_dark_gain;
    logic [47:0] shadow_bright_floor;
    logic [47:0] shadow_dark_floor;
    logic [31:0] shadow_care_mask;
    logic [12:0] shadow_record_cap;

    for (genvar s = 0; s < 4; s++) begin : segment_limits
        logic select;

        assign select = config_write && (config_address == 8'(s));

        always_ff @(posedge clk or negedge reset_n) begin
            if (!reset_n) begin
                shadow_bright_gain[8*s+:8]    <= GAIN_RESET;
                shadow_dark_gain[8*s+:8]      <= GAIN_RESET;
                shadow_bright_floor[12*s+:12] <= FLOOR_RESET;
                shadow_dark_floor[12*s+:12]   <= FLOOR_RESET;
            end else if (select) begin
                shadow_bright_gain[8*s+:8]    <= config_value[7:0];
                shadow_dark_gain[8*s+:8]      <= config_value[15:8];
                shadow_bright_floor[12*s+:12] <= config_value[27:16];
                shadow_dark_floor[12*s+:12]   <= config_value[39:28];
            end
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            shadow_care_mask <= CARE_RESET;
        end else if (config_write && config_address == CARE_MASK_ADDRESS) begin
            shadow_care_mask <= config_value[31:0];
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            shadow_record_cap <= CAP_RESET;
        end else if (config_write && config_address == RECORD_CAP_ADDRESS) begin
            shadow_record_cap <= config_value[12:0];
        end
    end

    // ------------------------------------------------------------------------
    // Active set
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            bright_gain  <= {4{GAIN_RESET}};
            dark_gain    <= {4{GAIN_RESET}};
            bright_floor <= {4{FLOOR_RESET}};
            dark_floor   <= {4{FLOOR_RESET}};
            care_mask    <= CARE_RESET;
            record_cap   <= CAP_RESET;
        end else if (swath_open) begin
            bright_gain  <= shadow_bright_gain;
            dark_gain    <= shadow_dark_gain;
            bright_floor <= shadow_bright_floor;
            dark_floor   <= shadow_dark_floor;
            care_mask    <= shadow_care_mask;
            record_cap   <= shadow_record_cap;
        end
    end

    for (genvar s = 0; s < 4; s++) begin : segment_care
        assign segment_active[s] = |care_mask[8*s+:8];
    end

endmodule
