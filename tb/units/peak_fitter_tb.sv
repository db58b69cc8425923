// ============================================================================
// peak_fitter_tb.sv  Unit testbench for the peak fitter
// ============================================================================

`timescale 1ns / 1ps

module peak_fitter_tb;

    localparam int MAX_EVENTS     = 1024;
    localparam int MAX_REPORT     = 12;
    localparam int RELEASE_LIMIT  = 64;
    localparam int COMPLETE_LIMIT = 450;

    localparam logic [1:0] KIND_BANK  = 2'd0;
    localparam logic [1:0] KIND_OPEN  = 2'd1;
    localparam logic [1:0] KIND_CHECK = 2'd2;
    localparam logic [1:0] KIND_END   = 2'd3;

    // ------------------------------------------------------------------------
    // Clock and vectors
    // ------------------------------------------------------------------------
    logic clk = 1'b0;

    always #3.125 clk = ~clk;

    logic [1615:0] vectors [MAX_EVENTS];
    string         vector_file;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------
    logic         reset_n;
    logic         bank_valid;
    logic [1:0]   bank_segment;
    logic [23:0]  bank_st;
    logic [35:0]  bank_stt;
    logic [359:0] bank_sr;
    logic [539:0] bank_srr;
    logic [569:0] bank_square_sum;
    logic         swath_open;
    logic [31:0]  measured_x;
    logic [27:0]  measured_y;
    logic         fit_busy;

    peak_fitter dut (
        .clk          (clk),
        .reset_n      (reset_n),
        .scan_en      (1'b0),
        .bank_valid   (bank_valid),
        .bank_segment (bank_segment),
        .bank_st      (bank_st),
        .bank_stt     (bank_stt),
        .bank_sr      (bank_sr),
        .bank_srr     (bank_srr),
        .bank_square_sum (bank_square_sum),
        .swath_open   (swath_open),
        .measured_x   (measured_x),
        .measured_y   (measured_y),
        .fit_busy     (fit_busy)
    );

    // ------------------------------------------------------------------------
    // Error count
    // ------------------------------------------------------------------------
    int errors = 0;

    function automatic void fail(input string text);
        errors++;
        if (errors <= MAX_REPORT) begin
            $display("ERROR %s", text);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Monitors, sampled at the rising edge
    // ------------------------------------------------------------------------
    int cycle           = 0;
    int holding_cycles  = 0;
    int worst_release   = 0;
    int last_bank_cycle = 0;
    int last_busy_cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (fit_busy) begin
            last_busy_cycle <= cycle;
        end

        // Holding register occupancy, counted from the capturing edge
        if (reset_n && bank_valid && !swath_open) begin
            last_bank_cycle <= cycle;
            holding_cycles  <= 0;
            if (dut.holding_full && !dut.holding_release) begin
                fail($sformatf("bank presented while the holding register is full (cycle %0d)", cycle));
            end
        end else if (reset_n && dut.holding_full) begin
            holding_cycles <= holding_cycles + 1;
            if (holding_cycles + 1 > worst_release) begin
                worst_release <= holding_cycles + 1;
            end
            if (holding_cycles + 1 > RELEASE_LIMIT) begin
                fail($sformatf("holding register still full %0d cycles after capture (cycle %0d)",
                               holding_cycles + 1, cycle));
            end
        end else begin
            holding_cycles <= 0;
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
    task automatic idle_cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    function automatic string offsets_text(input logic [31:0] x, input logic [27:0] y);
        string text;
        text = "";
        for (int segment = 0; segment < 4; segment++) begin
            text = {text, $sformatf(" (%0d,%0d)", $signed(x[8 * segment +: 8]), $signed(y[7 * segment +: 7]))};
        end
        return text;
    endfunction

    int worst_complete = 0;
    int banks          = 0;
    int checks         = 0;

    initial begin
        logic [1615:0] event_line;
        logic [1:0]    kind;
        int            gap;
        int            wait_start;
        int            waited;

        if (!$value$plusargs("vectors=%s", vector_file)) begin
            vector_file = "tests/cases/units/peak_fitter/vectors.hex";
        end
        for (int i = 0; i < MAX_EVENTS; i++) begin
            vectors[i] = '0;
            vectors[i][1:0] = KIND_END;
        end
        $readmemh(vector_file, vectors);

        reset_n      = 1'b0;
        bank_valid   = 1'b0;
        bank_segment = '0;
        bank_st      = '0;
        bank_stt     = '0;
        bank_sr      = '0;
        bank_srr     = '0;
        bank_square_sum = '0;
        swath_open   = 1'b0;
        idle_cycles(4);
        reset_n = 1'b1;
        idle_cycles(4);

        if (fit_busy !== 1'b0 || measured_x !== 32'd0 || measured_y !== 28'd0) begin
            fail("outputs not cleared by reset");
        end

        for (int index = 0; index < MAX_EVENTS; index++) begin
            event_line = vectors[index];
            kind       = event_line[1:0];
            gap        = int'(event_line[19:4]);
            if (kind == KIND_END) begin
                break;
            end

            if (gap > 1) begin
                idle_cycles(gap - 1);
            end

            case (kind)
                KIND_BANK: begin
                    bank_valid   = 1'b1;
                    bank_segment = event_line[3:2];
                    bank_st      = event_line[43:20];
                    bank_stt     = event_line[79:44];
                    bank_sr      = event_line[439:80];
                    bank_srr     = event_line[979:440];
                    bank_square_sum = event_line[1549:980];
                    banks++;
                    @(negedge clk);
                    bank_valid = 1'b0;
                end
                KIND_OPEN: begin
                    swath_open = 1'b1;
                    @(negedge clk);
                    swath_open = 1'b0;
                end
                KIND_CHECK: begin
                    checks++;
                    wait_start = cycle;
                    while (fit_busy && cycle - wait_start <= COMPLETE_LIMIT + 64) begin
                        @(negedge clk);
                    end
                    waited = last_busy_cycle - last_bank_cycle;
                    if (fit_busy) begin
                        fail($sformatf("event %0d: fits still busy %0d cycles after the last bank",
                                       index, cycle - last_bank_cycle));
                    end else if (waited > COMPLETE_LIMIT) begin
                        fail($sformatf("event %0d: fits took %0d cycles after the last bank",
                                       index, waited));
                    end
                    if (waited > worst_complete) begin
                        worst_complete = waited;
                    end
                    if (measured_x !== event_line[1581:1550] || measured_y !== event_line[1609:1582]) begin
                        fail($sformatf("event %0d: measured%s, expected%s", index,
                                       offsets_text(measured_x, measured_y),
                                       offsets_text(event_line[1581:1550], event_line[1609:1582])));
                    end
                    @(negedge clk);
                end
                default: begin
                end
            endcase
        end

        idle_cycles(8);
        $display("FIGURE fit_complete_cycles %0d", worst_complete);
        $display("FIGURE holding_release_cycles %0d", worst_release);
        $display("banks %0d checks %0d errors %0d", banks, checks, errors);
        if (errors == 0 && checks > 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL");
        end
        $finish;
    end

    initial begin
        #50ms;
        $display("ERROR timeout");
        $display("UNIT FAIL");
        $finish;
    end

endmodule
