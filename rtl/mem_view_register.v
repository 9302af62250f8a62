// ---------------------------------------------------------------------------
// mem_view_register.v : duplicate register of an ingest copy's view
// ---------------------------------------------------------------------------
`default_nettype none

// Separate hierarchy keeps synthesis from merging a duplicate with the
// register it repeats, so each can be placed beside its own loads.
(* keep_hierarchy *)
module mem_view_register #(
    parameter             WIDTH       = 1,
    parameter             RESET       = 0,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input  wire             clk,
    input  wire             rst,
    input  wire [WIDTH-1:0] d,
    output reg  [WIDTH-1:0] q
);

    generate
        if (RESET) begin : with_reset
            always @(posedge clk or posedge rst)
                if (rst)
                    q <= RESET_VALUE;
                else
                    q <= d;
        end else begin : without_reset
            always @(posedge clk)
                q <= d;

            // verilator lint_off UNUSED
            wire unused = rst;
            // verilator lint_on UNUSED
        end
    endgenerate

endmodule

`default_nettype wire
