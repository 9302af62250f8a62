// ---------------------------------------------------------------------------
// cdc_crossing_reset.v : one side of a whole-crossing reset handshake
// ---------------------------------------------------------------------------
`default_nettype none

module cdc_crossing_reset #(
    parameter RESET_COPIES = 1
) (
    input  wire                    clk,
    input  wire [RESET_COPIES-1:0] rst,
    input  wire                    peer_request,
    input  wire                    peer_acknowledge,
    output wire                    request,
    output wire                    acknowledge,
    output wire                    hold,
    output wire                    peer_reset_seen,
    output wire                    peer_holding
);

    // A false request or acknowledge would empty both halves of the
    // crossing, so the registers and the synchronizers are triplicated.
    // Each copy holds {hold, request, acknowledge, seen, the synchronized
    // peer request and acknowledge, and their first stages}, and forms its
    // next value from its vote. The first stages settle on their own.
    wire [7:0] copy_q     [0:2];
    wire [5:0] copy_voted [0:2];

    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : copy
            // Own reset raises the request, which stays up until the peer has
            // seen it and cleared its half. The acknowledge follows the peer's
            // request. The half stays cleared until both requests and both
            // acknowledges have fallen, so neither side restarts while the
            // other is still in reset. The hold is registered, a cycle after
            // the handshake, so that the units behind it see a register and
            // not the handshake's votes. The reset sets it at once.
            wire       hold_next      = |copy_voted[k][4:3] | |copy_voted[k][1:0];
            wire [2:0] registers_next = {copy_voted[k][4] & ~copy_voted[k][0],
                                         copy_voted[k][1],
                                         copy_voted[k][1] & ~copy_voted[k][3]};

            cdc_copy #(.WIDTH(8), .VOTED(6), .SYNC(4), .RESET_VALUE(8'b11000000)) register (
                .clk    (clk),
                .rst    (rst[k % RESET_COPIES]),
                .d      ({hold_next, registers_next, copy_q[k][1:0], peer_request, peer_acknowledge}),
                .q      (copy_q[k]),
                .peer_b (copy_q[(k + 1) % 3][7:2]),
                .peer_c (copy_q[(k + 2) % 3][7:2]),
                .voted  (copy_voted[k])
            );
        end
    endgenerate

    // The request and acknowledge leave through a vote into the peer's
    // synchronizers. It cannot glitch, because the copies load one value at
    // one edge.
    wire [5:0] voted = copy_voted[0];

    assign {hold, request, acknowledge, peer_reset_seen} = voted[5:2];

    // The peer holds from the edge that raises its request or acknowledge
    // until both have fallen, so while either is seen here the peer ignores
    // the pointers of this side.
    assign peer_holding = voted[1] | voted[0];

endmodule

`default_nettype wire
