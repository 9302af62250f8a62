// ---------------------------------------------------------------------------
// mem_pass_next.v : pass 1 and 2 walks, next state from voted state
// ---------------------------------------------------------------------------
`default_nettype none

module mem_pass_next #(
    parameter LOG2N      = 12,
    parameter STATE_BITS = 4 * LOG2N + 26
) (
    input  wire [STATE_BITS-1:0] state_q,
    output reg  [STATE_BITS-1:0] state_d,
    input  wire [STATE_BITS-1:0] own_q,

    input  wire             message_in_valid,
    input  wire [31:0]      message_in,
    output reg              message_out_valid,
    output reg  [31:0]      message_out,
    input  wire             message_out_ready,

    // Controller ports, registered both ways
    output wire [2*LOG2N+5:0] link,
    input  wire             read_accept,
    input  wire             write_accept,
    input  wire             read_idle,
    input  wire             write_idle,
    input  wire             write_done,
    input  wire             write_credit,
    input  wire             pushed,
    output wire             credit_ok,

    output wire [1:0]       walk_slot,
    output wire             flush,
    input  wire             arrival,
    input  wire             buffer_hold,
    input  wire             parity_event,
    input  wire             uncorrectable_event,
    output wire             accept_words,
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
    wire         parity_q, uncorrectable_q;
    wire         read_request_q, write_request_q, read_accept_q, write_accept_q;
    wire         read_idle_q, write_idle_q, read_low_q, write_low_q, flush_q;
    wire [4:0]   used_q;
    wire         full_q, done_q, credit_q;

    assign {phase_q, pass2_q, slot_q, read_walks_q, write_walks_q, done_walks_q,
            arrived_q, parity_q, uncorrectable_q, read_request_q, write_request_q,
            read_accept_q, write_accept_q, read_idle_q, write_idle_q, read_low_q, write_low_q,
            flush_q, used_q, full_q, done_q, credit_q} = state_q;

    reg [1:0]   phase_d;
    reg         pass2_d;
    reg [1:0]   slot_d;
    reg [L:0]   read_walks_d, write_walks_d, done_walks_d;
    reg [L-2:0] arrived_d;
    reg         parity_d, uncorrectable_d;
    reg         read_request_d, write_request_d, read_low_d, write_low_d;
    reg [4:0]   used_d;
    reg         full_d;

    wire [L:0] walks = pass2_q ? PAIRS : COLUMNS;

    // A request is out for walk read_walks_q (write_walks_q) from the start
    // of the pass until the last walk. It has been taken when the accept
    // toggle is back level with it.
    wire [4:0] used_more = used_q + 5'd1;
    wire [4:0] used_less = used_q - 5'd1;

    wire read_pending  = read_request_q != read_accept_q;
    wire write_pending = write_request_q != write_accept_q;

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
        read_request_d  = read_request_q;
        write_request_d = write_request_q;
        read_low_d      = 1'b0;
        write_low_d     = 1'b0;

        message_out_valid = 1'b0;
        message_out       = {OUT_WRITES_DONE, slot_q, 22'd0, uncorrectable_q, parity_q,
                             pass2_q, !pass2_q};

        case (phase_q)
            RUN: begin
                if (read_walks_q != walks && !read_pending) begin
                    read_walks_d   = read_walks_q + 1'b1;
                    read_request_d = read_request_q ^ (read_walks_q != walks - 1'b1);
                end
                if (write_walks_q != walks && !write_pending) begin
                    write_walks_d   = write_walks_q + 1'b1;
                    write_request_d = write_request_q ^ (write_walks_q != walks - 1'b1);
                end
                if (done_q)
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

            // Each port's idle is taken only after it was seen low during
            // this flush, so it answers this flush
            FLUSH: begin
                read_low_d  = read_low_q || !read_idle_q;
                write_low_d = write_low_q || !write_idle_q;
                if (read_low_q && read_idle_q && write_low_q && write_idle_q
                    && !read_pending && !write_pending && !buffer_hold)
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
            read_request_d  = !read_request_q;
            write_request_d = !write_request_q;
        end

        if (message_in_valid && message_in[31:28] == IN_RESET_SEEN && !message_in[0])
            phase_d = FLUSH;

        // Write queue credits, all back once the flush has emptied the queue.
        // The count takes the registered push, so the push a cycle before
        // is not in it yet, and full is set one push ahead of the count of
        // 16 that it guards.
        if (phase_q == FLUSH) begin
            used_d = 5'd0;
            full_d = 1'b0;
        end else begin
            if (pushed && !credit_q)
                used_d = used_more;
            else if (!pushed && credit_q)
                used_d = used_less;
            else
                used_d = used_q;
            full_d = used_q[4] || used_q == 5'd15 || (used_q == 5'd14 && pushed);
        end

        state_d = {phase_d, pass2_d, slot_d, read_walks_d, write_walks_d, done_walks_d,
                   arrived_d, parity_d, uncorrectable_d, read_request_d, write_request_d,
                   read_accept, write_accept, read_idle, write_idle, read_low_d, write_low_d,
                   phase_d == FLUSH, used_d, full_d, write_done, write_credit};
    end

    // The copy's own registers go to the controller and to the mover, which
    // vote them
    wire [1:0]   own_phase, own_slot;
    wire         own_pass2;
    wire [L:0]   own_read_walks, own_write_walks, own_done_walks;
    wire [L-2:0] own_arrived;
    wire         own_parity, own_uncorrectable, own_read_request, own_write_request;
    wire         own_read_accept, own_write_accept, own_read_idle, own_write_idle;
    wire         own_read_low, own_write_low, own_flush;
    wire [4:0]   own_used;
    wire         own_full, own_done, own_credit;

    assign {own_phase, own_pass2, own_slot, own_read_walks, own_write_walks, own_done_walks,
            own_arrived, own_parity, own_uncorrectable, own_read_request, own_write_request,
            own_read_accept, own_write_accept, own_read_idle, own_write_idle, own_read_low,
            own_write_low, own_flush, own_used, own_full, own_done, own_credit} = own_q;

    assign link = {own_read_request, own_write_request, own_flush, own_slot, own_pass2,
                   own_read_walks[L-1:0], own_write_walks[L-1:0]};

    // The flush and full bits are registered decodes of the phase and the
    // count, so the push and the read gate take no decode after the vote
    assign walk_slot    = own_slot;
    assign flush        = own_flush;
    assign accept_words = !own_flush;
    assign substitute   = !own_pass2;
    assign arrived      = own_arrived;
    assign credit_ok    = !own_full;

    // verilator lint_off UNUSED
    wire unused = &{1'b0, message_in[25:2], flush_q, full_q, own_phase, own_read_walks[L],
                    own_write_walks[L], own_done_walks, own_parity, own_uncorrectable,
                    own_read_accept, own_write_accept, own_read_idle, own_write_idle, own_read_low,
                    own_write_low, own_used, own_done, own_credit};
    // verilator lint_on UNUSED

endmodule

`default_nettype wire
