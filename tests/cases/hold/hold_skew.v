// ---------------------------------------------------------------------------
// hold_skew.v : two opposed shift registers on a fabric clock
// ---------------------------------------------------------------------------
`default_nettype none

// Placed without a global buffer, the clock reaches neighbouring registers
// with different delays, and the register chain that runs against the skew
// fails hold.
module hold_skew (
    input  wire clk,
    input  wire d,
    output wire q
);

    reg [511:0] up;
    reg [511:0] down;

    always @(posedge clk) begin
        up   <= {up[510:0], d};
        down <= {d, down[511:1]} ^ up;
    end

    assign q = down[0];

endmodule

`default_nettype wire
