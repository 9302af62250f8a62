// ---------------------------------------------------------------------------
// rst_domain.v : per-copy and voted resets of one clock
// ---------------------------------------------------------------------------
`default_nettype none

module rst_domain (
    input  wire       clk,
    input  wire [2:0] arst,
    output wire [2:0] rst_copy,
    output wire       rst
);

    // Three synchronizers, one per triplicated copy, each with its own copy
    // of the board reset. A single upset in one of them resets only its own
    // copy, which the other two restore. The unreplicated logic takes the
    // majority, so it sees no false reset.
    rst_sync sync0 (.clk(clk), .arst(arst[0]), .rst(rst_copy[0]));
    rst_sync sync1 (.clk(clk), .arst(arst[1]), .rst(rst_copy[1]));
    rst_sync sync2 (.clk(clk), .arst(arst[2]), .rst(rst_copy[2]));

    tmr_vote #(.WIDTH(1)) vote (
        .a(rst_copy[0]), .b(rst_copy[1]), .c(rst_copy[2]), .y(rst)
    );

endmodule

`default_nettype wire
