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
    output wire                    peer_reset_seen
);

    // A false request or acknowledge would empty both halves of the
    // crossing, so the registers and the synchronizers are triplicated.
    // Each copy holds {request, acknowledge, seen, the synchronized peer
    // request and acknowledge, and their first stages}, and forms its next
    // value from its vote. The first stages settle on their own.
    wire [6:0] copy_q     [0:2];
    wire [4:0] copy_voted [0:2];

    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : copy
            // Own reset raises the request, which stays up until the peer has
            // seen it and cleared its half. The acknowledge follows the peer's
            // request.
            wire [2:0] registers_next = {copy_voted[k][4] & ~copy_voted[k][0],
                                         copy_voted[k][1],
                                         copy_voted[k][1] & ~copy_voted[k][3]};

            cdc_copy #(.WIDTH(7), .VOTED(5), .SYNC(4), .RESET_VALUE(7'b1000000)) register (
                .clk    (clk),
                .rst    (rst[k % RESET_COPIES]),
                .d      ({registers_next, copy_q[k][1:0], peer_request, peer_acknowledge}),
                .q      (copy_q[k]),
                .peer_b (copy_q[(k + 1) % 3][6:2]),
                .peer_c (copy_q[(k + 2) % 3][6:2]),
                .voted  (copy_voted[k])
            );
        end
    endgenerate

    // The request and acknowledge leave through a vote into the peer's
    // synchronizers. It cannot glitch, because the copies load one value at
    // one edge.
    wire [4:0] voted = copy_voted[0];

    assign request         = voted[4];
    assign acknowledge     = voted[3];
    assign peer_reset_seen = voted[2];

    // The half stays cleared until both requests and both acknowledges have
    // fallen, so neither side restarts while the other is still in reset.
    // With three resets, copy k takes reset k and the hold takes their vote.
    // No wire is named for that vote, because with one reset it would be
    // the reset net itself and could lend its name to the register behind.
    assign hold = rst[0] & rst[1 % RESET_COPIES] | rst[1 % RESET_COPIES] & rst[2 % RESET_COPIES] |
                  rst[0] & rst[2 % RESET_COPIES] | |voted[4:3] | |voted[1:0];

endmodule

`default_nettype wire
