// ---------------------------------------------------------------------------
// rst_filter.v : one copy of the board reset, two samples low
// ---------------------------------------------------------------------------
`default_nettype none

// Kept as its own hierarchy so that synthesis never merges the equal copies
(* keep_hierarchy *)
module rst_filter (
    input  wire clk,
    input  wire sample,
    output reg  reset
);

    reg earlier;

    initial begin
        earlier = 1'b0;
        reset   = 1'b1;
    end

    always @(posedge clk) begin
        earlier <= sample;
        reset   <= !sample && !earlier;
    end

endmodule

`default_nettype wire
