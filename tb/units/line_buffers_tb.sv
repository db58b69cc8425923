// ============================================================================
// line_buffers_tb.sv  Unit testbench for the row buffers
// ============================================================================

`timescale 1ns / 1ps

module line_buffers_tb;

    localparam int MAX_CYCLES = 65536;
    localparam int MAX_STEPS  = 32768;
    localparam int MAX_REPORT = 12;

    // ------------------------------------------------------------------------
    // Clock and vectors
    // ------------------------------------------------------------------------
    logic clk = 1'b0;

    always #3.125 clk = ~clk;

    logic [143:0]  stimulus [MAX_CYCLES];
    logic [1175:0] expected [MAX_STEPS];
    logic [31:0]   meta [4];

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------
    logic          reset_n;
    logic          word_valid;
    logic          word_live;
    logic [13:0]   word_row;
    logic [7:0]    word_index;
    logic [47:0]   word_test;
    logic [47:0]   word_ref;
    logic [13:0]   last_row;
    logic          last_row_known;
    logic          swath_open;
    logic [3:0]    segment_active;
    logic          step_valid;
    logic [7:0]    step_word;
    logic          corr_valid;
    logic [13:0]   corr_row;
    logic          res_valid;
    logic [13:0]   res_row;
    logic [1007:0] window;
    logic [47:0]   corr_test;
    logic [47:0]   res_test;

    line_buffers dut (
        .clk            (clk),
        .reset_n        (reset_n),
        .scan_en        (1'b0),
        .word_valid     (word_valid),
        .word_live      (word_live),
        .word_row       (word_row),
        .word_index     (word_index),
        .word_test      (word_test),
        .word_ref       (word_ref),
        .last_row       (last_row),
        .last_row_known (last_row_known),
        .swath_open     (swath_open),
        .segment_active (segment_active),
        .step_valid     (step_valid),
        .step_word      (step_word),
        .corr_valid     (corr_valid),
        .corr_row       (corr_row),
        .res_valid      (res_valid),
        .res_row        (res_row),
        .window         (window),
        .corr_test      (corr_test),
        .res_test       (res_test)
    );

    // ------------------------------------------------------------------------
    // Error count
    // ------------------------------------------------------------------------
    int errors = 0;

    function automatic void fail(input string text);
        errors++;
        if (errors <= MAX_REPORT) begin
            $display("ERROR %0t: %s", $time, text);
        end
    endfunction

    // ------------------------------------------------------------------------
    // SRAM port checks
    // ------------------------------------------------------------------------
    int sram_reads  = 0;
    int sram_writes = 0;

    task automatic check_sram(input string name, input logic select, input logic write,
                              input logic read);
        if (write && read) begin
            fail($sformatf("%s read and written in one cycle", name));
        end
        if (select !== (write | read)) begin
            fail($sformatf("%s enabled without an access (select %b write %b read %b)",
                           name, select, write, read));
        end
        if (read) begin
            sram_reads++;
        end
        if (write) begin
            sram_writes++;
        end
    endtask

    generate
        for (genvar k = 0; k < 7; k++) begin : reference_probe
            always @(negedge clk) begin
                if (reset_n === 1'b1) begin
                    check_sram($sformatf("reference SRAM %0d", k),
                               dut.reference_slot[k].reference_ram.select,
                               dut.reference_slot[k].reference_ram.write,
                               dut.reference_slot[k].reference_ram.read);
                end
            end
        end

        for (genvar k = 0; k < 4; k++) begin : test_probe
            always @(negedge clk) begin
                if (reset_n === 1'b1) begin
                    check_sram($sformatf("test SRAM %0d", k),
                               dut.test_slot[k].test_ram.select,
                               dut.test_slot[k].test_ram.write,
                               dut.test_slot[k].test_ram.read);
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
    task automatic apply(input logic [143:0] line);
        word_ref       = line[47:0];
        word_test      = line[95:48];
        word_index     = line[103:96];
        word_row       = line[117:104];
        last_row       = line[131:118];
        word_valid     = line[132];
        word_live      = line[133];
        last_row_known = line[134];
        swath_open     = line[135];
        segment_active = line[139:136];
        reset_n        = line[140];
    endtask

    // ------------------------------------------------------------------------
    // Step check
    // ------------------------------------------------------------------------
    int step_number = 0;

    task automatic check_step(input int cycle, input logic [1175:0] want);
        string where;
        where = $sformatf("step %0d (word %0d, correlator row %0d)", step_number,
                          want[1139:1132], want[1117:1104]);
        if (want[1175:1144] != 32'(cycle)) begin
            fail($sformatf("%s at cycle %0d, expected at cycle %0d", where, cycle,
                           want[1175:1144]));
        end
        if (step_word !== want[1139:1132]) begin
            fail($sformatf("%s step_word %0d", where, step_word));
        end
        if (corr_valid !== want[1140] || res_valid !== want[1141]) begin
            fail($sformatf("%s corr_valid %b res_valid %b, expected %b %b", where,
                           corr_valid, res_valid, want[1140], want[1141]));
        end
        if (corr_row !== want[1117:1104] || res_row !== want[1131:1118]) begin
            fail($sformatf("%s corr_row %0d res_row %0d, expected %0d %0d", where,
                           corr_row, res_row, want[1117:1104], want[1131:1118]));
        end
        if (corr_test !== want[1055:1008]) begin
            fail($sformatf("%s corr_test %h, expected %h", where, corr_test, want[1055:1008]));
        end
        if (res_test !== want[1103:1056]) begin
            fail($sformatf("%s res_test %h, expected %h", where, res_test, want[1103:1056]));
        end
        for (int row = 0; row < 7; row++) begin
            for (int column = 0; column < 12; column++) begin
                if (window[(row * 12 + column) * 12 +: 12] !== want[(row * 12 + column) * 12 +: 12]) begin
                    fail($sformatf("%s window row %0d column %0d is %h, expected %h", where,
                                   row, column, window[(row * 12 + column) * 12 +: 12],
                                   want[(row * 12 + column) * 12 +: 12]));
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------
    initial begin
        string folder;
        int    cycles;
        int    steps;
        int    extra;

        if (!$value$plusargs("cases=%s", folder)) begin
            folder = "tests/cases/units/line_buffers";
        end
        $readmemh({folder, "/meta.hex"}, meta);
        $readmemh({folder, "/stimulus.hex"}, stimulus);
        $readmemh({folder, "/expected.hex"}, expected);
        cycles = int'(meta[0]);
        steps  = int'(meta[1]);
        extra  = int'(meta[2]);

        apply(stimulus[0]);
        for (int cycle = 1; cycle < cycles + extra; cycle++) begin
            @(posedge clk);
            #1;

            if (step_valid === 1'b1) begin
                if (step_number >= steps) begin
                    fail($sformatf("unexpected step at cycle %0d (word %0d)", cycle, step_word));
                end else begin
                    check_step(cycle, expected[step_number]);
                end
                step_number++;
            end else if (reset_n === 1'b1 && step_valid !== 1'b0) begin
                fail($sformatf("step_valid unknown at cycle %0d", cycle));
            end else if (step_number < steps && expected[step_number][1175:1144] == 32'(cycle)) begin
                fail($sformatf("step %0d missing at cycle %0d", step_number, cycle));
                step_number++;
            end

            if (cycle < cycles) begin
                apply(stimulus[cycle]);
            end else begin
                word_valid = 1'b0;
                swath_open = 1'b0;
            end
        end

        if (step_number != steps) begin
            fail($sformatf("%0d steps seen, %0d expected", step_number, steps));
        end
        $display("line_buffers: %0d cycles, %0d steps, %0d SRAM reads, %0d SRAM writes, %0d errors",
                 cycles, steps, sram_reads, sram_writes, errors);
        if (errors == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL");
        end
        $finish;
    end

endmodule
