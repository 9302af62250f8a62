// ---------------------------------------------------------------------------
// lin_copy.v : one copy of a triplicated register
// ---------------------------------------------------------------------------
`default_nettype none

(* keep_hierarchy *)
module lin_copy #(
    parameter             WIDTH = 1,
    parameter [WIDTH-1:0] INIT  = {WIDTH{1'b0}},
    parameter             RESET = 1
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
                    q <= INIT;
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
