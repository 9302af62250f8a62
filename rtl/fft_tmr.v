// ---------------------------------------------------------------------------
// fft_tmr.v : triplicated control register with vote
// ---------------------------------------------------------------------------
`default_nettype none

module fft_tmr #(
    parameter             WIDTH       = 1,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}},
    // 3 when d carries three unvoted copies, each copy voting them itself
    parameter             INPUTS      = 1
) (
    input  wire                    clk,
    input  wire                    rst,
    input  wire                    en,
    input  wire [INPUTS*WIDTH-1:0] d,
    output wire [WIDTH-1:0]        q
);

    wire [WIDTH-1:0] copy_a;
    wire [WIDTH-1:0] copy_b;
    wire [WIDTH-1:0] copy_c;

    // Separate hierarchy keeps synthesis from merging the copies
    (* keep_hierarchy *)
    fft_tmr_reg #(.WIDTH(WIDTH), .RESET_VALUE(RESET_VALUE), .INPUTS(INPUTS)) u_copy_a (
        .clk(clk), .rst(rst), .en(en), .d(d), .q(copy_a)
    );

    (* keep_hierarchy *)
    fft_tmr_reg #(.WIDTH(WIDTH), .RESET_VALUE(RESET_VALUE), .INPUTS(INPUTS)) u_copy_b (
        .clk(clk), .rst(rst), .en(en), .d(d), .q(copy_b)
    );

    (* keep_hierarchy *)
    fft_tmr_reg #(.WIDTH(WIDTH), .RESET_VALUE(RESET_VALUE), .INPUTS(INPUTS)) u_copy_c (
        .clk(clk), .rst(rst), .en(en), .d(d), .q(copy_c)
    );

    tmr_vote #(.WIDTH(WIDTH)) u_vote (
        .a(copy_a), .b(copy_b), .c(copy_c), .y(q)
    );

endmodule

`default_nettype wire
