// ============================================================================
// d2d_tb.sv  Self-checking top-level testbench for d2d
// ============================================================================

`timescale 1ns / 1ps

module d2d_tb;

    // ========================================================================
    // Sizes and limits
    // ========================================================================

    localparam int STIMULUS_DEPTH = 1 << 18;
    localparam int EXPECTED_DEPTH = 1 << 16;
    localparam int HISTORY_ROWS   = 8;
    localparam int LINE_WORDS     = 256;
    localparam int LANE_COUNT     = 4;
    localparam int MESSAGE_LIMIT  = 20;

    localparam int FLAG_EXACT       = 0;
    localparam int FLAG_SUBSEQUENCE = 1;
    localparam int FLAG_LATENCY     = 2;
    localparam int FLAG_THROUGHPUT  = 3;

    localparam int LIVE_WORD_EDGES = 17;
    localparam int PIXEL_EDGES     = 20;

    // Fill values mark the lines that the case files did not write
    localparam logic [111:0] STIMULUS_FILL = {1'b1, 111'b0};
    localparam logic [63:0]  EXPECTED_FILL = '1;

    // ========================================================================
    // Design under test
    // ========================================================================

    logic        clk;
    logic        rst_n;
    logic [47:0] test_data;
    logic        test_valid;
    logic        test_line_start;
    logic        test_swath_start;
    logic        test_swath_end;
    logic        test_config;
    logic [47:0] ref_data;
    logic        ref_valid;
    logic        ref_line_start;
    logic        ref_swath_start;
    logic        ref_swath_end;
    logic [63:0] defect_data;
    logic        defect_valid;
    logic        defect_ready;
    logic        scan_en;
    logic        scan_mode;
    logic [15:0] scan_in;
    logic [15:0] scan_out;

    d2d dut (
        .clk              (clk),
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

    assign scan_en   = 1'b0;
    assign scan_mode = 1'b0;
    assign scan_in   = '0;

    // ========================================================================
    // Clock
    // ========================================================================

    real period_ns;

    function automatic real period_from_plusargs();
        real value;
        if (!$value$plusargs("period_ns=%f", value)) begin
            value = 6.25;
        end
        return value;
    endfunction

    initial begin
        real half_period;

        half_period = period_from_plusargs() / 2.0;
        clk         = 1'b0;
        forever begin
            #(half_period);
            clk = ~clk;
        end
    end

    // ========================================================================
    // Case files
    // ========================================================================

    logic [111:0] stimulus [STIMULUS_DEPTH];
    logic [63:0]  expected [EXPECTED_DEPTH];
    logic [31:0]  meta     [8];
    int           group_size [EXPECTED_DEPTH];

    string       case_name;
    int          stimulus_cycles;
    int          expected_count;
    logic [31:0] flags;
    bit          exact_order;
    int          tail_cycles;
    int          last_end_index;

    // ========================================================================
    // Failure reporting
    // ========================================================================

    int    failures;
    string first_failure;

    function automatic void fail(input string reason);
        failures++;
        if (failures == 1) begin
            first_failure = {case_name, ": ", reason};
        end
        if (failures <= MESSAGE_LIMIT) begin
            $error("%s: %s", case_name, reason);
        end
    endfunction

    function automatic bit file_exists(input string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0) begin
            return 1'b0;
        end
        $fclose(handle);
        return 1'b1;
    endfunction

    function automatic bit load_case(input string name);
        string folder;
        int    since_end;

        case_name = name;
        folder    = {"tests/cases/", case_name, "/"};
        if (!file_exists({folder, "stimulus.hex"}) || !file_exists({folder, "expected.hex"})
            || !file_exists({folder, "meta.hex"})) begin
            fail($sformatf("case files missing in %s", folder));
            return 1'b0;
        end

        for (int line = 0; line < STIMULUS_DEPTH; line++) begin
            stimulus[line] = STIMULUS_FILL;
        end
        for (int line = 0; line < EXPECTED_DEPTH; line++) begin
            expected[line] = EXPECTED_FILL;
        end
        for (int line = 0; line < 8; line++) begin
            meta[line] = '1;
        end
        $readmemh({folder, "meta.hex"}, meta);
        $readmemh({folder, "stimulus.hex"}, stimulus);
        $readmemh({folder, "expected.hex"}, expected);

        // Header
        stimulus_cycles = int'(meta[0]);
        expected_count  = int'(meta[1]);
        flags           = meta[2];
        tail_cycles     = int'(meta[3]);
        exact_order     = flags[FLAG_EXACT] || !flags[FLAG_SUBSEQUENCE];
        if (stimulus_cycles < 1 || stimulus_cycles > STIMULUS_DEPTH) begin
            fail($sformatf("meta.hex gives %0d stimulus cycles, bench holds 1 to %0d",
                           stimulus_cycles, STIMULUS_DEPTH));
            return 1'b0;
        end
        if (expected_count < 0 || expected_count > EXPECTED_DEPTH) begin
            fail($sformatf("meta.hex gives %0d expected records, bench holds %0d",
                           expected_count, EXPECTED_DEPTH));
            return 1'b0;
        end
        if (tail_cycles < 0 || tail_cycles > STIMULUS_DEPTH) begin
            fail($sformatf("meta.hex gives %0d cycles after the stimulus", tail_cycles));
            return 1'b0;
        end

        // File lengths against the header
        if (stimulus[stimulus_cycles - 1][111:107] !== 5'd0
            || (stimulus_cycles < STIMULUS_DEPTH && stimulus[stimulus_cycles] !== STIMULUS_FILL)) begin
            fail($sformatf("stimulus.hex does not hold exactly %0d lines", stimulus_cycles));
            return 1'b0;
        end
        if ((expected_count > 0 && expected[expected_count - 1] === EXPECTED_FILL)
            || (expected_count < EXPECTED_DEPTH && expected[expected_count] !== EXPECTED_FILL)) begin
            fail($sformatf("expected.hex does not hold exactly %0d records", expected_count));
            return 1'b0;
        end

        // Defect records expected ahead of each end-of-swath record
        since_end      = 0;
        last_end_index = -1;
        for (int index = 0; index < expected_count; index++) begin
            if (expected[index][63]) begin
                group_size[index] = since_end;
                since_end         = 0;
                last_end_index    = index;
            end else begin
                group_size[index] = 0;
                since_end++;
            end
        end
        return 1'b1;
    endfunction

    // ========================================================================
    // Stimulus
    // ========================================================================

    task automatic drive(input logic [111:0] line);
        ref_data         = line[47:0];
        test_data        = line[95:48];
        test_valid       = line[96];
        test_line_start  = line[97];
        test_swath_start = line[98];
        test_swath_end   = line[99];
        test_config      = line[100];
        ref_valid        = line[101];
        ref_line_start   = line[102];
        ref_swath_start  = line[103];
        ref_swath_end    = line[104];
        rst_n            = line[105];
        defect_ready     = line[106];
    endtask

    // ========================================================================
    // Input tracking (sample edge of every test word)
    // ========================================================================

    int history      [2][HISTORY_ROWS][LINE_WORDS];
    int history_swath[2][HISTORY_ROWS];
    int history_row  [2][HISTORY_ROWS];
    int history_words[2][HISTORY_ROWS];
    int line_period  [2];
    int swath_of_parity[2];

    int released_edges;
    bit in_swath;
    bit parity;
    int swath_count;
    int row;
    int word;

    // Throughput over whole lines
    int      swath_lines;
    int      swath_first_edge;
    int      swath_last_edge;
    longint  measured_pixels;
    longint  measured_cycles;

    function automatic void close_swath_rate();
        if (swath_lines > 0) begin
            measured_pixels += longint'(swath_lines) * LINE_WORDS * LANE_COUNT;
            measured_cycles += longint'(swath_last_edge) - longint'(swath_first_edge) + 64'd1;
        end
        swath_lines = 0;
    endfunction

    function automatic void note_word(input int edge_number);
        int slot;

        slot = row % HISTORY_ROWS;
        if (word == 0) begin
            history_swath[parity][slot] = swath_count;
            history_row[parity][slot]   = row;
            history_words[parity][slot] = 0;
        end
        history[parity][slot][word] = edge_number;
        history_words[parity][slot] = word + 1;

        if (row == 1 && word == 0) begin
            line_period[parity] = edge_number - history[parity][0][0];
        end
        if (word == LINE_WORDS - 1) begin
            if (swath_lines == 0) begin
                swath_first_edge = history[parity][slot][0];
            end
            swath_lines++;
            swath_last_edge = edge_number;
        end
    endfunction

    // Line n of the stimulus is sampled at edge n + 1
    function automatic void track_input(input logic [111:0] line, input int edge_number);
        if (!line[105]) begin
            close_swath_rate();
            released_edges = 0;
            in_swath       = 1'b0;
            parity         = 1'b0;
            return;
        end

        // Words at the first two edges after release meet the reset synchronizer
        released_edges++;
        if (released_edges < 3 || !line[96]) begin
            return;
        end

        if (line[98] && line[97]) begin
            close_swath_rate();
            swath_count++;
            parity                  = ~parity;
            swath_of_parity[parity] = swath_count;
            line_period[parity]     = LINE_WORDS;
            in_swath                = 1'b1;
            row                     = 0;
            word                    = 0;
        end else if (in_swath) begin
            word++;
            if (word == LINE_WORDS) begin
                word = 0;
                row++;
            end
        end else begin
            return;
        end

        note_word(edge_number);
        if (line[99]) begin
            in_swath = 1'b0;
        end
    endfunction

    function automatic bit presented(input bit seq, input int row_number, input int word_number,
                                     output int edge_number);
        int slot;

        slot        = row_number % HISTORY_ROWS;
        edge_number = 0;
        if (history_swath[seq][slot] != swath_of_parity[seq] || history_row[seq][slot] != row_number
            || word_number >= history_words[seq][slot]) begin
            return 1'b0;
        end
        edge_number = history[seq][slot][word_number];
        return 1'b1;
    endfunction

    // ========================================================================
    // Record checks
    // ========================================================================

    int received;
    int expected_index;
    int group_seen;
    int worst_latency;
    int worst_slack;
    int worst_row;
    int worst_word;
    int latency_checked;

    function automatic void check_latency(input logic [63:0] record, input int rise_edge);
        bit seq;
        int record_row;
        int record_word;
        int pixel_edge;
        int live_edge;
        int bound;

        seq         = record[62];
        record_row  = int'(record[61:48]);
        record_word = int'(record[47:40]);
        if (!presented(seq, record_row, record_word, pixel_edge)) begin
            fail($sformatf("record %h: row %0d word %0d of its swath is not among the recent input words",
                           record, record_row, record_word));
            return;
        end

        // Three lines at the swath's own cadence plus 20 cycles
        bound = pixel_edge + 3 * line_period[seq] + PIXEL_EDGES;
        if (rise_edge > bound) begin
            fail($sformatf("record row %0d word %0d presented at edge %0d, %0d edges after its pixel, bound %0d",
                           record_row, record_word, rise_edge, rise_edge - pixel_edge, bound - pixel_edge));
        end

        // Live word j+1 of row y+3, where that word was presented in the swath
        if (presented(seq, record_row + 3, (record_word < LINE_WORDS - 1) ? record_word + 1 : record_word,
                      live_edge)) begin
            if (live_edge + LIVE_WORD_EDGES < bound) begin
                bound = live_edge + LIVE_WORD_EDGES;
            end
            if (rise_edge > live_edge + LIVE_WORD_EDGES) begin
                fail($sformatf("record row %0d word %0d presented %0d edges after live word sampling, bound %0d",
                               record_row, record_word, rise_edge - live_edge, LIVE_WORD_EDGES));
            end
        end

        latency_checked++;
        if (rise_edge - pixel_edge > worst_latency) begin
            worst_latency = rise_edge - pixel_edge;
            worst_row     = record_row;
            worst_word    = record_word;
        end
        if (bound - rise_edge < worst_slack) begin
            worst_slack = bound - rise_edge;
        end
    endfunction

    function automatic void match_exact(input logic [63:0] record);
        if (received >= expected_count) begin
            fail($sformatf("record %0d %h is beyond the %0d expected", received, record, expected_count));
        end else if (record !== expected[received]) begin
            fail($sformatf("record %0d is %h, expected %h", received, record, expected[received]));
        end
    endfunction

    function automatic void match_subsequence(input logic [63:0] record);
        int          search;
        logic [63:0] wanted;

        search = expected_index;

        // Defect record: skip the expected records that were dropped
        if (!record[63]) begin
            while (search < expected_count && !expected[search][63] && expected[search] !== record) begin
                search++;
            end
            if (search < expected_count && expected[search] === record) begin
                expected_index = search + 1;
                group_seen++;
            end else begin
                fail($sformatf("record %0d %h does not follow expected record %0d in order",
                               received, record, expected_index));
            end
            return;
        end

        // End-of-swath record
        while (search < expected_count && !expected[search][63]) begin
            search++;
        end
        if (search >= expected_count) begin
            fail($sformatf("end-of-swath record %h is beyond the expected ones", record));
            group_seen = 0;
            return;
        end
        wanted = expected[search];
        if (record[63:48] !== wanted[63:48] || record[31:24] !== wanted[31:24]) begin
            fail($sformatf("end-of-swath record %h, expected %h in bits 63:48 and 31:24", record, wanted));
        end
        if (int'(record[23:0]) != group_seen) begin
            fail($sformatf("end-of-swath record %h counts %0d accepted records, %0d were seen",
                           record, record[23:0], group_seen));
        end
        if (wanted[29:24] == 6'd0 && group_seen + int'(record[47:32]) != group_size[search]) begin
            fail($sformatf("end-of-swath record %h: %0d seen and %0d dropped, %0d expected",
                           record, group_seen, record[47:32], group_size[search]));
        end
        expected_index = search + 1;
        group_seen     = 0;
    endfunction

    function automatic void take_record(input logic [63:0] record, input int rise_edge);
        if (flags[FLAG_LATENCY] && !record[63]) begin
            check_latency(record, rise_edge);
        end
        if (exact_order) begin
            match_exact(record);
        end else begin
            match_subsequence(record);
        end
        received++;
    endfunction

    // ========================================================================
    // Port protocol (observed between edges)
    // ========================================================================

    bit          reset_acted;
    logic        previous_rst_n;
    logic        previous_valid;
    logic        previous_ready;
    logic [63:0] previous_data;
    logic [63:0] last_presented;
    int          rise_edge;

    // Outputs seen after edge n are the ones that edge n + 1 samples
    function automatic void observe(input int edge_number);
        if (!rst_n || !previous_rst_n) begin
            reset_acted = 1'b1;
        end
        previous_rst_n = rst_n;

        // Reset
        if (!rst_n) begin
            if (reset_acted && (defect_valid !== 1'b0 || defect_data !== 64'd0)) begin
                fail($sformatf("edge %0d: defect_valid %b defect_data %h while rst_n is low",
                               edge_number, defect_valid, defect_data));
            end
            previous_valid = 1'b0;
            previous_ready = 1'b0;
            previous_data  = '0;
            last_presented = '0;
            group_seen     = 0;
            return;
        end
        if (!reset_acted) begin
            return;
        end

        // Known values
        if ($isunknown(defect_valid) || $isunknown(defect_data)) begin
            fail($sformatf("edge %0d: defect_valid %b defect_data %h unknown", edge_number,
                           defect_valid, defect_data));
        end

        // Stall
        if (previous_valid === 1'b1 && previous_ready === 1'b0) begin
            if (defect_valid !== 1'b1) begin
                fail($sformatf("edge %0d: record %h withdrawn before its handshake", edge_number,
                               previous_data));
            end else if (defect_data !== previous_data) begin
                fail($sformatf("edge %0d: defect_data changed from %h to %h while stalled", edge_number,
                               previous_data, defect_data));
            end
        end

        // Idle hold
        if (defect_valid === 1'b0 && defect_data !== last_presented) begin
            fail($sformatf("edge %0d: defect_data %h with defect_valid low, last record %h", edge_number,
                           defect_data, last_presented));
        end

        // Presentation and handshake
        if (defect_valid === 1'b1) begin
            if (previous_valid !== 1'b1 || previous_ready === 1'b1) begin
                rise_edge = edge_number;
            end
            last_presented = defect_data;
            if (defect_ready === 1'b1) begin
                take_record(defect_data, rise_edge);
            end
        end
        previous_valid = defect_valid;
        previous_ready = defect_ready;
        previous_data  = defect_data;
    endfunction

    // ========================================================================
    // Summary
    // ========================================================================

    function automatic void finish_case();
        real rate;

        if (exact_order && received != expected_count) begin
            fail($sformatf("%0d records received, %0d expected", received, expected_count));
        end
        if (!exact_order && expected_index <= last_end_index) begin
            fail($sformatf("end-of-swath record at expected line %0d never arrived", last_end_index));
        end

        if (flags[FLAG_LATENCY]) begin
            if (latency_checked > 0) begin
                $display("latency: %0d records, worst %0d cycles from test pixel (row %0d word %0d), least slack %0d",
                         latency_checked, worst_latency, worst_row, worst_word, worst_slack);
            end else begin
                $display("latency: no defect record to measure");
            end
        end

        if (flags[FLAG_THROUGHPUT]) begin
            close_swath_rate();
            if (measured_cycles == 0) begin
                fail("no whole line to measure throughput over");
            end else begin
                rate = real'(measured_pixels) / real'(measured_cycles) * (1000.0 / period_ns);
                $display("FIGURE mpixels_per_s %0.3f", rate);
            end
        end

        $display("case %s: %0d records received, %0d expected", case_name, received, expected_count);
    endfunction

    // ========================================================================
    // Case list
    // ========================================================================

    string case_list [$];

    // One run may name several cases, separated by commas
    function automatic bit split_cases();
        string text;
        int    first;

        if (!$value$plusargs("test=%s", text)) begin
            fail("no case given, use +test=<case>[,<case>...]");
            return 1'b0;
        end
        first = 0;
        for (int position = 0; position <= text.len(); position++) begin
            if (position == text.len() || text.getc(position) == ",") begin
                if (position > first) begin
                    case_list.push_back(text.substr(first, position - 1));
                end
                first = position + 1;
            end
        end
        if (case_list.size() == 0) begin
            fail("empty case list");
            return 1'b0;
        end
        return 1'b1;
    endfunction

    function automatic void clear_state();
        received        = 0;
        expected_index  = 0;
        group_seen      = 0;
        worst_latency   = 0;
        worst_slack     = 1 << 30;
        latency_checked = 0;
        swath_count     = 0;
        released_edges  = 0;
        in_swath        = 1'b0;
        parity          = 1'b0;
        measured_pixels = 0;
        measured_cycles = 0;
        swath_lines     = 0;
        reset_acted     = 1'b0;
        previous_valid  = 1'b0;
        previous_ready  = 1'b0;
        previous_data   = '0;
        last_presented  = '0;
        rise_edge       = 0;
        for (int seq = 0; seq < 2; seq++) begin
            line_period[seq]     = LINE_WORDS;
            swath_of_parity[seq] = -1;
            for (int slot = 0; slot < HISTORY_ROWS; slot++) begin
                history_swath[seq][slot] = -1;
                history_row[seq][slot]   = -1;
                history_words[seq][slot] = 0;
            end
        end
    endfunction

    // ========================================================================
    // Main sequence
    // ========================================================================

    task automatic run_case(input bit first_case);
        logic [111:0] line;
        logic [111:0] idle_line;
        int           total_cycles;

        total_cycles = stimulus_cycles + tail_cycles;
        $display("case %s: %0d cycles, %0d expected records, flags %h, period %0.3f ns", case_name,
                 total_cycles, expected_count, flags, period_ns);

        // After the stimulus, reset and ready stay as last given and the streams go idle
        idle_line      = '0;
        idle_line[105] = stimulus[stimulus_cycles - 1][105];
        idle_line[106] = stimulus[stimulus_cycles - 1][106];

        if (!first_case) begin
            #(period_ns / 10.0);
        end
        drive(stimulus[0]);
        previous_rst_n = stimulus[0][105];
        track_input(stimulus[0], 1);
        @(posedge clk);

        // Inputs change a tenth of a period after the edge so that they never race gated clocks
        for (int cycle = 1; cycle < total_cycles; cycle++) begin
            #(period_ns / 10.0);
            line = (cycle < stimulus_cycles) ? stimulus[cycle] : idle_line;
            drive(line);
            track_input(line, cycle + 1);
            @(negedge clk);
            observe(cycle);
            @(posedge clk);
        end

        finish_case();
    endtask

    initial begin
        longint run_cycles;

        failures  = 0;
        case_name = "";
        period_ns = period_from_plusargs();
        if (!split_cases()) begin
            $display("BENCH FAIL: %s", first_failure);
            $finish;
        end

        // Every case is loaded once up front, so that a missing file fails at once
        run_cycles = 0;
        foreach (case_list[index]) begin
            if (!load_case(case_list[index])) begin
                $display("BENCH FAIL: %s", first_failure);
                $finish;
            end
            run_cycles += longint'(stimulus_cycles) + longint'(tail_cycles) + 64'd100;
        end

        // Watchdog
        fork
            begin
                #(real'(run_cycles) * period_ns);
                fail($sformatf("watchdog: run did not finish within %0d cycles", run_cycles));
                $display("BENCH FAIL: watchdog");
                $finish;
            end
        join_none

        foreach (case_list[index]) begin
            clear_state();
            void'(load_case(case_list[index]));
            run_case(index == 0);
        end

        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d failures, first: %s", failures, first_failure);
        end
        $finish;
    end

endmodule
