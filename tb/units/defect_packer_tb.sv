// ============================================================================
// defect_packer_tb.sv  Defect packer unit testbench
// ============================================================================

`timescale 1ns / 1ps

module defect_packer_tb;

    localparam int STIMULUS_BITS = 112;
    localparam int MAX_CYCLES    = 131072;
    localparam int MAX_RECORDS   = 16384;
    localparam int MAX_REPORTS   = 10;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    logic        clk = 1'b0;
    logic        reset_n;
    logic        flag_valid;
    logic [13:0] flag_row;
    logic [7:0]  flag_word;
    logic [3:0]  defect_flags;
    logic [3:0]  polarity;
    logic [31:0] magnitude;
    logic [12:0] record_cap;
    logic        swath_open;
    logic        sequence_bit;
    logic        eos_request;
    logic        eos_cut;
    logic [7:0]  eos_flags;
    logic [13:0] eos_rows;
    logic        eos_sequence;
    logic        defect_ready;
    logic        defect_valid;
    logic [63:0] defect_data;

    always #3.125 clk = !clk;

    defect_packer dut (
        .clk          (clk),
        .reset_n      (reset_n),
        .scan_en      (1'b0),
        .flag_valid   (flag_valid),
        .flag_row     (flag_row),
        .flag_word    (flag_word),
        .defect_flags (defect_flags),
        .polarity     (polarity),
        .magnitude    (magnitude),
        .record_cap   (record_cap),
        .swath_open   (swath_open),
        .sequence_bit (sequence_bit),
        .eos_request  (eos_request),
        .eos_cut      (eos_cut),
        .eos_flags    (eos_flags),
        .eos_rows     (eos_rows),
        .eos_sequence (eos_sequence),
        .defect_ready (defect_ready),
        .defect_valid (defect_valid),
        .defect_data  (defect_data)
    );

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    logic [STIMULUS_BITS-1:0] stimulus [MAX_CYCLES];
    logic [63:0]              expected [MAX_RECORDS];
    logic [31:0]              meta [8];
    int                       errors   = 0;
    int                       received = 0;

    task automatic apply(input logic [STIMULUS_BITS-1:0] vector);
        flag_valid   = vector[0];
        flag_row     = vector[14:1];
        flag_word    = vector[22:15];
        defect_flags = vector[26:23];
        polarity     = vector[30:27];
        magnitude    = vector[62:31];
        record_cap   = vector[75:63];
        swath_open   = vector[76];
        sequence_bit = vector[77];
        eos_request  = vector[78];
        eos_cut      = vector[79];
        eos_flags    = vector[87:80];
        eos_rows     = vector[101:88];
        eos_sequence = vector[102];
        defect_ready = vector[103];
        reset_n      = vector[104];
    endtask

    task automatic report(input string message);
        errors++;
        if (errors <= MAX_REPORTS) begin
            $display("%t: %s", $time, message);
        end
    endtask

    // ------------------------------------------------------------------------
    // Output protocol and records
    // ------------------------------------------------------------------------

    logic        stalled      = 1'b0;
    logic [63:0] stalled_data = '0;
    logic [63:0] presented    = '0;

    // Checked before each rising edge, with the inputs of the cycle applied
    task automatic check_output(input int cycle);
        if (!reset_n) begin
            if (defect_valid !== 1'b0 || defect_data !== 64'd0) begin
                report($sformatf("cycle %0d: output not cleared in reset", cycle));
            end
            presented = '0;
            stalled   = 1'b0;
            return;
        end

        if (stalled && (defect_valid !== 1'b1 || defect_data !== stalled_data)) begin
            report($sformatf("cycle %0d: record withdrawn or changed under back-pressure", cycle));
        end
        if (!defect_valid && defect_data !== presented) begin
            report($sformatf("cycle %0d: data %h not held while valid is low", cycle, defect_data));
        end
        if (defect_valid) begin
            presented = defect_data;
        end

        if (defect_valid && defect_ready) begin
            if (received >= int'(meta[1])) begin
                report($sformatf("cycle %0d: extra record %h", cycle, defect_data));
            end else if (defect_data !== expected[received]) begin
                report($sformatf("cycle %0d: record %0d is %h, expected %h", cycle, received,
                                 defect_data, expected[received]));
            end
            received++;
        end

        stalled      = defect_valid && !defect_ready;
        stalled_data = defect_data;
    endtask

    initial begin
        string directory;
        int    cycles;

        if (!$value$plusargs("cases=%s", directory)) begin
            directory = "tests/cases/units/defect_packer";
        end
        $readmemh({directory, "/stimulus.hex"}, stimulus);
        $readmemh({directory, "/expected.hex"}, expected);
        $readmemh({directory, "/meta.hex"}, meta);
        cycles = int'(meta[0]);

        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(posedge clk);
            #0.5;
            apply(stimulus[cycle]);
            @(negedge clk);
            check_output(cycle);
        end

        if (received != int'(meta[1])) begin
            report($sformatf("%0d records received, %0d expected", received, meta[1]));
        end

        if (errors == 0) begin
            $display("UNIT PASS defect_packer %0d cycles, %0d records", cycles, received);
        end else begin
            $display("UNIT FAIL defect_packer %0d errors", errors);
        end
        $finish;
    end

endmodule
