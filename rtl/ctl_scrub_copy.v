// ---------------------------------------------------------------------------
// ctl_scrub_copy.v : scrub walk, one voted copy
// ---------------------------------------------------------------------------
`default_nettype none

(* keep_hierarchy *)
module ctl_scrub_copy #(
    parameter ADDRESS_WIDTH = 12,
    parameter PERIOD_LOG2   = 6
) (
    input  wire                                  clk,
    input  wire                                  rst,

    input  wire [ADDRESS_WIDTH+PERIOD_LOG2-1:0]  peer_b,
    input  wire [ADDRESS_WIDTH+PERIOD_LOG2-1:0]  peer_c,
    output reg  [ADDRESS_WIDTH+PERIOD_LOG2-1:0]  state,

    output reg                                   tick,
    output wire [ADDRESS_WIDTH-1:0]              address
);

    localparam WIDTH = ADDRESS_WIDTH + PERIOD_LOG2;

    wire [WIDTH-1:0] voted = (state & peer_b) | (peer_b & peer_c) | (state & peer_c);

    // The address is the upper part of one counter, so it moves on in the
    // cycle after the last tick of the period and stays for a whole period
    wire [PERIOD_LOG2-1:0] timer = voted[PERIOD_LOG2-1:0];

    assign address = voted[WIDTH-1:PERIOD_LOG2];

    // The tick is registered, set as the timer wraps, because it crosses the
    // die to every scrubbed RAM. It is not fed back, so the next cycle
    // rewrites an upset one from the voted timer.
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state <= {WIDTH{1'b0}};
            tick  <= 1'b1;
        end else begin
            state <= voted + {{(WIDTH-1){1'b0}}, 1'b1};
            tick  <= timer == {PERIOD_LOG2{1'b1}};
        end
    end

endmodule

`default_nettype wire
