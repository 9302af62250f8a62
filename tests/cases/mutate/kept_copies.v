// ---------------------------------------------------------------------------
// kept_copies.v : three kept register copies and their vote
// ---------------------------------------------------------------------------
`default_nettype none

(* keep_hierarchy *)
module hold_copy (
    input  wire       clk,
    input  wire [3:0] d,
    output reg  [3:0] q
);

    always @(posedge clk)
        q <= d;

endmodule

module kept_copies (
    input  wire       clk,
    input  wire [3:0] d,
    output wire [3:0] q
);

    wire [3:0] copy_a;
    wire [3:0] copy_b;
    wire [3:0] copy_c;

    hold_copy u_copy_a (.clk(clk), .d(d), .q(copy_a));
    hold_copy u_copy_b (.clk(clk), .d(d), .q(copy_b));
    hold_copy u_copy_c (.clk(clk), .d(d), .q(copy_c));

    assign q = (copy_a & copy_b) | (copy_b & copy_c) | (copy_a & copy_c);

endmodule

`default_nettype wire
