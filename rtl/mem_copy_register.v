// ---------------------------------------------------------------------------
// mem_copy_register.v : register of one copy, kept apart from its twins
// ---------------------------------------------------------------------------
`default_nettype none

// Separate hierarchy keeps synthesis from merging the register with one of
// equal input, or sharing the logic in front of it, so each copy can be
// placed beside its own loads.
(* keep_hierarchy *)
module mem_copy_register #(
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
