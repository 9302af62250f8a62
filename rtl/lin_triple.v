// ---------------------------------------------------------------------------
// lin_triple.v : triplicated link register with its vote
// ---------------------------------------------------------------------------
`default_nettype none

module lin_triple #(
    parameter             WIDTH = 1,
    parameter [WIDTH-1:0] INIT  = {WIDTH{1'b0}},
    parameter             RESET = 1
) (
    input  wire             clk,
    input  wire [2:0]       rst_copy,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    wire [WIDTH-1:0] held [0:2];

    // Each copy takes its next value through a LUT of its own, the
    // synchronous term of its reset, which changes nothing because the same
    // reset clears the copy at once. The packer pairs a flip-flop with the
    // LUT that drives it, so a shared next-value LUT kept one copy beside the
    // logic and left the other two as loose flip-flops, which the placer put
    // in spare sites up to 70 tiles away.
    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : copy
            wire [WIDTH-1:0] next = RESET && rst_copy[k] ? INIT : d;

            lin_copy #(
                .WIDTH (WIDTH),
                .INIT  (INIT),
                .RESET (RESET)
            ) bank (
                .clk (clk),
                .rst (rst_copy[k]),
                .d   (next),
                .q   (held[k])
            );
        end
    endgenerate

    tmr_vote #(
        .WIDTH (WIDTH)
    ) vote (
        .a (held[0]),
        .b (held[1]),
        .c (held[2]),
        .y (q)
    );

endmodule

`default_nettype wire
