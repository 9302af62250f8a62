// ---------------------------------------------------------------------------
// rst_board.v : board reset pin, sampled and filtered per copy
// ---------------------------------------------------------------------------
`default_nettype none

// rst_n is sampled in its I/O cell on the sdram clock. nextpnr packs an
// input register only when the pad drives nothing else, so every domain
// takes the board reset from here and not from the pin.
module rst_board #(
    parameter COPIES = 3
) (
    input  wire                 clk,
    input  wire                 rst_n,
    output wire [COPIES-1:0] board_reset
);

    (* syn_useioff *) reg pin;

    initial pin = 1'b0;

    always @(posedge clk)
        pin <= rst_n;

    // One filter per reset copy. An upset of the pad register
    // lasts one sample, which no filter passes, and an upset inside a
    // filter resets one copy of one domain, which the vote masks.
    genvar i;
    generate
        for (i = 0; i < COPIES; i = i + 1) begin : copy
            rst_filter filter (.clk(clk), .sample(pin), .reset(board_reset[i]));
        end
    endgenerate

endmodule

`default_nettype wire
