// ---------------------------------------------------------------------------
// mem_pass_next.v : pass 1 and 2 walks, next state from voted state
// ---------------------------------------------------------------------------
`default_nettype none

module mem_pass_next #(
    parameter LOG2N      = 12,
    parameter STATE_BITS = 4 * LOG2N + 10
) (
    input  wire [STATE_BITS-1:0] state_q,
    output reg  [STATE_BITS-1:0] state_d,

    input  wire             message_in_valid,
    input  wire [31:0]      message_in,
    output reg              message_out_valid,
    output reg  [31:0]      message_out,
    input  wire             message_out_ready,

    output wire             read_walk_valid,
    input  wire             read_walk_ready,
    output wire             write_walk_valid,
    input  wire             write_walk_ready,
    output wire [1:0]       walk_slot,
    output wire             walk_range,
    output wire [LOG2N-1:0] read_walk_index,
    output wire [LOG2N-1:0] write_walk_index,
    output wire             flush,
    input  wire             read_idle,
    input  wire             write_idle,
    input  wire             write_done,

    input  wire             arrival,
    input  wire             buffer_hold,
    input  wire             parity_event,
    input  wire             uncorrectable_event,
    output wire             accept,
    output wire             substitute,
    output wire [LOG2N-2:0] arrived
);

    localparam L = LOG2N;

    localparam [1:0] IDLE   = 2'd0;
    localparam [1:0] RUN    = 2'd1;
    localparam [1:0] REPORT = 2'd2;
    localparam [1:0] FLUSH  = 2'd3;

    localparam [3:0] IN_START_PASS   = 4'd1;
    localparam [3:0] IN_RESET_SEEN   = 4'd4;
    localparam [3:0] OUT_WRITES_DONE = 4'd3;

    localparam integer N        = 1 << LOG2N;
    localparam integer HALF     = N / 2;
    localparam [L:0]   COLUMNS  = N[L:0];
    localparam [L:0]   PAIRS    = HALF[L:0];

    // State fields
    wire [1:0]   phase_q;
    wire         pass2_q;
    wire [1:0]   slot_q;
    wire [L:0]   read_walks_q, write_walks_q, done_walks_q;
    wire [L-2:0] arrived_q;
    wire         parity_q, uncorrectable_q, flushed_q;

    assign {phase_q, pass2_q, slot_q, read_walks_q, write_walks_q, done_walks_q,
            arrived_q, parity_q, uncorrectable_q, flushed_q} = state_q;

    reg [1:0]   phase_d;
    reg         pass2_d;
    reg [1:0]   slot_d;
    reg [L:0]   read_walks_d, write_walks_d, done_walks_d;
    reg [L-2:0] arrived_d;
    reg         parity_d, uncorrectable_d, flushed_d;

    wire [L:0] walks = pass2_q ? PAIRS : COLUMNS;

    always @* begin
        phase_d         = phase_q;
        pass2_d         = pass2_q;
        slot_d          = slot_q;
        read_walks_d    = read_walks_q;
        write_walks_d   = write_walks_q;
        done_walks_d    = done_walks_q;
        arrived_d       = arrived_q;
        parity_d        = parity_q;
        uncorrectable_d = uncorrectable_q;
        flushed_d       = 1'b0;

        message_out_valid = 1'b0;
        message_out       = {OUT_WRITES_DONE, slot_q, 22'd0, uncorrectable_q, parity_q,
                             pass2_q, !pass2_q};

        case (phase_q)
            RUN: begin
                if (read_walk_valid && read_walk_ready)
                    read_walks_d = read_walks_q + 1'b1;
                if (write_walk_valid && write_walk_ready)
                    write_walks_d = write_walks_q + 1'b1;
                if (write_done)
                    done_walks_d = done_walks_q + 1'b1;
                if (arrival)
                    arrived_d = arrived_q + 1'b1;
                if (parity_event)
                    parity_d = 1'b1;
                if (uncorrectable_event)
                    uncorrectable_d = 1'b1;
                if (done_walks_q == walks)
                    phase_d = REPORT;
                if (buffer_hold)
                    phase_d = FLUSH;
            end

            // Every write of the pass has been issued to the SDRAM
            REPORT: begin
                message_out_valid = 1'b1;
                if (message_out_ready)
                    phase_d = IDLE;
            end

            // At least two cycles, see the read buffer's credits
            FLUSH: begin
                flushed_d = 1'b1;
                if (flushed_q && read_idle && write_idle && !buffer_hold)
                    phase_d = IDLE;
            end

            default: ;
        endcase

        if (message_in_valid && message_in[31:28] == IN_START_PASS && phase_q == IDLE) begin
            phase_d         = RUN;
            pass2_d         = message_in[1:0] == 2'd2;
            slot_d          = message_in[27:26];
            read_walks_d    = {(L+1){1'b0}};
            write_walks_d   = {(L+1){1'b0}};
            done_walks_d    = {(L+1){1'b0}};
            arrived_d       = {(L-1){1'b0}};
            parity_d        = 1'b0;
            uncorrectable_d = 1'b0;
        end

        if (message_in_valid && message_in[31:28] == IN_RESET_SEEN && !message_in[0])
            phase_d = FLUSH;

        state_d = {phase_d, pass2_d, slot_d, read_walks_d, write_walks_d, done_walks_d,
                   arrived_d, parity_d, uncorrectable_d, flushed_d};
    end

    // Outputs from the voted state
    assign read_walk_valid  = phase_q == RUN && read_walks_q != walks;
    assign write_walk_valid = phase_q == RUN && write_walks_q != walks;
    assign walk_slot        = slot_q;
    assign walk_range       = pass2_q;
    assign read_walk_index  = read_walks_q[L-1:0];
    assign write_walk_index = write_walks_q[L-1:0];
    assign flush            = phase_q == FLUSH;
    assign accept           = !flush;
    assign substitute       = !pass2_q;
    assign arrived          = arrived_q;

    // verilator lint_off UNUSED
    wire unused = &{1'b0, message_in[25:2]};
    // verilator lint_on UNUSED

endmodule

`default_nettype wire
