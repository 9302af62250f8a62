// ---------------------------------------------------------------------------
// sdram_copy.v : one copy of the SDRAM control state
// ---------------------------------------------------------------------------
`default_nettype none

(* keep_hierarchy *)
module sdram_copy #(
    parameter LOG2N            = 12,
    parameter READ_LATENCY     = 6,
    parameter POWERUP_CYCLES   = 12500,
    parameter REFRESH_INTERVAL = 976,
    parameter T_RCD            = 3,
    parameter T_RP             = 3,
    parameter T_RAS            = 6,
    parameter T_RRD            = 2,
    parameter T_WR             = 2,
    parameter T_RFC            = 9,
    parameter T_MRD            = 2,
    parameter READ_TO_WRITE    = 5,
    parameter PASS_RUN         = 8,
    parameter STATE_BITS       = 12 * LOG2N + 240 + 3 * READ_LATENCY
) (
    input  wire                  clk,
    input  wire                  rst,

    input  wire [STATE_BITS-1:0] state_0,
    input  wire [STATE_BITS-1:0] state_1,
    input  wire [STATE_BITS-1:0] state_2,
    output wire [STATE_BITS-1:0] state,

    input  wire [12*LOG2N+59:0]  walk_copies,
    input  wire [1:0]            write_push,
    input  wire [1:0]            read_credit,

    output wire [15:0]           link,

    output wire [1:0]            write_enable,
    output wire [7:0]            write_address,
    output wire [7:0]            read_address,
    output wire [1:0]            popped,
    output wire                  write_select,

    output wire [20:0]           out
);

    localparam WALK_BITS  = 2 * LOG2N;
    localparam SCHED_BITS = 182 + 3 * READ_LATENCY;
    localparam PORT_BITS  = 4 * LOG2N + 58;
    localparam PORT_BASE  = SCHED_BITS + 4 * WALK_BITS;

    // Vote
    wire [STATE_BITS-1:0] voted;

    tmr_vote #(
        .WIDTH (STATE_BITS)
    ) vote (
        .a (state_0),
        .b (state_1),
        .c (state_2),
        .y (voted)
    );

    wire [STATE_BITS-1:0] next;
    wire [22:0]           out_next;

    // Walk requests of the three mover copies, voted here so that each
    // copy's port registers take their next value from a LUT of their own.
    // A vote shared by the copies was packed beside one of them and left
    // the other two as loose flip-flops placed far away.
    localparam WALK = LOG2N + 5;

    wire [4*WALK-1:0] walk_voted;

    tmr_vote #(
        .WIDTH (4 * WALK)
    ) vote_walk (
        .a (walk_copies[0 +: 4*WALK]),
        .b (walk_copies[4*WALK +: 4*WALK]),
        .c (walk_copies[8*WALK +: 4*WALK]),
        .y (walk_voted)
    );

    reg [3:0]         walk_request;
    reg [3:0]         flush;
    reg [7:0]         walk_slot;
    reg [3:0]         walk_range;
    reg [4*LOG2N-1:0] walk_index;
    integer           w;

    always @* begin
        for (w = 0; w < 4; w = w + 1)
            {walk_request[w], flush[w], walk_slot[2*w +: 2], walk_range[w],
             walk_index[LOG2N*w +: LOG2N]} = walk_voted[WALK*w +: WALK];
    end

    // =======================================================================
    // Port registers
    // =======================================================================
    // Everything the movers send is registered here first, and the walk
    // generators and the scheduler see only these registers. Each write
    // port has a 16-word queue whose pointers are kept here. The queue
    // writes a pushed word two cycles after the push register (late), so
    // the word is counted a cycle after the tail moves.
    wire [3:0]         request_q;
    wire [7:0]         slot_q;
    wire [3:0]         range_q;
    wire [4*LOG2N-1:0] index_q;
    wire [3:0]         flush_q;
    wire [3:0]         accept_q;
    wire [1:0]         push_q;
    wire [1:0]         credit_q;
    wire [7:0]         head_q;
    wire [7:0]         tail_q;
    wire [9:0]         count_q;
    wire [1:0]         filled_q;
    wire [1:0]         late_q;

    assign {request_q, slot_q, range_q, index_q, flush_q, accept_q, push_q, credit_q,
            head_q, tail_q, count_q, filled_q, late_q} = voted[PORT_BASE +: PORT_BITS];

    // Walk address generators
    wire [3:0]  walk_ready;
    wire [3:0]  offer_valid;
    wire [7:0]  offer_bank;
    wire [51:0] offer_row;
    wire [3:0]  offer_range;
    wire [19:0] offer_fixed;
    wire [3:0]  offer_last;
    wire [3:0]  take;

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : walk
            sdram_walk #(
                .LOG2N (LOG2N)
            ) generator (
                .state_q     (voted[SCHED_BITS + p*WALK_BITS +: WALK_BITS]),
                .state_d     (next[SCHED_BITS + p*WALK_BITS +: WALK_BITS]),
                .walk_valid  (request_q[p] != accept_q[p]),
                .walk_ready  (walk_ready[p]),
                .walk_slot   (slot_q[2*p +: 2]),
                .walk_range  (range_q[p]),
                .walk_index  (index_q[LOG2N*p +: LOG2N]),
                .flush       (flush_q[p]),
                .offer_valid (offer_valid[p]),
                .offer_bank  (offer_bank[2*p +: 2]),
                .offer_row   (offer_row[13*p +: 13]),
                .offer_range (offer_range[p]),
                .offer_fixed (offer_fixed[5*p +: 5]),
                .offer_last  (offer_last[p]),
                .take        (take[p])
            );
        end
    endgenerate

    // Command scheduler
    wire [1:0] write_valid = filled_q;
    wire [1:0] write_ready;
    wire [1:0] read_valid;
    wire [1:0] read_last;
    wire [3:0] engaged;
    wire       write_select_d;

    sdram_sched #(
        .READ_LATENCY     (READ_LATENCY),
        .POWERUP_CYCLES   (POWERUP_CYCLES),
        .REFRESH_INTERVAL (REFRESH_INTERVAL),
        .T_RCD            (T_RCD),
        .T_RP             (T_RP),
        .T_RAS            (T_RAS),
        .T_RRD            (T_RRD),
        .T_WR             (T_WR),
        .T_RFC            (T_RFC),
        .T_MRD            (T_MRD),
        .READ_TO_WRITE    (READ_TO_WRITE),
        .PASS_RUN         (PASS_RUN)
    ) scheduler (
        .state_q        (voted[SCHED_BITS-1:0]),
        .state_d        (next[SCHED_BITS-1:0]),
        .offer_valid    (offer_valid),
        .offer_bank     (offer_bank),
        .offer_row      (offer_row),
        .offer_range    (offer_range),
        .offer_fixed    (offer_fixed),
        .offer_last     (offer_last),
        .take           (take),
        .write_valid    (write_valid),
        .write_ready    (write_ready),
        .read_credit    (credit_q),
        .flush          (flush_q),
        .read_valid     (read_valid),
        .read_last      (read_last),
        .engaged        (engaged),
        .write_select_d (write_select_d),
        .out_d          (out_next)
    );

    wire [3:0] idle = ~offer_valid & ~engaged;

    // =======================================================================
    // Port next state
    // =======================================================================
    // The accept toggle follows the request whenever the generator is free
    // to load it or the port is flushed, so a request is taken exactly once
    // and a flush cancels one that has not been taken.
    wire [3:0] accept_d;

    generate
        for (p = 0; p < 4; p = p + 1) begin : accept
            assign accept_d[p] = (walk_ready[p] || flush_q[p]) ? request_q[p] : accept_q[p];
        end
    endgenerate

    // Write queues, cleared while their port is flushed. The pop comes late
    // from the scheduler, so it only selects between pointers made ahead,
    // and the not-empty flag is registered from the old count.
    wire [1:0] write_flush = {flush_q[3], flush_q[0]};
    wire [1:0] pop         = write_ready & write_valid & ~write_flush;
    wire [1:0] push        = push_q & ~write_flush;

    reg [7:0] head_d;
    reg [7:0] tail_d;
    reg [9:0] count_d;
    reg [1:0] filled_d;
    reg [3:0] head_more;
    reg [3:0] tail_more;
    reg [4:0] count_more;
    reg [4:0] count_less;
    integer   q;

    always @* begin
        for (q = 0; q < 2; q = q + 1) begin
            head_more  = head_q[4*q +: 4] + 4'd1;
            tail_more  = tail_q[4*q +: 4] + 4'd1;
            count_more = count_q[5*q +: 5] + 5'd1;
            count_less = count_q[5*q +: 5] - 5'd1;

            head_d[4*q +: 4]  = pop[q] ? head_more : head_q[4*q +: 4];
            tail_d[4*q +: 4]  = push[q] ? tail_more : tail_q[4*q +: 4];
            count_d[5*q +: 5] = (late_q[q] && !pop[q]) ? count_more
                              : (!late_q[q] && pop[q]) ? count_less : count_q[5*q +: 5];
            filled_d[q]       = late_q[q] || count_q[5*q+1 +: 4] != 4'd0 || (count_q[5*q] && !pop[q]);
            if (write_flush[q]) begin
                head_d[4*q +: 4]  = 4'd0;
                tail_d[4*q +: 4]  = 4'd0;
                count_d[5*q +: 5] = 5'd0;
                filled_d[q]       = 1'b0;
            end
        end
    end

    assign next[PORT_BASE +: PORT_BITS] = {walk_request, walk_slot, walk_range, walk_index, flush,
                                           accept_d, write_push, read_credit, head_d, tail_d, count_d,
                                           filled_d, push};

    // The queue pointers leave from this copy's own registers, because the
    // queue votes the three copies anyway and a second vote here would
    // lengthen the read of the LUT RAM. The write enable is a register of
    // its own, loaded with the next cycle's push.
    reg [1:0] queue_push;

    assign write_enable  = queue_push;
    assign write_address = state[PORT_BASE + 14 +: 8];
    assign read_address  = state[PORT_BASE + 22 +: 8];
    assign popped        = pop;

    // =======================================================================
    // Registered outputs to the movers
    // =======================================================================
    // Per port {accept, idle, done, valid or credit}. Idle is reported only
    // while the port's flush is seen, so an idle from before the flush never
    // reaches the mover as the answer to it. Write done is taken from the
    // command register a cycle late, beside the parity check of its word.
    reg  [22:0] command;
    reg         select_out;
    reg  [1:0]  write_done;
    reg  [3:0]  idle_out;
    reg  [1:0]  read_valid_out;
    reg  [1:0]  read_last_out;
    reg  [1:0]  credit_out;
    wire [3:0]  own_accept = state[PORT_BASE + 34 +: 4];

    // =======================================================================
    // Local resets
    // =======================================================================
    // The copy's reset is registered again inside the copy, in eighteen
    // leaves that each clear a group of about twenty registers, so the
    // placer can put every leaf beside its group and no reset net spans the
    // copy. The leaves sit in separate instances because synthesis merges
    // equal registers of one module even when they are marked keep. They
    // assert at once and release a cycle after rst, as one stage did.
    localparam WALK_STATE      = 4 * WALK_BITS;
    localparam SCHEDULE_LEAVES = 9;

    wire [17:0] leaf;

    genvar g;
    generate
        for (g = 0; g < 6; g = g + 1) begin : local_reset
            /* verilator lint_off PINCONNECTEMPTY */
            rst_fanout fanout (
                .clk      (clk),
                .rst_in   ({3{rst}}),
                .rst_copy (leaf[3*g +: 3]),
                .rst      ()
            );
            /* verilator lint_on PINCONNECTEMPTY */
        end
    endgenerate

    // Scheduler state, nine groups
    wire [SCHED_BITS-1:0] schedule_state;

    generate
        for (g = 0; g < SCHEDULE_LEAVES; g = g + 1) begin : schedule_part
            localparam LOW  = g * SCHED_BITS / SCHEDULE_LEAVES;
            localparam HIGH = (g + 1) * SCHED_BITS / SCHEDULE_LEAVES;

            reg [HIGH-LOW-1:0] part;

            always @(posedge clk or posedge leaf[g])
                if (leaf[g])
                    part <= {(HIGH - LOW){1'b0}};
                else
                    part <= next[LOW +: HIGH - LOW];

            assign schedule_state[LOW +: HIGH - LOW] = part;
        end
    endgenerate

    // Walk state, one group per generator
    wire [WALK_STATE-1:0] walk_state;

    generate
        for (g = 0; g < 4; g = g + 1) begin : walk_part
            reg [WALK_BITS-1:0] part;

            always @(posedge clk or posedge leaf[SCHEDULE_LEAVES + g])
                if (leaf[SCHEDULE_LEAVES + g])
                    part <= {WALK_BITS{1'b0}};
                else
                    part <= next[SCHED_BITS + g*WALK_BITS +: WALK_BITS];

            assign walk_state[g*WALK_BITS +: WALK_BITS] = part;
        end
    endgenerate

    // Command and port outputs
    always @(posedge clk or posedge leaf[13])
        if (leaf[13]) begin
            command    <= 23'd0;
            select_out <= 1'b0;
            queue_push <= 2'b00;
        end else begin
            command    <= out_next;
            select_out <= write_select_d;
            queue_push <= write_push & ~{flush[3], flush[0]};
        end

    always @(posedge clk or posedge leaf[14]) begin
        if (leaf[14]) begin
            write_done     <= 2'd0;
            idle_out       <= 4'd0;
            read_valid_out <= 2'd0;
            read_last_out  <= 2'd0;
            credit_out     <= 2'd0;
        end else begin
            write_done     <= command[22:21];
            idle_out       <= idle & flush_q;
            read_valid_out <= read_valid;
            read_last_out  <= read_last;
            credit_out     <= pop;
        end
    end

    // Port registers. The slot, range and index of a walk follow the
    // movers' outputs every cycle and are used only behind a request
    // toggle, so they take no reset.
    wire [PORT_BITS-1:0] port_state;
    wire [PORT_BITS-1:0] port_next = next[PORT_BASE +: PORT_BITS];
    reg  [21:0]          queue_low;
    reg  [19:0]          queue_high;
    reg  [4*LOG2N+11:0]  walk_words;
    reg  [3:0]           request_toggles;

    always @(posedge clk or posedge leaf[15])
        if (leaf[15])
            queue_low <= 22'd0;
        else
            queue_low <= port_next[21:0];

    always @(posedge clk or posedge leaf[16])
        if (leaf[16])
            queue_high <= 20'd0;
        else
            queue_high <= port_next[41:22];

    always @(posedge clk)
        walk_words <= port_next[42 +: 4*LOG2N+12];

    always @(posedge clk or posedge leaf[17])
        if (leaf[17])
            request_toggles <= 4'd0;
        else
            request_toggles <= port_next[PORT_BITS-1 -: 4];

    assign port_state = {request_toggles, walk_words, queue_high, queue_low};

    assign state = {port_state, walk_state, schedule_state};

    assign out          = command[20:0];
    assign write_select = select_out;
    assign link = {own_accept[3], idle_out[3], write_done[1],    credit_out[1],
                   own_accept[2], idle_out[2], read_last_out[1], read_valid_out[1],
                   own_accept[1], idle_out[1], read_last_out[0], read_valid_out[0],
                   own_accept[0], idle_out[0], write_done[0],    credit_out[0]};

endmodule

`default_nettype wire
