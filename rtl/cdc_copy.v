// ---------------------------------------------------------------------------
// cdc_copy.v : one copy of a triplicated crossing register
// ---------------------------------------------------------------------------
`default_nettype none

// Separate hierarchy keeps synthesis from merging the copies. The upper
// VOTED bits are voted with the peers, and the bits below them (first
// synchronizer stages) are not.
(* keep_hierarchy *)
module cdc_copy #(
    parameter             WIDTH       = 1,
    parameter             VOTED       = WIDTH,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input  wire             clk,
    input  wire             rst,
    input  wire [WIDTH-1:0] d,
    output reg  [WIDTH-1:0] q,
    input  wire [VOTED-1:0] peer_b,
    input  wire [VOTED-1:0] peer_c,
    output wire [VOTED-1:0] voted
);

    always @(posedge clk or posedge rst)
        if (rst)
            q <= RESET_VALUE;
        else
            q <= d;

    wire [VOTED-1:0] own = q[WIDTH-1 -: VOTED];

    assign voted = (own & peer_b) | (peer_b & peer_c) | (own & peer_c);

endmodule

`default_nettype wire
