// ---------------------------------------------------------------------------
// cdc_copy.v : one copy of a triplicated crossing register
// ---------------------------------------------------------------------------
`default_nettype none

// Separate hierarchy keeps synthesis from merging the copies. The upper
// VOTED bits are voted with the peers, and the bits below them (first
// synchronizer stages) are not. The lowest SYNC bits are synchronizer
// stages and carry async_reg like those of cdc_sync.
(* keep_hierarchy *)
module cdc_copy #(
    parameter             WIDTH       = 1,
    parameter             VOTED       = WIDTH,
    parameter             SYNC        = 0,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}},
    parameter             RESET       = 1
) (
    input  wire             clk,
    input  wire             rst,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q,
    input  wire [VOTED-1:0] peer_b,
    input  wire [VOTED-1:0] peer_c,
    output wire [VOTED-1:0] voted
);

    // Logic bits
    reg [WIDTH-1:SYNC] value;

    generate
        if (RESET) begin : with_reset
            always @(posedge clk or posedge rst)
                if (rst)
                    value <= RESET_VALUE[WIDTH-1:SYNC];
                else
                    value <= d[WIDTH-1:SYNC];
        end else begin : without_reset
            // Power-up value only
            /* verilator lint_off PROCASSINIT */
            initial value = RESET_VALUE[WIDTH-1:SYNC];
            /* verilator lint_on PROCASSINIT */

            always @(posedge clk)
                value <= d[WIDTH-1:SYNC];

            // verilator lint_off UNUSED
            wire unused = rst;
            // verilator lint_on UNUSED
        end
    endgenerate

    assign q[WIDTH-1:SYNC] = value;

    // Synchronizer stages
    generate
        if (SYNC > 0) begin : synchronizer
            (* async_reg = "true" *) reg [SYNC-1:0] stages;

            always @(posedge clk or posedge rst)
                if (rst)
                    stages <= RESET_VALUE[SYNC-1:0];
                else
                    stages <= d[SYNC-1:0];

            assign q[SYNC-1:0] = stages;
        end
    endgenerate

    wire [VOTED-1:0] own = q[WIDTH-1 -: VOTED];

    assign voted = (own & peer_b) | (peer_b & peer_c) | (own & peer_c);

endmodule

`default_nettype wire
