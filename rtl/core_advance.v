// ---------------------------------------------------------------------------
// core_advance.v : pass advance decision, three copies with own logic
// ---------------------------------------------------------------------------
`default_nettype none

module core_advance (
    input  wire       clk,
    input  wire [2:0] rst,
    input  wire       allow,
    input  wire [1:0] state,
    input  wire [2:0] count,
    input  wire       popping,
    input  wire       soon,
    output wire [2:0] copies
);

    // Separate hierarchy keeps synthesis from merging the copies, so each
    // copy keeps its decision logic beside its flip-flop
    (* keep_hierarchy *)
    core_advance_copy u_copy_a (
        .clk(clk), .rst(rst[0]), .allow(allow), .state(state), .count(count),
        .popping(popping), .soon(soon), .q(copies[0])
    );

    (* keep_hierarchy *)
    core_advance_copy u_copy_b (
        .clk(clk), .rst(rst[1]), .allow(allow), .state(state), .count(count),
        .popping(popping), .soon(soon), .q(copies[1])
    );

    (* keep_hierarchy *)
    core_advance_copy u_copy_c (
        .clk(clk), .rst(rst[2]), .allow(allow), .state(state), .count(count),
        .popping(popping), .soon(soon), .q(copies[2])
    );

endmodule

// ===========================================================================
// One copy
// ===========================================================================
/* verilator lint_off DECLFILENAME */
module core_advance_copy (
    input  wire       clk,
    input  wire       rst,
    input  wire       allow,
    input  wire [1:0] state,
    input  wire [2:0] count,
    input  wire       popping,
    input  wire       soon,
    output reg        q
);

    // Both passes code RUN as 2'b10 and FLUSH as 2'b11. While running, the
    // queue must still hold a sample after the pop of this cycle and the one
    // already decided for the next. Takes are not counted.
    wire [2:0] pending = {2'b00, popping} + {2'b00, soon};
    wire       next    = allow & state[1] & (state[0] | (count > pending));

    always @(posedge clk or posedge rst)
        if (rst)
            q <= 1'b0;
        else
            q <= next;

endmodule
/* verilator lint_on DECLFILENAME */

`default_nettype wire
