// ---------------------------------------------------------------------------
// fft_tmr_reg.v : one copy of a triplicated control register
// ---------------------------------------------------------------------------
`default_nettype none

module fft_tmr_reg #(
    parameter             WIDTH       = 1,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}},
    parameter             INPUTS      = 1
) (
    input  wire                    clk,
    input  wire                    rst,
    input  wire                    en,
    input  wire [INPUTS*WIDTH-1:0] d,
    output reg  [WIDTH-1:0]        q
);

    wire [WIDTH-1:0] next;

    // Three upstream copies are voted here, inside the copy, so that every
    // copy has a next-value LUT of its own that the packer puts beside its
    // flip-flop. A vote shared by all copies leaves them as loose flip-flops
    // that the placer can scatter far from the logic they drive.
    generate
        if (INPUTS == 3) begin : g_vote
            tmr_vote #(.WIDTH(WIDTH)) u_vote (
                .a(d[0 +: WIDTH]), .b(d[WIDTH +: WIDTH]), .c(d[2 * WIDTH +: WIDTH]), .y(next)
            );
        end else begin : g_single
            assign next = d[WIDTH-1:0];
        end
    endgenerate

    always @(posedge clk or posedge rst)
        if (rst)
            q <= RESET_VALUE;
        else if (en)
            q <= next;

endmodule

`default_nettype wire
