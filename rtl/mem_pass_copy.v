// ---------------------------------------------------------------------------
// mem_pass_copy.v : one copy of the pass mover control state
// ---------------------------------------------------------------------------
`default_nettype none

(* keep_hierarchy *)
module mem_pass_copy #(
    parameter LOG2N       = 12,
    parameter STATE_BITS  = 4 * LOG2N + 26,
    parameter OUTPUT_BITS = LOG2N + 38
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
    input  wire                   read_accept,
    input  wire                   write_accept,
    input  wire                   read_idle,
    input  wire                   write_idle,
    input  wire                   write_done,
    input  wire                   write_credit,
    input  wire                   pushed,
    input  wire                   arrival,
    input  wire                   buffer_hold,
    input  wire                   parity_event,
    input  wire                   uncorrectable_event,

    output wire [2*LOG2N+5:0]     link,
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
    wire             message_out_valid;
    wire [31:0]      message_out;
    wire             credit_ok;
    wire [1:0]       walk_slot;
    wire             flush;
    wire             accept_words;
    wire             substitute;
    wire [LOG2N-2:0] arrived;

    // Message, registered in each copy
    // Only the kind, the slot and the low two bits are read by the rules.
    wire      message_valid;
    reg [7:0] message_fields;

    always @(posedge clk)
        message_fields <= {message_in[31:26], message_in[1:0]};

    wire [31:0] message = {message_fields[7:2], 24'd0, message_fields[1:0]};
    wire        unused  = &{1'b0, message_in[25:2]};

    mem_pass_next #(
        .LOG2N      (LOG2N),
        .STATE_BITS (STATE_BITS)
    ) walk_control (
        .state_q             (voted),
        .state_d             (next),
        .own_q               (state),
        .message_in_valid    (message_valid),
        .message_in          (message),
        .message_out_valid   (message_out_valid),
        .message_out         (message_out),
        .message_out_ready   (message_out_ready),
        .link                (link),
        .read_accept         (read_accept),
        .write_accept        (write_accept),
        .read_idle           (read_idle),
        .write_idle          (write_idle),
        .write_done          (write_done),
        .write_credit        (write_credit),
        .pushed              (pushed),
        .credit_ok           (credit_ok),
        .walk_slot           (walk_slot),
        .flush               (flush),
        .arrival             (arrival),
        .buffer_hold         (buffer_hold),
        .parity_event        (parity_event),
        .uncorrectable_event (uncorrectable_event),
        .accept_words        (accept_words),
        .substitute          (substitute),
        .arrived             (arrived)
    );

    assign outputs = {message_out_valid, message_out, credit_ok, walk_slot, flush, accept_words,
                      substitute, arrived};

    // State and message valid registers
    mem_split_register #(
        .WIDTH   (STATE_BITS + 1),
        .FANOUTS (1)
    ) state_register (
        .clk (clk),
        .rst (rst),
        .d   ({message_in_valid, next}),
        .q   ({message_valid, state})
    );

endmodule

`default_nettype wire
