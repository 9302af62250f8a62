// ---------------------------------------------------------------------------
// mem_address_copy.v : block RAM read address beside its RAM
// ---------------------------------------------------------------------------
`default_nettype none

// Separate hierarchy keeps synthesis from merging the copies of one
// address, so that each RAM reads from a register of its own.
(* keep_hierarchy *)
module mem_address_copy #(
    parameter WIDTH = 12
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] d,
    output reg  [WIDTH-1:0] q
);

    always @(posedge clk)
        q <= d;

endmodule

`default_nettype wire
