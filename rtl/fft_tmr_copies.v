// ---------------------------------------------------------------------------
// fft_tmr_copies.v : triplicated control register, copies left unvoted
// ---------------------------------------------------------------------------
`default_nettype none

module fft_tmr_copies #(
    parameter             WIDTH       = 1,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input  wire               clk,
    input  wire [2:0]         rst,
    input  wire               en,
    input  wire [WIDTH-1:0]   d,
    output wire [3*WIDTH-1:0] copies
);

    // Separate hierarchy keeps synthesis from merging the copies
    (* keep_hierarchy *)
    fft_tmr_reg #(.WIDTH(WIDTH), .RESET_VALUE(RESET_VALUE)) u_copy_a (
        .clk(clk), .rst(rst[0]), .en(en), .d(d), .q(copies[0 +: WIDTH])
    );

    (* keep_hierarchy *)
    fft_tmr_reg #(.WIDTH(WIDTH), .RESET_VALUE(RESET_VALUE)) u_copy_b (
        .clk(clk), .rst(rst[1]), .en(en), .d(d), .q(copies[WIDTH +: WIDTH])
    );

    (* keep_hierarchy *)
    fft_tmr_reg #(.WIDTH(WIDTH), .RESET_VALUE(RESET_VALUE)) u_copy_c (
        .clk(clk), .rst(rst[2]), .en(en), .d(d), .q(copies[2 * WIDTH +: WIDTH])
    );

endmodule

`default_nettype wire
