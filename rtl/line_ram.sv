// ============================================================================
// line_ram.sv  Single-port 256-word row SRAM with read register
// ============================================================================

module line_ram #(
    parameter int WIDTH = 48
) (
    input  logic             clock,
    input  logic             scan_en,
    input  logic             select,
    input  logic             write,
    input  logic             read,
    input  logic [7:0]       address,
    input  logic [WIDTH-1:0] write_data,
    output logic [WIDTH-1:0] read_data
);

    logic [WIDTH-1:0] macro_data;
    logic             read_pending;
    logic             read_clock;

    // ------------------------------------------------------------------------
    // Macro
    // ------------------------------------------------------------------------
    generate
        if (WIDTH == 48) begin : macro_256x48
            RM_IHPSG13_1P_256x48_c2_bm_bist memory (
                .A_CLK       (clock),
                .A_MEN       (select),
                .A_WEN       (write),
                .A_REN       (read),
                .A_ADDR      (address),
                .A_DIN       (write_data),
                .A_DLY       (1'b1),
                .A_DOUT      (macro_data),
                .A_BM        ({WIDTH{1'b1}}),
                .A_BIST_CLK  (1'b0),
                .A_BIST_EN   (1'b0),
                .A_BIST_MEN  (1'b0),
                .A_BIST_WEN  (1'b0),
                .A_BIST_REN  (1'b0),
                .A_BIST_ADDR (8'd0),
                .A_BIST_DIN  ({WIDTH{1'b0}}),
                .A_BIST_BM   ({WIDTH{1'b0}})
            );
        end else begin : macro_256x32
            RM_IHPSG13_1P_256x32_c2_bm_bist memory (
                .A_CLK       (clock),
                .A_MEN       (select),
                .A_WEN       (write),
                .A_REN       (read),
                .A_ADDR      (address),
                .A_DIN       (write_data),
                .A_DLY       (1'b1),
                .A_DOUT      (macro_data),
                .A_BM        ({WIDTH{1'b1}}),
                .A_BIST_CLK  (1'b0),
                .A_BIST_EN   (1'b0),
                .A_BIST_MEN  (1'b0),
                .A_BIST_WEN  (1'b0),
                .A_BIST_REN  (1'b0),
                .A_BIST_ADDR (8'd0),
                .A_BIST_DIN  ({WIDTH{1'b0}}),
                .A_BIST_BM   ({WIDTH{1'b0}})
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read register
    // ------------------------------------------------------------------------
    always_ff @(posedge clock) begin
        read_pending <= select & read;
    end

    // The access leaves about 0.3 ns at the slow corner, so the macro output
    // goes straight to these flops. They load through a clock gate, because
    // an enable multiplexer would sit in front of D.
    clock_gate read_gate (
        .clock       (clock),
        .enable      (read_pending),
        .test_enable (scan_en),
        .gated_clock (read_clock)
    );

    always_ff @(posedge read_clock) begin
        read_data <= macro_data;
    end

    // ------------------------------------------------------------------------
    // Single-port rule
    // ------------------------------------------------------------------------
    read_write_exclusive : assert property (@(posedge clock) !(write && read));

endmodule
