// ---------------------------------------------------------------------------
// mem_drain_next.v : pass 3 walks, next state from voted state
// ---------------------------------------------------------------------------
`default_nettype none

module mem_drain_next #(
    parameter LOG2N      = 12,
    parameter STATE_BITS = 2 * LOG2N + 7
) (
    input  wire [STATE_BITS-1:0] state_q,
    output reg  [STATE_BITS-1:0] state_d,

    input  wire             message_in_valid,
    input  wire [31:0]      message_in,
    output wire             message_out_valid,
    output wire [31:0]      message_out,
    input  wire             message_out_ready,

    output wire             walk_valid,
    input  wire             walk_ready,
    output wire [1:0]       walk_slot,
    output wire [LOG2N-1:0] walk_index,
    output wire             flush,
    input  wire             idle,
    input  wire             done,

    input  wire             buffer_hold,
    output wire             accept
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
    wire       flushed_q;

    assign {phase_q, slot_q, walks_q, done_q, flushed_q} = state_q;

    reg [1:0] phase_d;
    reg [1:0] slot_d;
    reg [L:0] walks_d, done_d;
    reg       flushed_d;

    always @* begin
        phase_d = phase_q;
        slot_d  = slot_q;
        walks_d = walks_q;
        done_d  = done_q;
        flushed_d = 1'b0;

        case (phase_q)
            RUN: begin
                if (walk_valid && walk_ready)
                    walks_d = walks_q + 1'b1;
                if (done)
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

            // An abandoned drain reads nothing more of its slot. The flush
            // lasts at least two cycles, see the read buffer's credits.
            FLUSH: begin
                flushed_d = 1'b1;
                if (flushed_q && idle && !buffer_hold)
                    phase_d = IDLE;
            end

            default: ;
        endcase

        if (message_in_valid && message_in[31:28] == IN_START_DRAIN && phase_q == IDLE) begin
            phase_d = RUN;
            slot_d  = message_in[27:26];
            walks_d = {(L+1){1'b0}};
            done_d  = {(L+1){1'b0}};
        end

        if (message_in_valid && message_in[31:28] == IN_RESET_SEEN && !message_in[0])
            phase_d = FLUSH;

        state_d = {phase_d, slot_d, walks_d, done_d, flushed_d};
    end

    // Outputs from the voted state
    assign message_out_valid = phase_q == REPORT;
    assign message_out       = {OUT_DRAIN_DONE, slot_q, 26'd0};
    assign walk_valid        = phase_q == RUN && walks_q != COLUMNS;
    assign walk_slot         = slot_q;
    assign walk_index        = walks_q[L-1:0];
    assign flush             = phase_q == FLUSH;
    assign accept            = !flush;

    // verilator lint_off UNUSED
    wire unused = &{1'b0, message_in[25:1]};
    // verilator lint_on UNUSED

endmodule

`default_nettype wire
