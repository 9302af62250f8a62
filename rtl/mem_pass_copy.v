// ---------------------------------------------------------------------------
// mem_pass_copy.v : one copy of the pass mover control state
// ---------------------------------------------------------------------------
`default_nettype none

(* keep_hierarchy *)
module mem_pass_copy #(
    parameter LOG2N       = 12,
    parameter STATE_BITS  = 4 * LOG2N + 10,
    parameter OUTPUT_BITS = 3 * LOG2N + 40
) (
    input  wire                   clk,
    input  wire                   rst,

    input  wire [STATE_BITS-1:0]  state_0,
    input  wire [STATE_BITS-1:0]  state_1,
    input  wire [STATE_BITS-1:0]  state_2,
    output reg  [STATE_BITS-1:0]  state,

    input  wire                   message_in_valid,
    input  wire [31:0]            message_in,
    input  wire                   message_out_ready,
    input  wire                   read_walk_ready,
    input  wire                   write_walk_ready,
    input  wire                   read_idle,
    input  wire                   write_idle,
    input  wire                   write_done,
    input  wire                   arrival,
    input  wire                   buffer_hold,
    input  wire                   parity_event,
    input  wire                   uncorrectable_event,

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
    wire             read_walk_valid;
    wire             write_walk_valid;
    wire [1:0]       walk_slot;
    wire             walk_range;
    wire [LOG2N-1:0] read_walk_index;
    wire [LOG2N-1:0] write_walk_index;
    wire             flush;
    wire             accept;
    wire             substitute;
    wire [LOG2N-2:0] arrived;

    mem_pass_next #(
        .LOG2N      (LOG2N),
        .STATE_BITS (STATE_BITS)
    ) walk_control (
        .state_q             (voted),
        .state_d             (next),
        .message_in_valid    (message_in_valid),
        .message_in          (message_in),
        .message_out_valid   (message_out_valid),
        .message_out         (message_out),
        .message_out_ready   (message_out_ready),
        .read_walk_valid     (read_walk_valid),
        .read_walk_ready     (read_walk_ready),
        .write_walk_valid    (write_walk_valid),
        .write_walk_ready    (write_walk_ready),
        .walk_slot           (walk_slot),
        .walk_range          (walk_range),
        .read_walk_index     (read_walk_index),
        .write_walk_index    (write_walk_index),
        .flush               (flush),
        .read_idle           (read_idle),
        .write_idle          (write_idle),
        .write_done          (write_done),
        .arrival             (arrival),
        .buffer_hold         (buffer_hold),
        .parity_event        (parity_event),
        .uncorrectable_event (uncorrectable_event),
        .accept              (accept),
        .substitute          (substitute),
        .arrived             (arrived)
    );

    assign outputs = {message_out_valid, message_out, read_walk_valid, write_walk_valid, walk_slot,
                      walk_range, read_walk_index, write_walk_index, flush, accept, substitute,
                      arrived};

    // State register
    always @(posedge clk or posedge rst) begin
        if (rst)
            state <= {STATE_BITS{1'b0}};
        else
            state <= next;
    end

endmodule

`default_nettype wire
