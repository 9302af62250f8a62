// ---------------------------------------------------------------------------
// fft_tmr_reg.v : one copy of a triplicated control register
// ---------------------------------------------------------------------------
`default_nettype none

module fft_tmr_reg #(
    parameter             WIDTH       = 1,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             en,
    input  wire [WIDTH-1:0] d,
    output reg  [WIDTH-1:0] q
);

    always @(posedge clk or posedge rst)
        if (rst)
            q <= RESET_VALUE;
        else if (en)
            q <= d;

endmodule

`default_nettype wire
