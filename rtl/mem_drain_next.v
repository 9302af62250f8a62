// ---------------------------------------------------------------------------
// mem_drain_next.v : pass 3 walks, next state from voted state
// ---------------------------------------------------------------------------
`default_nettype none

module mem_drain_next #(
    parameter LOG2N      = 12,
    parameter STATE_BITS = 2 * LOG2N + 12
) (
    input  wire [STATE_BITS-1:0] state_q,
    output reg  [STATE_BITS-1:0] state_d,
    input  wire [STATE_BITS-1:0] own_q,

    input  wire             message_in_valid,
    input  wire [31:0]      message_in,
    output wire             message_out_valid,
    output wire [31:0]      message_out,
    input  wire             message_out_ready,

    // Controller port, registered both ways
    output wire [LOG2N+3:0] link,
    input  wire             accept,
    input  wire             idle,
    input  wire             done,

    output wire             flush,
    input  wire             buffer_hold,
    output wire             accept_words
);

    localparam L = LOG2N;

    localparam [1:0] IDLE   = 2'd0;
    localparam [1:0] RUN    = 2'd1;
    localparam [1:0] REPORT = 2'd2;
    localparam [1:0] FLUSH  = 2'd3;

    localparam [3:0] IN_START_DRAIN  = 4'd2;
    localparam [3:0] IN_RESET_SEEN   = 4'd4;
    localparam [3:0] OUT_DRAIN_DONE  = 4'd4;

    localparam integer N       = 1 << LOG2N;
    localparam [L:0]   COLUMNS = N[L:0];

    // State fields
    wire [1:0] phase_q;
    wire [1:0] slot_q;
    wire [L:0] walks_q, done_q;
    wire       request_q, accept_q, idle_q, idle_low_q, flush_q, walk_done_q;

    assign {phase_q, slot_q, walks_q, done_q, request_q, accept_q, idle_q, idle_low_q,
            flush_q, walk_done_q} = state_q;

    reg [1:0] phase_d;
    reg [1:0] slot_d;
    reg [L:0] walks_d, done_d;
    reg       request_d, idle_low_d;

    // A request for walk walks_q is out from the start of the drain until
    // the last walk, and the controller has taken it when its accept toggle
    // is back level with the request
    wire pending = request_q != accept_q;

    always @* begin
        phase_d    = phase_q;
        slot_d     = slot_q;
        walks_d    = walks_q;
        done_d     = done_q;
        request_d  = request_q;
        idle_low_d = 1'b0;

        case (phase_q)
            RUN: begin
                if (walks_q != COLUMNS && !pending) begin
                    walks_d   = walks_q + 1'b1;
                    request_d = request_q ^ (walks_q != COLUMNS - 1'b1);
                end
                if (walk_done_q)
                    done_d = done_q + 1'b1;
                if (done_q == COLUMNS)
                    phase_d = REPORT;
                if (buffer_hold)
                    phase_d = FLUSH;
            end

            // The last read of the slot has arrived
            REPORT:
                if (message_out_ready)
                    phase_d = IDLE;

            // An abandoned drain reads nothing more of its slot. The port's
            // idle is taken only after it was seen low during this flush, so
            // it answers this flush and every read word is in.
            FLUSH: begin
                idle_low_d = idle_low_q || !idle_q;
                if (idle_low_q && idle_q && !pending && !buffer_hold)
                    phase_d = IDLE;
            end

            default: ;
        endcase

        if (message_in_valid && message_in[31:28] == IN_START_DRAIN && phase_q == IDLE) begin
            phase_d   = RUN;
            slot_d    = message_in[27:26];
            walks_d   = {(L+1){1'b0}};
            done_d    = {(L+1){1'b0}};
            request_d = !request_q;
        end

        if (message_in_valid && message_in[31:28] == IN_RESET_SEEN && !message_in[0])
            phase_d = FLUSH;

        state_d = {phase_d, slot_d, walks_d, done_d, request_d, accept, idle, idle_low_d,
                   phase_d == FLUSH, done};
    end

    // Outputs from the voted state
    assign message_out_valid = phase_q == REPORT;
    assign message_out       = {OUT_DRAIN_DONE, slot_q, 26'd0};

    // The copy's own registers go to the controller, which votes them
    wire [1:0] own_phase, own_slot;
    wire [L:0] own_walks, own_done;
    wire       own_request, own_accept, own_idle, own_idle_low, own_flush, own_walk_done;

    assign {own_phase, own_slot, own_walks, own_done, own_request, own_accept, own_idle, own_idle_low,
            own_flush, own_walk_done} = own_q;

    assign link = {own_request, own_flush, own_slot, own_walks[L-1:0]};

    // The flush is the registered decode of the phase, voted by the mover
    assign flush        = own_flush;
    assign accept_words = !own_flush;

    // verilator lint_off UNUSED
    wire unused = &{1'b0, message_in[25:1], flush_q, own_phase, own_walks[L], own_done, own_accept,
                    own_idle, own_idle_low, own_walk_done};
    // verilator lint_on UNUSED

endmodule

`default_nettype wire
