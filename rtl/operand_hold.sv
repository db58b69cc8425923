// ============================================================================
// operand_hold.sv  Operand isolation of an arithmetic input
// ============================================================================

// Synthesis must keep the border, or it drops the AND where the result is
// read only while the enable is high.
(* keep_hierarchy *)
module operand_hold #(
    parameter int WIDTH = 12
) (
    input  logic [WIDTH-1:0] data,
    input  logic             enable,
    output logic [WIDTH-1:0] held
);

    assign held = data & {WIDTH{enable}};

endmodule
