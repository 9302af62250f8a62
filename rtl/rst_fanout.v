// ---------------------------------------------------------------------------
// rst_fanout.v : local copy of a domain's voted resets
// ---------------------------------------------------------------------------
`default_nettype none

// One per unit, so that each unit's reset nets start at registers beside it
// instead of at the domain synchronizers across the die. Every unit of a
// domain takes one, so all of them leave reset in the same cycle, one
// cycle after the synchronizers. The movers feed leaf registers inside
// each mover and the SDRAM controller copies register their reset once
// more, so both leave reset a cycle later. A controller copy drives all three inputs from its
// own reset and uses the three outputs as separate local resets. The
// message queues and the control groups of pass 3 hold their stages inside
// and reset each copy from its own stage output. The three copies keep a
// single upset masked, as in the synchronizers.
(* keep_hierarchy *)
module rst_fanout (
    input  wire       clk,
    input  wire [2:0] rst_in,
    output wire [2:0] rst_copy,
    output wire       rst
);

    genvar copy;
    generate
        for (copy = 0; copy < 3; copy = copy + 1) begin : stage
            reg held;

            always @(posedge clk or posedge rst_in[copy])
                if (rst_in[copy])
                    held <= 1'b1;
                else
                    held <= 1'b0;

            assign rst_copy[copy] = held;
        end
    endgenerate

    tmr_vote #(.WIDTH(1)) vote (
        .a(rst_copy[0]), .b(rst_copy[1]), .c(rst_copy[2]), .y(rst)
    );

endmodule

`default_nettype wire
