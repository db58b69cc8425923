// ============================================================================
// power_clock_lead.sv  Layout netlist with its clock pin advanced
// ============================================================================

`timescale 1ns / 1ps

module d2d (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [47:0] test_data,
    input  logic        test_valid,
    input  logic        test_line_start,
    input  logic        test_swath_start,
    input  logic        test_swath_end,
    input  logic        test_config,
    input  logic [47:0] ref_data,
    input  logic        ref_valid,
    input  logic        ref_line_start,
    input  logic        ref_swath_start,
    input  logic        ref_swath_end,
    output logic [63:0] defect_data,
    output logic        defect_valid,
    input  logic        defect_ready,
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out
);

    // The testbench changes its inputs a tenth of a period after its own
    // clock edge, before the layout's clock reaches the registers. The pin's
    // clock is therefore delayed by one period less the mean register latency
    // (+clock_latency_ns), so the registers see their edge with the
    // testbench's. The delay is a transport delay, since an inertial one
    // would swallow the clock's pulses.
    real  period_ns;
    real  latency_ns;
    logic clk_pin = 1'b0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 6.25;
        end
        if (!$value$plusargs("clock_latency_ns=%f", latency_ns)) begin
            latency_ns = 0.0;
        end
        if (latency_ns < 0.0 || latency_ns >= period_ns) begin
            $fatal(1, "clock_latency_ns %0.3f outside 0 to the period", latency_ns);
        end
    end

    always @(clk) begin
        clk_pin <= #(period_ns - latency_ns) clk;
    end

    d2d_layout layout (
        .clk              (clk_pin),
        .rst_n            (rst_n),
        .test_data        (test_data),
        .test_valid       (test_valid),
        .test_line_start  (test_line_start),
        .test_swath_start (test_swath_start),
        .test_swath_end   (test_swath_end),
        .test_config      (test_config),
        .ref_data         (ref_data),
        .ref_valid        (ref_valid),
        .ref_line_start   (ref_line_start),
        .ref_swath_start  (ref_swath_start),
        .ref_swath_end    (ref_swath_end),
        .defect_data      (defect_data),
        .defect_valid     (defect_valid),
        .defect_ready     (defect_ready),
        .scan_en          (scan_en),
        .scan_mode        (scan_mode),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );

endmodule
