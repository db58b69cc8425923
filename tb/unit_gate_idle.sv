// ============================================================================
// unit_gate_idle.sv  Unit clocks stay off while their unit is idle
// ============================================================================

`timescale 1ns / 1ps

// Stretches without work are taken from the pins alone. Every unit is idle
// once the stream has been silent for the 800-cycle drain gap plus the
// fitter's 450-cycle bound, and from reset until the first word. Inside a
// swath the fitter alone is judged, from 450 cycles after a band's last row
// or a swath start until the next band's last row begins. The 50 extra
// cycles cover the correlator's own pipeline ahead of the fitter.
module unit_gate_idle #(
    parameter int DRAIN_CYCLES    = 800,
    parameter int FIT_CYCLES      = 450,
    parameter int PIPELINE_CYCLES = 50,
    parameter int RESET_EDGES     = 4,
    parameter int BAND_LINES      = 16
) (
    input logic       clk,
    input logic       rst_n,
    input logic       test_valid,
    input logic       test_line_start,
    input logic       test_swath_start,
    input logic       test_swath_end,
    input logic       test_config,
    input logic       ref_valid,
    input logic       ref_line_start,
    input logic       ref_swath_start,
    input logic       ref_swath_end,
    input logic [7:0] gated_clock
);

    localparam int UNITS = 8;
    localparam int FITTER = 0;

    string unit_name [UNITS] = '{"peak fitter", "line buffers", "resampler", "thresholder",
                                 "correlator head bank", "correlator ring bank 1",
                                 "correlator ring bank 2", "correlator ring bank 3"};

    // Gated edges
    int edges [UNITS];
    int seen  [UNITS];

    for (genvar u = 0; u < UNITS; u++) begin : count
        initial edges[u] = 0;
        always @(posedge gated_clock[u]) begin
            edges[u] = edges[u] + 1;
        end
    end

    // Stretches without work, decided at each edge of clk
    longint cycle          = 0;
    int     released_edges = 0;
    bit     word_seen      = 1'b0;
    longint last_word      = 0;
    longint last_fit_work  = 0;
    bit     in_swath       = 1'b0;
    int     line           = 0;
    bit     all_idle       = 1'b0;
    bit     fitter_idle    = 1'b0;

    logic any_valid;
    logic both_valid;
    logic start_marker;
    logic swath_start;
    logic line_marker;
    logic end_marker;

    assign any_valid    = test_valid | ref_valid;
    assign both_valid   = test_valid & ref_valid;
    assign start_marker = any_valid & (test_swath_start | ref_swath_start);
    assign swath_start  = both_valid & test_swath_start & ref_swath_start & ~test_config;
    assign line_marker  = any_valid & (test_line_start | ref_line_start);
    assign end_marker   = any_valid & (test_swath_end | ref_swath_end);

    always @(posedge clk) begin
        cycle = cycle + 1;

        if (!rst_n) begin
            released_edges = 0;
            word_seen      = 1'b0;
            in_swath       = 1'b0;
            line           = 0;
        end else if (released_edges <= RESET_EDGES) begin
            released_edges = released_edges + 1;
        end

        // Track the swath and its lines
        if (rst_n && any_valid) begin
            word_seen = 1'b1;
            last_word = cycle;
        end
        if (rst_n && swath_start) begin
            in_swath = 1'b1;
            line     = 0;
        end else if (rst_n && in_swath && line_marker) begin
            line = line + 1;
        end

        // Banks are handed over in lines 16, 32 and on, and a swath start clears the offsets
        if (rst_n && (start_marker || (in_swath && any_valid && line >= BAND_LINES
                                        && line % BAND_LINES == 0))) begin
            last_fit_work = cycle;
        end

        all_idle = rst_n && released_edges > RESET_EDGES && !any_valid
                && (!word_seen || cycle - last_word > longint'(DRAIN_CYCLES) + longint'(FIT_CYCLES));
        fitter_idle = all_idle
                   || (rst_n && released_edges > RESET_EDGES && in_swath
                       && cycle - last_fit_work > longint'(FIT_CYCLES) + longint'(PIPELINE_CYCLES));

        // The drain that follows a swath end has no words at the pins
        if (rst_n && end_marker) begin
            in_swath = 1'b0;
        end
    end

    // Judge the edge just past, half a cycle later, clear of the gated edges
    longint judged [UNITS];
    longint toggled [UNITS];

    initial begin
        for (int u = 0; u < UNITS; u++) begin
            seen[u]    = 0;
            judged[u]  = 0;
            toggled[u] = 0;
        end
    end

    always @(negedge clk) begin
        for (int u = 0; u < UNITS; u++) begin
            if (u == FITTER ? fitter_idle : all_idle) begin
                judged[u] = judged[u] + 1;
                if (edges[u] != seen[u]) begin
                    toggled[u] = toggled[u] + 1;
                    if (toggled[u] <= 3 && word_seen) begin
                        $error("unit gate: %s clocked at edge %0d with no work, %0d cycles after the last word",
                               unit_name[u], cycle, cycle - last_word);
                    end else if (toggled[u] <= 3) begin
                        $error("unit gate: %s clocked at edge %0d with no work, before the first word",
                               unit_name[u], cycle);
                    end
                end
            end
            seen[u] = edges[u];
        end
    end

    final begin
        for (int u = 0; u < UNITS; u++) begin
            $display("unit gate: %-22s %0d idle edges judged, %0d clocked", unit_name[u], judged[u], toggled[u]);
        end
    end

endmodule

bind d2d unit_gate_idle unit_gate_idle (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_valid       (test_valid),
    .test_line_start  (test_line_start),
    .test_swath_start (test_swath_start),
    .test_swath_end   (test_swath_end),
    .test_config      (test_config),
    .ref_valid        (ref_valid),
    .ref_line_start   (ref_line_start),
    .ref_swath_start  (ref_swath_start),
    .ref_swath_end    (ref_swath_end),
    .gated_clock      ({u_correlator.ring.ring_3_clock, u_correlator.ring.ring_2_clock,
                        u_correlator.ring.ring_1_clock, u_correlator.ring.head_clock,
                        u_thresholder.unit_clock, u_resampler.unit_clock,
                        u_line_buffers.unit_clock, u_peak_fitter.unit_clock})
);
