// ============================================================================
// reset_tb.sv  Known control outputs after reset from an unknown start
// ============================================================================

`timescale 1ns / 1ps

module reset_tb;

    localparam real PERIOD_NS     = 6.25;
    localparam int  RESET_CYCLES  = 4;
    localparam int  CHECK_CYCLES  = 64;

    // ========================================================================
    // Design under test
    // ========================================================================

    logic        clk;
    logic        rst_n;
    logic [15:0] scan_out;
    logic [63:0] defect_data;
    logic        defect_valid;

    d2d dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_data        (48'd0),
        .test_valid       (1'b0),
        .test_line_start  (1'b0),
        .test_swath_start (1'b0),
        .test_swath_end   (1'b0),
        .test_config      (1'b0),
        .ref_data         (48'd0),
        .ref_valid        (1'b0),
        .ref_line_start   (1'b0),
        .ref_swath_start  (1'b0),
        .ref_swath_end    (1'b0),
        .defect_data      (defect_data),
        .defect_valid     (defect_valid),
        .defect_ready     (1'b1),
        .scan_en          (1'b0),
        .scan_mode        (1'b0),
        .scan_in          (16'd0),
        .scan_out         (scan_out)
    );

    initial begin
        clk = 1'b0;
        forever begin
            #(PERIOD_NS / 2.0);
            clk = ~clk;
        end
    end

    // ========================================================================
    // Reset and observation
    // ========================================================================

    int unknown_cycles;
    int first_unknown;
    logic [63:0] unknown_data;
    logic        unknown_valid;
    logic [15:0] unknown_scan;

    function automatic string bit_list(input logic [63:0] bits, input int width);
        string text;

        text = "";
        for (int index = 0; index < width; index++) begin
            if (bits[index]) begin
                text = {text, (text == "") ? "" : " ", $sformatf("%0d", index)};
            end
        end
        return text;
    endfunction

    initial begin
        string view;

        if (!$value$plusargs("view=%s", view)) begin
            view = "design";
        end
        unknown_cycles = 0;
        first_unknown  = -1;
        unknown_data   = '0;
        unknown_valid  = 1'b0;
        unknown_scan   = '0;

        // Reset asserted from time zero, released between edges
        rst_n = 1'b0;
        repeat (RESET_CYCLES) begin
            @(posedge clk);
        end
        #(PERIOD_NS / 4.0);
        rst_n = 1'b1;

        // Outputs are read at each falling edge
        for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
            @(negedge clk);
            if ($isunknown(defect_valid) || $isunknown(defect_data) || $isunknown(scan_out)) begin
                unknown_cycles++;
                if (first_unknown < 0) begin
                    first_unknown = cycle;
                end
                unknown_valid = unknown_valid | $isunknown(defect_valid);
                for (int index = 0; index < 64; index++) begin
                    unknown_data[index] = unknown_data[index] | $isunknown(defect_data[index]);
                end
                for (int index = 0; index < 16; index++) begin
                    unknown_scan[index] = unknown_scan[index] | $isunknown(scan_out[index]);
                end
            end
            @(posedge clk);
        end

        if (unknown_cycles == 0) begin
            $display("PASS check-reset (%s): defect_valid, defect_data and scan_out known in all %0d cycles after reset",
                     view, CHECK_CYCLES);
        end else begin
            if (unknown_valid) begin
                $display("unknown: defect_valid");
            end
            if (unknown_data != '0) begin
                $display("unknown: defect_data bits %s", bit_list(unknown_data, 64));
            end
            if (unknown_scan != '0) begin
                $display("unknown: scan_out bits %s", bit_list({48'd0, unknown_scan}, 16));
            end
            $display("FAIL check-reset (%s): control outputs unknown in %0d of %0d cycles after reset, first in cycle %0d",
                     view, unknown_cycles, CHECK_CYCLES, first_unknown);
        end
        $finish;
    end

endmodule
