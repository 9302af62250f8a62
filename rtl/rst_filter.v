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

    // The pad register is one and the filters sit beside their domains'
    // synchronizers across the die, so each copy takes the sample into a
    // register of its own with no logic before it. The placer can then put
    // that register between the pad and the filter.
    reg staged;
    reg earlier;

    initial begin
        staged  = 1'b0;
        earlier = 1'b0;
        reset   = 1'b1;
    end

    always @(posedge clk) begin
        staged  <= sample;
        earlier <= staged;
        reset   <= !staged && !earlier;
    end

endmodule

`default_nettype wire
