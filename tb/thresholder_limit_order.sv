// ============================================================================
// thresholder_limit_order.sv  Limit writes ahead of the next band
// ============================================================================

`timescale 1ns / 1ps

// The limits of a band are written several cycles after its last pixel is
// taken, and the next band of the segment reads them when its first pixel
// is taken. This checks that order on every band end, and that every write
// belongs to a band end, without relying on the spacing of the stream.
module thresholder_limit_order (
    input logic        clk,
    input logic        unit_clock,
    input logic        reset_n,
    input logic        swath_open,
    input logic        sample_taken,
    input logic [13:0] sample_row,
    input logic [7:0]  sample_word,
    input logic [3:0]  write_bright,
    input logic [3:0]  write_dark,
    input logic [3:0]  band_zero
);

    logic [1:0] segment;
    logic       last_pixel;

    assign segment    = sample_word[7:6];
    assign last_pixel = (sample_row[3:0] == 4'd15) && (sample_word[5:0] == 6'd63);

    // The margin is measured in time and divided by the clock period, so it
    // does not depend on whether clk or the gated clock is evaluated first.
    realtime period    = 0.0;
    realtime last_edge = 0.0;

    always @(posedge clk) begin
        period    = $realtime - last_edge;
        last_edge = $realtime;
    end

    // Band ends and writes of each segment
    logic [3:0] ended;
    logic [3:0] bright_pending;
    logic [3:0] dark_pending;
    realtime    written [4];
    int         band_ends = 0;
    int         margin    = -1;
    int         cycles;

    always_ff @(posedge unit_clock or negedge reset_n) begin
        if (!reset_n) begin
            ended          <= 4'd0;
            bright_pending <= 4'd0;
            dark_pending   <= 4'd0;
        end else if (swath_open) begin
            ended          <= 4'd0;
            bright_pending <= 4'd0;
            dark_pending   <= 4'd0;
        end else begin
            for (int s = 0; s < 4; s++) begin
                if (write_bright[s]) begin
                    if (!bright_pending[s]) begin
                        $error("limit order: bright limit of segment %0d written without a band end", s);
                    end
                    bright_pending[s] <= 1'b0;
                end
                if (write_dark[s]) begin
                    if (!dark_pending[s] || bright_pending[s]) begin
                        $error("limit order: dark limit of segment %0d written without a band end", s);
                    end
                    dark_pending[s] <= 1'b0;
                    written[s]      <= $realtime;
                end
            end

            if (sample_taken) begin
                if (ended[segment]) begin
                    cycles = $rtoi(($realtime - written[segment]) / period + 0.5);
                    if (bright_pending[segment] || dark_pending[segment] || band_zero[segment]) begin
                        $error("limit order: row %0d word %0d taken before the limits of segment %0d were written",
                               sample_row, sample_word, segment);
                    end else if (margin < 0 || cycles < margin) begin
                        margin <= cycles;
                    end
                end
                if (last_pixel) begin
                    ended[segment]          <= 1'b1;
                    bright_pending[segment] <= 1'b1;
                    dark_pending[segment]   <= 1'b1;
                    band_ends               <= band_ends + 1;
                end
            end
        end
    end

    final begin
        if (margin >= 0) begin
            $display("limit order: %0d band ends, smallest margin %0d cycles", band_ends, margin);
        end
    end

endmodule

bind thresholder thresholder_limit_order limit_order (
    .clk                (clk),
    .unit_clock         (unit_clock),
    .reset_n            (reset_n),
    .swath_open         (swath_open),
    .sample_taken       (sample_taken),
    .sample_row         (sample_row),
    .sample_word        (sample_word),
    .write_bright       ({segment_limit[3].write_bright, segment_limit[2].write_bright,
                          segment_limit[1].write_bright, segment_limit[0].write_bright}),
    .write_dark         ({segment_limit[3].write_dark, segment_limit[2].write_dark,
                          segment_limit[1].write_dark, segment_limit[0].write_dark}),
    .band_zero          (band_zero)
);
