// ============================================================================
// defect_packer_fifo.sv  Sixteen-entry flop FIFO for defect records
// ============================================================================

module defect_packer_fifo (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        write,
    input  logic [63:0] write_data,
    input  logic        read,
    output logic [63:0] read_data,
    output logic [4:0]  count
);

    logic [3:0]  write_pointer;
    logic [3:0]  read_pointer;
    logic [63:0] entry [16];

    // ------------------------------------------------------------------------
    // Pointers and occupancy
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            write_pointer <= 4'd0;
        end else if (write) begin
            write_pointer <= write_pointer + 4'd1;
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            read_pointer <= 4'd0;
        end else if (read) begin
            read_pointer <= read_pointer + 4'd1;
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            count <= 5'd0;
        end else if (write && !read) begin
            count <= count + 5'd1;
        end else if (read && !write) begin
            count <= count - 5'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Storage, one clock gate per entry
    // ------------------------------------------------------------------------

    for (genvar e = 0; e < 16; e++) begin : storage
        logic        entry_clock;
        logic [63:0] data;

        clock_gate entry_gate (
            .clock       (clk),
            .enable      (write && write_pointer == 4'(e)),
            .test_enable (scan_en),
            .gated_clock (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            data <= write_data;
        end

        assign entry[e] = data;
    end

    assign read_data = entry[read_pointer];

endmodule
