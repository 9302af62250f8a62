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

    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : copy
            lin_copy #(
                .WIDTH (WIDTH),
                .INIT  (INIT),
                .RESET (RESET)
            ) bank (
                .clk (clk),
                .rst (rst_copy[k]),
                .d   (d),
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
