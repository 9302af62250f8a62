// ---------------------------------------------------------------------------
// mem_address_copy.v : block RAM read address beside its RAM
// ---------------------------------------------------------------------------
`default_nettype none

// Separate hierarchy keeps synthesis from merging the copies of one
// address, so that each RAM reads from a register of its own. The clear
// and the load map onto the flip-flops' own set/reset and clock enable, so
// no logic stands between the long routes and the copy.
(* keep_hierarchy *)
module mem_address_copy #(
    parameter WIDTH = 12
) (
    input  wire             clk,
    input  wire             clear,
    input  wire             load,
    input  wire [WIDTH-1:0] d,
    output reg  [WIDTH-1:0] q
);

    always @(posedge clk)
        if (clear)
            q <= {WIDTH{1'b0}};
        else if (load)
            q <= d;

endmodule

`default_nettype wire
