// ============================================================================
// d2d.sv  Die-to-die aligner and comparator top level
// ============================================================================

module d2d #(
    parameter int LANES = 4
) (
    input  logic                 clk,
    input  logic                 rst_n,

    input  logic [12*LANES-1:0]  test_data,
    input  logic                 test_valid,
    input  logic                 test_line_start,
    input  logic                 test_swath_start,
    input  logic                 test_swath_end,
    input  logic                 test_config,

    input  logic [12*LANES-1:0]  ref_data,
    input  logic                 ref_valid,
    input  logic                 ref_line_start,
    input  logic                 ref_swath_start,
    input  logic                 ref_swath_end,

    output logic [63:0]          defect_data,
    output logic                 defect_valid,
    input  logic                 defect_ready,

    input  logic                 scan_en,
    input  logic                 scan_mode,
    input  logic [15:0]          scan_in,
    output logic [15:0]          scan_out
);

    // Chains are stitched in layout
    assign scan_out = 16'd0;

    // ========================================================================
    // Reset
    // ========================================================================

    logic reset_n;

    reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_mode (scan_mode),
        .reset_n   (reset_n)
    );

    // ========================================================================
    // Stream input and configuration
    // ========================================================================

    logic        config_write;
    logic [7:0]  config_address;
    logic [39:0] config_value;
    logic        swath_open;
    logic        sequence_bit;
    logic        word_valid;
    logic        word_live;
    logic [13:0] word_row;
    logic [7:0]  word_index;
    logic [47:0] word_test;
    logic [47:0] word_ref;
    logic [13:0] last_row;
    logic        last_row_known;
    logic        eos_request;
    logic        eos_cut;
    logic [7:0]  eos_flags;
    logic [13:0] eos_rows;
    logic        eos_sequence;

    stream_input u_stream_input (
        .clk              (clk),
        .reset_n          (reset_n),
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
        .config_write     (config_write),
        .config_address   (config_address),
        .config_value     (config_value),
        .swath_open       (swath_open),
        .sequence_bit     (sequence_bit),
        .word_valid       (word_valid),
        .word_live        (word_live),
        .word_row         (word_row),
        .word_index       (word_index),
        .word_test        (word_test),
        .word_ref         (word_ref),
        .last_row         (last_row),
        .last_row_known   (last_row_known),
        .eos_request      (eos_request),
        .eos_cut          (eos_cut),
        .eos_flags        (eos_flags),
        .eos_rows         (eos_rows),
        .eos_sequence     (eos_sequence)
    );

    logic [31:0] bright_gain;
    logic [31:0] dark_gain;
    logic [47:0] bright_floor;
    logic [47:0] dark_floor;
    logic [31:0] care_mask;
    logic [3:0]  segment_active;
    logic [12:0] record_cap;

    config_regs u_config_regs (
        .clk            (clk),
        .reset_n        (reset_n),
        .config_write   (config_write),
        .config_address (config_address),
        .config_value   (config_value),
        .swath_open     (swath_open),
        .bright_gain    (bright_gain),
        .dark_gain      (dark_gain),
        .bright_floor   (bright_floor),
        .dark_floor     (dark_floor),
        .care_mask      (care_mask),
        .segment_active (segment_active),
        .record_cap     (record_cap)
    );

    // ========================================================================
    // Line buffers
    // ========================================================================

    logic          step_valid;
    logic [7:0]    step_word;
    logic          corr_valid;
    logic [13:0]   corr_row;
    logic          res_valid;
    logic [13:0]   res_row;
    logic [1007:0] window;
    logic [47:0]   corr_test;
    logic [47:0]   res_test;

    line_buffers u_line_buffers (
        .clk            (clk),
        .reset_n        (reset_n),
        .scan_en        (scan_en),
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

    // ========================================================================
    // Alignment
    // ========================================================================

    logic         bank_valid;
    logic [1:0]   bank_segment;
    logic [23:0]  bank_st;
    logic [35:0]  bank_stt;
    logic [359:0] bank_sr;
    logic [539:0] bank_srr;
    logic [569:0] bank_square_sum;

    correlator u_correlator (
        .clk            (clk),
        .reset_n        (reset_n),
        .scan_en        (scan_en),
        .step_valid     (step_valid && corr_valid),
        .step_word      (step_word),
        .corr_row       (corr_row),
        .window         (window),
        .corr_test      (corr_test),
        .segment_active (segment_active),
        .swath_open     (swath_open),
        .bank_valid     (bank_valid),
        .bank_segment   (bank_segment),
        .bank_st        (bank_st),
        .bank_stt       (bank_stt),
        .bank_sr        (bank_sr),
        .bank_srr       (bank_srr),
        .bank_square_sum (bank_square_sum)
    );

    logic [31:0] measured_x;
    logic [27:0] measured_y;

    peak_fitter u_peak_fitter (
        .clk          (clk),
        .reset_n      (reset_n),
        .scan_en      (scan_en),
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
        .fit_busy     ()
    );

    // ========================================================================
    // Comparison
    // ========================================================================

    logic        sample_valid;
    logic [13:0] sample_row;
    logic [7:0]  sample_word;
    logic [47:0] sample_test;
    logic [47:0] sample_resampled;

    resampler u_resampler (
        .clk              (clk),
        .reset_n          (reset_n),
        .scan_en          (scan_en),
        .step_valid       (step_valid && res_valid),
        .step_word        (step_word),
        .res_row          (res_row),
        .window           (window),
        .res_test         (res_test),
        .measured_x       (measured_x),
        .measured_y       (measured_y),
        .swath_open       (swath_open),
        .sample_valid     (sample_valid),
        .sample_row       (sample_row),
        .sample_word      (sample_word),
        .sample_test      (sample_test),
        .sample_resampled (sample_resampled)
    );

    logic        flag_valid;
    logic [13:0] flag_row;
    logic [7:0]  flag_word;
    logic [3:0]  defect_flags;
    logic [3:0]  polarity;
    logic [31:0] magnitude;

    thresholder u_thresholder (
        .clk              (clk),
        .reset_n          (reset_n),
        .scan_en          (scan_en),
        .sample_valid     (sample_valid),
        .sample_row       (sample_row),
        .sample_word      (sample_word),
        .sample_test      (sample_test),
        .sample_resampled (sample_resampled),
        .bright_gain      (bright_gain),
        .dark_gain        (dark_gain),
        .bright_floor     (bright_floor),
        .dark_floor       (dark_floor),
        .care_mask        (care_mask),
        .segment_active   (segment_active),
        .swath_open       (swath_open),
        .flag_valid       (flag_valid),
        .flag_row         (flag_row),
        .flag_word        (flag_word),
        .defect_flags     (defect_flags),
        .polarity         (polarity),
        .magnitude        (magnitude)
    );

    // ========================================================================
    // Records
    // ========================================================================

    defect_packer u_defect_packer (
        .clk          (clk),
        .reset_n      (reset_n),
        .scan_en      (scan_en),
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

endmodule
