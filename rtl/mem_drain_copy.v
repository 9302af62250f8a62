// ---------------------------------------------------------------------------
// mem_drain_copy.v : one copy of the drain mover control state
// ---------------------------------------------------------------------------
`default_nettype none

(* keep_hierarchy *)
module mem_drain_copy #(
    parameter LOG2N       = 12,
    parameter STATE_BITS  = 2 * LOG2N + 12,
    parameter OUTPUT_BITS = 35
) (
    input  wire                   clk,
    input  wire                   rst,

    input  wire [STATE_BITS-1:0]  state_0,
    input  wire [STATE_BITS-1:0]  state_1,
    input  wire [STATE_BITS-1:0]  state_2,
    output wire [STATE_BITS-1:0]  state,

    input  wire                   message_in_valid,
    input  wire [31:0]            message_in,
    input  wire                   message_out_ready,
    input  wire                   accept,
    input  wire                   idle,
    input  wire                   done,
    input  wire                   buffer_hold,

    output wire [LOG2N+3:0]       link,
    output wire [OUTPUT_BITS-1:0] outputs
);

    // Vote
    wire [STATE_BITS-1:0] voted;
    wire [STATE_BITS-1:0] next;

    tmr_vote #(
        .WIDTH (STATE_BITS)
    ) vote (
        .a (state_0),
        .b (state_1),
        .c (state_2),
        .y (voted)
    );

    // Next state
    wire        message_out_valid;
    wire [31:0] message_out;
    wire        flush;
    wire        accept_words;

    mem_drain_next #(
        .LOG2N      (LOG2N),
        .STATE_BITS (STATE_BITS)
    ) walk_control (
        .state_q           (voted),
        .state_d           (next),
        .own_q             (state),
        .message_in_valid  (message_in_valid),
        .message_in        (message_in),
        .message_out_valid (message_out_valid),
        .message_out       (message_out),
        .message_out_ready (message_out_ready),
        .link              (link),
        .accept            (accept),
        .idle              (idle),
        .done              (done),
        .flush             (flush),
        .buffer_hold       (buffer_hold),
        .accept_words      (accept_words)
    );

    assign outputs = {message_out_valid, message_out, flush, accept_words};

    // State register
    mem_split_register #(
        .WIDTH   (STATE_BITS),
        .FANOUTS (1)
    ) state_register (
        .clk (clk),
        .rst (rst),
        .d   (next),
        .q   (state)
    );

endmodule

`default_nettype wire
