// ---------------------------------------------------------------------------
// mem_ingest_next.v : ingest slot rules, next state from voted state
// ---------------------------------------------------------------------------
`default_nettype none

module mem_ingest_next #(
    parameter LOG2N      = 12,
    parameter STATE_BITS = 494 + 6 * LOG2N,
    parameter LOOK_BITS  = 64
) (
    input  wire [STATE_BITS-1:0] state_q,
    output reg  [STATE_BITS-1:0] state_d,
    input  wire [LOOK_BITS-1:0]  look_q,
    output wire [LOOK_BITS-1:0]  look_d,

    // Staging heads, positions 0, 1 and 2
    input  wire [1:0]       lines_ready,
    input  wire [11:0]      head_line,
    input  wire [15:0]      head_take,
    input  wire [15:0]      head_block,
    input  wire [15:0]      kept_head_block,
    input  wire [11:0]      second_line,
    input  wire [15:0]      second_take,
    input  wire [15:0]      second_block,
    input  wire [11:0]      third_line,
    input  wire [15:0]      third_take,
    input  wire [15:0]      third_block,
    input  wire [2:0]       lines_held,
    input  wire             third_skipped,
    input  wire             staging_held,
    input  wire             staging_held_look,
    input  wire             staging_held_read,
    input  wire             staging_held_next,
    input  wire             link_reset_event,
    output wire             release_next,
    input  wire             line_released,
    input  wire             record_released,

    // Messages
    input  wire             message_in_valid,
    input  wire [15:0]      message_kind,
    input  wire [31:0]      message_in,
    output reg              message_out_valid,
    output wire [31:0]      message_out,
    input  wire             message_out_ready,

    // Controller ingest port, registered both ways
    output wire [LOG2N+2:0] link_d,
    input  wire             walk_accept,
    input  wire             walk_idle,
    input  wire             walk_done,
    input  wire             write_credit,
    input  wire             pushed,
    output wire             credit_ok,

    // Word path
    input  wire             room,
    input  wire             pipe_empty,
    input  wire             parity_event,
    input  wire             crc_event,
    output wire             read_issue,
    output wire [LOG2N-1:0] read_index,
    output wire [1:0]       read_halves,
    output wire [1:0]       read_source,
    output wire             read_zero,
    output wire             queue_clear,

    // Presence map
    output reg              map_write,
    output wire [LOG2N-3:0] map_address,
    output wire [15:0]      map_bits_out,

    // Events
    output reg              dropped,
    output reg              lost,
    output wire             slot_open
);

    localparam N = 1 << LOG2N;
    localparam L = LOG2N;

    // Phases, one-hot
    localparam integer IDLE       = 0;
    localparam integer STREAM     = 1;
    localparam integer DRAIN      = 2;
    localparam integer PLACE      = 3;
    localparam integer RELEASE2   = 4;
    localparam integer MAP        = 5;
    localparam integer FENCE      = 6;
    localparam integer CLOSE      = 7;
    localparam integer OPEN       = 8;
    localparam integer OPEN_BLOCK = 9;
    localparam integer GREET      = 10;
    localparam integer ANSWER     = 11;
    localparam integer FLUSH      = 12;
    localparam integer RELEASE3   = 13;
    localparam integer COUNT      = 14;
    localparam integer COUNT2     = 15;
    localparam integer OPEN_LOAD  = 16;
    localparam integer CLOSED     = 17;
    localparam integer OPEN_NEXT  = 18;
    localparam integer PHASES     = 19;

    localparam [PHASES-1:0] ONE = 1;

    // Message types, out to the sequencer and in from it
    localparam [3:0] OUT_SLOT_OPEN  = 4'd1;
    localparam [3:0] OUT_SLOT_CLOSE = 4'd2;
    localparam [3:0] OUT_RESET_SEEN = 4'd5;
    localparam [3:0] OUT_CONT       = 4'd15;
    localparam [3:0] IN_SLOT_FREE   = 4'd3;
    localparam [3:0] IN_RESET_SEEN  = 4'd4;
    localparam [3:0] IN_SETTINGS    = 4'd5;
    localparam [3:0] IN_CONT        = 4'd15;

    localparam integer MAP_COUNT    = N / 16;
    localparam [L:0]   ALL_LINES    = N;
    localparam [L-4:0] MAP_WORDS    = MAP_COUNT[L-4:0];
    localparam [4:0]   QUIET_TICKS  = 5'd17;

    // =======================================================================
    // State fields
    // =======================================================================
    // Flags {parity, overrun, crc, loss}, the partial bit is made at close
    wire [18:0]  phase_q;
    wire [2:0]   settle_q;
    wire         up_q, greet_q, answer_q;
    wire [3:0]   free_q;
    wire [15:0]  period_q;
    wire [4:0]   shift_q;
    wire         accept_q, pending_accept_q;
    wire [15:0]  take_expected_q;
    wire [3:0]   judge_accept_q;
    wire [63:0]  judge_take_q;
    wire         released_q;
    wire         pending_q;
    wire         open_q;
    wire [1:0]   slot_q;
    wire [15:0]  take_q, block_q, open_period_q;
    wire [4:0]   open_shift_q;
    wire         placed_any_q;
    wire [L-1:0] last_line_q;
    wire [L:0]   placed_q;
    wire [3:0]   flags_q;
    wire         crc_pending_q;
    wire [15:0]  tick_q;
    wire         tick_last_q;
    wire [L:0]   open_ticks_q;
    wire [4:0]   quiet_ticks_q;
    wire         open_done_q, quiet_done_q;
    wire         head_seen_q;
    wire [3:0]   held_q;
    wire [63:0]  held_block_q, held_take_q;
    wire         last_valid_q;
    wire [15:0]  last_block_q, last_take_q;
    wire         wait_valid_q;
    wire [15:0]  wait_block_q, wait_take_q;
    wire [L-2:0] pair_q;
    wire [1:0]   halves_q;
    wire [1:0]   source_q;
    wire [L:0]   issued_q;
    wire         walk_sent_q, aborted_q, issue_done_q, map_step_q;
    wire [L-4:0] map_pointer_q;
    wire [15:0]  map_bits_q;
    wire [1:0]   walks_out_q;
    wire         closing_q;
    wire [31:0]  word_q;
    wire         request_q, walk_accept_q, walk_idle_q, idle_low_q;
    wire [4:0]   used_q;
    wire         full_q, done_q, credit_q, parity_q;

    assign {phase_q, settle_q, up_q, greet_q, answer_q, free_q, period_q, shift_q, accept_q,
            pending_accept_q, take_expected_q, judge_accept_q, judge_take_q,
            released_q, pending_q, open_q, slot_q, take_q, block_q, open_period_q,
            open_shift_q, placed_any_q, last_line_q, placed_q, flags_q, crc_pending_q,
            tick_q, tick_last_q, open_ticks_q, quiet_ticks_q, open_done_q, quiet_done_q, head_seen_q, held_q, held_block_q,
            held_take_q, last_valid_q, last_block_q, last_take_q, wait_valid_q, wait_block_q, wait_take_q,
            pair_q, halves_q, source_q, issued_q, walk_sent_q, aborted_q, issue_done_q, map_step_q, map_pointer_q,
            map_bits_q, walks_out_q, closing_q, word_q, request_q, walk_accept_q, walk_idle_q,
            idle_low_q, used_q, full_q, done_q, credit_q, parity_q} = state_q;

    reg [18:0]  phase_d;
    reg [2:0]   settle_d;
    reg         up_d, greet_d, answer_d;
    reg [3:0]   free_d;
    reg [15:0]  period_d;
    reg [4:0]   shift_d;
    reg         accept_d, pending_accept_d;
    reg [15:0]  take_expected_d;
    reg [3:0]   judge_accept_d;
    reg [63:0]  judge_take_d;
    reg         pending_d;
    reg         open_d;
    reg [1:0]   slot_d;
    reg [15:0]  take_d, block_d, open_period_d;
    reg [4:0]   open_shift_d;
    reg         placed_any_d;
    reg [L-1:0] last_line_d;
    reg [L:0]   placed_d;
    reg [3:0]   flags_d;
    reg         crc_pending_d;
    reg [15:0]  tick_d;
    reg         tick_last_d;
    reg [L:0]   open_ticks_d;
    reg [4:0]   quiet_ticks_d;
    reg         open_done_d, quiet_done_d;
    reg         head_seen_d;
    reg [3:0]   held_d;
    reg [63:0]  held_block_d, held_take_d;
    reg         last_valid_d;
    reg [15:0]  last_block_d, last_take_d;
    reg         wait_valid_d;
    reg [15:0]  wait_block_d, wait_take_d;
    reg [L-2:0] pair_d;
    reg [1:0]   halves_d;
    reg [1:0]   source_d;
    reg [L:0]   issued_d;
    reg         walk_sent_d, aborted_d, issue_done_d, map_step_d;
    reg [L-4:0] map_pointer_d;
    reg [15:0]  map_bits_d;
    reg [1:0]   walks_out_d;
    reg         closing_d;
    reg [31:0]  word_d;
    reg         request_d, idle_low_d;
    reg [4:0]   used_d;
    reg         full_d;

    // =======================================================================
    // Look at the staging heads, registered in each copy
    // =======================================================================
    // The decision for the head frame is taken in two registered steps
    // ahead of its use: the comparisons with the slot table, then the
    // action. A copy uses its own registers unvoted, because an upset there
    // changes that copy's next state only, which the vote repairs. The
    // action waits three cycles after any change (settle), so it always
    // belongs to the present head and state.
    wire [15:0] head_line_wide   = {4'd0, head_line};
    wire [15:0] second_line_wide = {4'd0, second_line};
    wire [11:0] partner_line     = {head_line[11:1], 1'b1};

    // Each staged line is judged under the accept and expected take of its
    // own record (judge_accept, judge_take, one per position from the
    // head), which holds the settings in force when the line was held.
    // Position 2 shows the fourth line when the third says nothing.
    wire [15:0] head_judge   = judge_take_q[15:0];
    wire [15:0] second_judge = judge_take_q[31:16];

    wire look_present = lines_ready != 2'd0 && !staging_held_look;
    wire look_valid   = judge_accept_q[0] && head_take == head_judge && (head_line_wide >> L) == 16'd0;
    wire look_own     = open_q && head_take == take_q && head_block == block_q;
    wire look_old     = placed_any_q && head_line[L-1:0] <= last_line_q;

    // The takes of the closed, last and waiting blocks are compared with
    // the head's record a step ahead. Only a valid head is placed, opened
    // or refused, and its take equals its record's.
    wire [5:0] look_take_match;
    wire [3:0] held_take_match = look_q[61:58];
    wire       last_take_match = look_q[57];
    wire       wait_take_match = look_q[56];

    wire look_last = last_valid_q && last_take_match && kept_head_block == last_block_q;
    wire look_wait = wait_valid_q && wait_take_match && kept_head_block == wait_block_q;

    wire [3:0] look_held;
    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : held
            assign look_take_match[s+2] = held_take_q[16*s +: 16] == head_judge;
            assign look_held[s]         = held_q[s] && held_take_match[s] && held_block_q[16*s +: 16] == kept_head_block;
        end
    endgenerate

    assign look_take_match[1:0] = {last_take_q == head_judge, wait_take_q == head_judge};

    // A partner has the slot's take, so its validity needs only the slot's
    // take against the record of the line shown at position 2. The verdicts
    // of the third and the fourth record are registered a step ahead, and
    // the view that the comparisons of step one are taken from picks one,
    // because position 2 can turn from the third line to the fourth without
    // a settle. A record changes only with a message or a release, which the
    // settle outlasts.
    wire look_third_judge  = judge_accept_q[2] && take_q == judge_take_q[47:32];
    wire look_fourth_judge = judge_accept_q[3] && take_q == judge_take_q[63:48];
    wire look_slot_judge   = third_skipped ? look_q[62] : look_q[55];

    // The partner of an even line is the next valid frame of the block. A
    // frame that cannot be placed (another take, a repeat) says nothing, so
    // the line behind it is looked at instead.
    // The comparisons are registered apart and combined in step two
    wire look_second_valid = lines_ready[1] && (second_line_wide >> L) == 16'd0
                             && judge_accept_q[1] && second_take == second_judge;
    wire look_second_own   = second_take == take_q && second_block == block_q;
    wire look_second_next  = second_line == partner_line;
    wire look_second_older = second_line <= head_line;
    wire look_third_pair   = lines_ready == 2'd3
                             && third_take == take_q && third_block == block_q
                             && third_line == partner_line;

    // Step one, comparisons
    wire       head_present = look_q[15];
    wire       head_valid   = look_q[14];
    wire       head_own     = look_q[13];
    wire       head_old     = look_q[12];
    wire       head_last    = look_q[11];
    wire       head_wait    = look_q[10];
    wire [3:0] held_match   = look_q[9:6];
    wire       second_valid = look_q[50];
    wire       second_own   = look_q[49];
    wire       second_next  = look_q[4];
    wire       second_older = look_q[5];
    wire       second_pair  = second_valid && second_own && second_next;
    wire       second_later = second_valid && !(second_own && second_older);
    wire       third_pair   = look_q[3] && look_q[63];
    wire       three_lines  = look_q[2];
    wire       head_even    = look_q[1];

    wire head_held = held_match != 4'd0;

    wire partner = second_pair || (!second_later && third_pair);
    wire decided = !head_even || second_later || three_lines;

    reg [1:0] lowest_free;
    always @* begin
        casez (free_q)
            4'b???1: lowest_free = 2'd0;
            4'b??10: lowest_free = 2'd1;
            4'b?100: lowest_free = 2'd2;
            default: lowest_free = 2'd3;
        endcase
    end

    // Open for N line periods and quiet for 16. The tick is not aligned to
    // the open or to a frame, so N + 1 ticks since the open hold N whole
    // periods and 17 ticks since the last valid frame hold 16.
    wire timed_out    = open_q && open_done_q && quiet_done_q;
    wire wait_over    = wait_valid_q && quiet_done_q;
    wire lone_waiting = head_present && head_valid && head_own && !head_old && head_even && !decided;
    wire unplaceable  = !head_valid || (head_own && head_old) || (!head_own && (head_held || head_last));

    // Step two, the action, one-hot {drop, place, close, open, refuse, lost}.
    // An open or a refuse for another block reports the waiting block lost.
    wire action_lost = wait_valid_q && !head_wait;

    reg [5:0] action;
    reg [1:0] action_halves;
    reg [1:0] action_source;
    always @* begin
        action        = 6'd0;
        action_halves = 2'b01;
        action_source = 2'd0;
        if (!phase_q[IDLE] || greet_q || answer_q || pending_q) begin
            // no decision outside idle or while a message is due
        end else if (!up_q) begin
            if (head_present)
                action[5] = 1'b1;
        end else if (timed_out && lone_waiting)
            action[4] = 1'b1;
        else if (timed_out)
            action[3] = 1'b1;
        else if (wait_over)
            action[0] = 1'b1;
        else if (head_present) begin
            if (unplaceable)
                action[5] = 1'b1;
            else if (head_own) begin
                if (decided) begin
                    action[4]     = 1'b1;
                    action_halves = !head_even ? 2'b10 : partner ? 2'b11 : 2'b01;
                    action_source = !partner ? 2'd0 : second_pair ? 2'd1 : 2'd2;
                end
            end else if (open_q)
                action[3] = 1'b1;
            else if (free_q != 4'd0)
                action[2] = 1'b1;
            else
                action[1] = 1'b1;
        end
    end

    // Register layout: the verdict of the line at position 2 in 63, the
    // slot's take against the fourth line's record in 62, the kept takes
    // against the head's record in 61:56, the slot's take against the third
    // line's record in 55, the lines held in 54:51, the second line in 50:49, the
    // phase checks in 48:30, the action in 29:16, comparisons in 15:1, the
    // valid flag of the head that the action was taken for in bit 0
    wire [2:0]   pair_group = pair_q[2:0];
    wire [L-4:0] pair_word  = {1'b0, pair_q[L-2:3]};

    // Step one also holds the checks of the phases that step a counter:
    // the presence pointer against its target, the placed count against N
    // and the mask of the pair's bits. Each is read a cycle after the state
    // it was taken from, which the phases allow for.
    wire        look_map_behind = map_pointer_q != (closing_q ? MAP_WORDS : pair_word);
    wire        look_full       = placed_q == ALL_LINES;
    wire [15:0] look_mask       = {14'd0, halves_q} << {pair_group, 1'b0};

    // Lines held, one bit per position from the head: the view's count
    // less the two releases that it does not show yet, this cycle's and the
    // last. A line is seen held about two cycles after it reaches the
    // staging, and its record follows the settings in force until then.
    // The staging hold empties the staging and is taken here, so that the
    // registered hold does not reach every record bit.
    wire [3:0] held_after = {1'b0, lines_held} - {3'd0, record_released} - {3'd0, released_q};
    wire [3:0] look_held_lines = staging_held_look || held_after[3] ? 4'd0
                               : {held_after >= 4'd4, held_after >= 4'd3, held_after >= 4'd2, held_after != 4'd0};

    wire        execute    = look_q[48];
    wire        map_behind = look_q[47];
    wire        full       = look_q[46];
    wire [15:0] pair_mask  = look_q[45:30];
    wire [3:0]  held_lines = look_q[54:51];
    wire       act_wait   = look_q[29];
    wire [5:0] act        = look_q[28:23];
    wire [1:0] act_halves = look_q[22:21];
    wire [1:0] act_source = look_q[20:19];
    wire       act_lost   = look_q[18];
    wire [1:0] act_slot   = look_q[17:16];
    wire       act_valid  = look_q[0];
    wire       deciding   = !settle_q[2];

    // Whether the action will be taken in the next cycle: idle, settled and
    // nothing changing in this cycle
    wire look_execute = phase_q[IDLE] && !greet_q && !answer_q && !message_in_valid
                        && !(execute && act != 6'd0) && !settle_q[1];

    assign look_d = {look_slot_judge, look_fourth_judge, look_take_match, look_third_judge, look_held_lines, look_second_valid, look_second_own,
                     look_execute, look_map_behind, look_full, look_mask,
                     head_wait, action, action_halves, action_source, action_lost, lowest_free,
                     look_present, look_valid, look_own, look_old, look_last, look_wait, look_held,
                     look_second_older, look_second_next, look_third_pair, lines_ready == 2'd3,
                     !head_line[0], head_valid};


    wire [L-1:0] pair_first = {pair_q, 1'b0};

    wire [4:0] used_more = used_q + 5'd1;
    wire [4:0] used_less = used_q - 5'd1;

    wire walk_pending = request_q != walk_accept_q;
    wire walk_taken   = phase_q[STREAM] && !walk_sent_q && !walk_pending;
    wire [15:0]  placed_wide = {{(15-L){1'b0}}, placed_q};

    // =======================================================================
    // Next state
    // =======================================================================
    wire [1:0] message_slot = message_in[27:26];

    integer    position;
    reg        record_kept;
    reg        record_accept;
    reg [15:0] record_take;

    always @* begin
        phase_d         = phase_q;
        // The decision waits three cycles after anything changed: a phase
        // other than idle, a message or an action taken in idle
        settle_d        = (!phase_q[IDLE] || message_in_valid || (execute && act != 6'd0))
                          ? 3'b111 : {settle_q[1:0], 1'b0};
        up_d            = up_q;
        greet_d         = greet_q;
        answer_d        = answer_q;
        free_d          = free_q;
        period_d        = period_q;
        shift_d         = shift_q;
        accept_d        = accept_q;
        pending_accept_d = pending_accept_q;
        take_expected_d = take_expected_q;
        pending_d       = pending_q;
        open_d          = open_q;
        slot_d          = slot_q;
        take_d          = take_q;
        block_d         = block_q;
        open_period_d   = open_period_q;
        open_shift_d    = open_shift_q;
        placed_any_d    = placed_any_q;
        last_line_d     = last_line_q;
        placed_d        = placed_q;
        flags_d         = flags_q;
        crc_pending_d   = crc_pending_q;
        tick_d          = tick_q;
        tick_last_d     = tick_last_q;
        open_ticks_d    = open_ticks_q;
        quiet_ticks_d   = quiet_ticks_q;
        open_done_d     = open_done_q;
        quiet_done_d    = quiet_done_q;
        head_seen_d     = head_seen_q;
        held_d          = held_q;
        held_block_d    = held_block_q;
        held_take_d     = held_take_q;
        last_valid_d    = last_valid_q;
        last_block_d    = last_block_q;
        last_take_d     = last_take_q;
        wait_valid_d    = wait_valid_q;
        wait_block_d    = wait_block_q;
        wait_take_d     = wait_take_q;
        pair_d          = pair_q;
        halves_d        = halves_q;
        source_d        = source_q;
        issued_d        = issued_q;
        walk_sent_d     = walk_sent_q;
        aborted_d       = aborted_q;
        issue_done_d    = issue_done_q;
        map_step_d      = map_step_q;
        map_pointer_d   = map_pointer_q;
        map_bits_d      = map_bits_q;
        walks_out_d     = walks_out_q;
        closing_d       = closing_q;
        word_d          = word_q;
        request_d       = request_q;
        idle_low_d      = 1'b0;

        message_out_valid = 1'b0;
        map_write         = 1'b0;
        dropped           = 1'b0;
        lost              = 1'b0;

        // Line period ticks, the last count flagged a cycle ahead. The tick
        // runs on the open slot's period, which follows the register while
        // no slot is open, and is not restarted at an open.
        if (!open_q)
            open_period_d = period_q;

        if (tick_last_q) begin
            tick_d      = open_period_q;
            tick_last_d = 1'b0;
            if (open_q && !open_done_q) begin
                open_ticks_d = open_ticks_q + 1'b1;
                open_done_d  = open_ticks_q == ALL_LINES;
            end
            if (!quiet_done_q) begin
                quiet_ticks_d = quiet_ticks_q + 5'd1;
                quiet_done_d  = quiet_ticks_q == QUIET_TICKS - 5'd1;
            end
        end else begin
            tick_d      = tick_q - 16'd1;
            tick_last_d = tick_q <= 16'd2;
        end

        // A valid frame arriving at the head restarts the quiet count
        if (head_present && !head_seen_q && deciding) begin
            head_seen_d = 1'b1;
            if (act_valid) begin
                quiet_ticks_d = 5'd0;
                quiet_done_d  = 1'b0;
            end
        end

        // A link reset with no slot open concerns no block. A CRC drop then
        // most likely belongs to the next block, so it waits for its open.
        if (link_reset_event && open_q)
            flags_d[0] = 1'b1;
        if (crc_event) begin
            if (open_q)
                flags_d[1] = 1'b1;
            else if (up_q)
                crc_pending_d = 1'b1;
        end
        if (parity_q && open_q)
            flags_d[3] = 1'b1;

        // Outstanding walks, counted from the cycle the controller's accept
        // toggle is seen back level with the request
        walks_out_d = walks_out_q + {1'b0, walk_taken} - {1'b0, done_q};

        // =================================================================
        // Phases
        // =================================================================
        // The action was taken with the greeting, the answer and the
        // settings in view, so only the settle gates it here
        // The word a phase sends is made when the phase is entered
        if (phase_q[IDLE] && greet_q) begin
            word_d  = {OUT_RESET_SEEN, 28'd0};
            phase_d = (ONE << GREET);
        end else if (phase_q[IDLE] && answer_q) begin
            word_d  = {OUT_RESET_SEEN, 27'd0, 1'b1};
            phase_d = (ONE << ANSWER);
        end

        if (execute) begin
            if (act[5]) begin
                dropped      = 1'b1;
                head_seen_d  = 1'b0;
            end else if (act[4]) begin
                pair_d    = head_line[L-1:1];
                halves_d  = act_halves;
                source_d  = act_source;
                closing_d = 1'b0;
                phase_d   = (ONE << MAP);
            end else if (act[3]) begin
                closing_d = 1'b1;
                phase_d   = (ONE << MAP);
            end else if (act[2]) begin
                lost    = act_lost;
                phase_d = (ONE << OPEN_LOAD);
            end else if (act[1]) begin
                dropped      = 1'b1;
                lost         = act_lost;
                head_seen_d  = 1'b0;
                wait_valid_d = 1'b1;
                wait_block_d = head_block;
                wait_take_d  = head_take;
            end else if (act[0]) begin
                lost         = 1'b1;
                wait_valid_d = 1'b0;
            end
        end

        // Presence words up to the pair's word, or to the end at close. Each
        // word takes two cycles, so the pointer check is current.
        if (phase_q[MAP]) begin
            map_step_d = !map_step_q;
            if (!map_step_q) begin
                // the check of the pointer is being taken
            end else if (map_behind) begin
                map_write     = 1'b1;
                map_bits_d    = 16'd0;
                map_pointer_d = map_pointer_q + 1'b1;
            end else if (closing_q)
                phase_d = (ONE << FENCE);
            else begin
                issued_d     = {(L+1){1'b0}};
                issue_done_d = 1'b0;
                walk_sent_d  = 1'b0;
                request_d    = !request_q;
                aborted_d   = staging_held;
                phase_d     = (ONE << STREAM);
            end
        end

        // The walk is requested on the way into STREAM, which is not left
        // before the controller has taken it, so the pair stays put
        if (phase_q[STREAM]) begin
            if (walk_taken)
                walk_sent_d = 1'b1;
            if (read_issue) begin
                issued_d     = issued_q + 1'b1;
                issue_done_d = issued_q == ALL_LINES - 1'b1;
            end
            if (staging_held)
                aborted_d = 1'b1;
            if (issue_done_q && walk_sent_q)
                phase_d = (ONE << DRAIN);
        end

        if (phase_q[DRAIN]) begin
            if (staging_held)
                aborted_d = 1'b1;
            if (pipe_empty)
                phase_d = (ONE << PLACE);
        end

        // A pair cut by a link reset is left absent, its staging is gone.
        // A written pair is closed, because its other half could only be
        // added by writing the word again.
        if (phase_q[PLACE]) begin
            head_seen_d = 1'b0;
            if (aborted_q || staging_held)
                phase_d = (ONE << IDLE);
            else begin
                map_bits_d   = map_bits_q | pair_mask;
                last_line_d  = pair_first | {{(L-1){1'b0}}, 1'b1};
                placed_any_d = 1'b1;
                placed_d     = placed_q + {{L{1'b0}}, halves_q[0]} + {{L{1'b0}}, halves_q[1]};
                phase_d      = source_q == 2'd2 ? (ONE << RELEASE3) : source_q == 2'd1 ? (ONE << RELEASE2) : (ONE << COUNT);
            end
        end

        // The frame between the pair's lines is dropped
        if (phase_q[RELEASE3]) begin
            dropped      = !staging_held;
            phase_d      = staging_held ? (ONE << IDLE) : (ONE << RELEASE2);
        end

        if (phase_q[RELEASE2]) begin
            phase_d      = (ONE << COUNT);
        end

        // The placed count is checked a cycle after it was stepped
        if (phase_q[COUNT]) begin
            phase_d  = (ONE << COUNT2);
        end

        if (phase_q[COUNT2]) begin
            closing_d = 1'b1;
            phase_d   = full ? (ONE << MAP) : (ONE << IDLE);
        end

        if (phase_q[FENCE]) begin
            if (walks_out_q == 2'd0 && pipe_empty)
                phase_d = (ONE << CLOSE);
        end

        // The close word follows the flags until the last walk is done
        if (phase_q[FENCE]) begin
            word_d = {OUT_SLOT_CLOSE, slot_q, placed_wide[12:0], 8'd0,
                      flags_q[3], flags_q[2], flags_q[1], flags_q[0], !full};
        end

        if (phase_q[CLOSE]) begin
            message_out_valid = 1'b1;
            if (message_out_ready)
                phase_d = (ONE << CLOSED);
        end

        // The record of the closed slot is kept, the rest cleared
        if (phase_q[CLOSED]) begin
            open_d         = 1'b0;
            held_d[slot_q] = 1'b1;
            placed_any_d   = 1'b0;
            last_line_d    = {L{1'b0}};
            placed_d       = {(L+1){1'b0}};
            open_ticks_d   = {(L+1){1'b0}};
            open_done_d    = 1'b0;
            map_pointer_d  = {(L-3){1'b0}};
            last_valid_d   = 1'b1;
            last_block_d   = block_q;
            last_take_d    = take_q;
            phase_d        = (ONE << IDLE);

            // One enable per slot, so no offset is computed from slot_q
            for (position = 0; position < 4; position = position + 1)
                if (slot_q == position[1:0]) begin
                    held_block_d[16*position +: 16] = block_q;
                    held_take_d[16*position +: 16]  = take_q;
                end
        end

        // The slot found at the decision is still free, since messages only
        // free slots, and the head has not moved. A waiting block either
        // opens here or was reported lost at the decision.
        if (phase_q[OPEN_LOAD]) begin
            open_d           = 1'b1;
            slot_d           = act_slot;
            free_d[act_slot] = 1'b0;
            take_d           = head_take;
            block_d          = head_block;
            open_shift_d     = shift_q;
            flags_d          = {1'b0, act_wait, crc_pending_q, 1'b0};
            crc_pending_d    = 1'b0;
            wait_valid_d     = 1'b0;
            word_d  = {OUT_SLOT_OPEN, act_slot, 5'd0, shift_q, head_take};
            phase_d = (ONE << OPEN);
        end

        if (phase_q[OPEN]) begin
            message_out_valid = 1'b1;
            if (message_out_ready)
                phase_d = (ONE << OPEN_NEXT);
        end

        // The block number is made in a cycle of its own, after the take
        // has left, so the word does not wait on the hand-over
        if (phase_q[OPEN_NEXT]) begin
            word_d  = {OUT_CONT, slot_q, 10'd0, block_q};
            phase_d = (ONE << OPEN_BLOCK);
        end

        if (phase_q[OPEN_BLOCK]) begin
            message_out_valid = 1'b1;
            if (message_out_ready) begin
                phase_d  = (ONE << IDLE);
            end
        end

        if (phase_q[GREET]) begin
            message_out_valid = 1'b1;
            if (message_out_ready) begin
                greet_d  = 1'b0;
                phase_d  = (ONE << IDLE);
            end
        end

        if (phase_q[ANSWER]) begin
            message_out_valid = 1'b1;
            if (message_out_ready) begin
                answer_d = 1'b0;
                phase_d  = (ONE << IDLE);
            end
        end

        // The record of the slot in progress is cleared at its close, or here
        if (phase_q[FLUSH]) begin
            map_step_d    = 1'b0;
            placed_any_d  = 1'b0;
            last_line_d   = {L{1'b0}};
            placed_d      = {(L+1){1'b0}};
            open_ticks_d  = {(L+1){1'b0}};
            open_done_d   = 1'b0;
            map_pointer_d = {(L-3){1'b0}};
            map_bits_d    = 16'd0;
            walks_out_d = 2'd0;
            // The port's idle is taken only after it was seen low during
            // this flush, so it answers this flush
            idle_low_d = idle_low_q || !walk_idle_q;
            if (idle_low_q && walk_idle_q && !walk_pending)
                phase_d = (ONE << IDLE);
        end

        // A phase vector with no bit set restarts at idle
        if (phase_q == {PHASES{1'b0}})
            phase_d = (ONE << IDLE);

        // =================================================================
        // Messages from the sequencer
        // =================================================================
        // The kind of a word comes decoded, one bit per type
        if (message_in_valid)

        if (message_kind[IN_SLOT_FREE]) begin
            free_d[message_slot] = 1'b1;
            held_d[message_slot] = 1'b0;
        end

        // SETTINGS and its continuation make one snapshot, and no slot opens
        // between them. The accept and the expected take come into force
        // together with the continuation.
        if (message_kind[IN_SETTINGS]) begin
            period_d         = message_in[15:0];
            shift_d          = message_in[20:16];
            pending_accept_d = message_in[21];
            pending_d        = 1'b1;
        end

        if (message_kind[IN_CONT] && pending_q) begin
            accept_d        = pending_accept_q;
            take_expected_d = message_in[15:0];
            pending_d       = 1'b0;
        end

        // Line records
        // A record follows the settings in force until its line is seen
        // held, and moves with the line towards the head
        for (position = 0; position < 4; position = position + 1) begin
            if (position == 3) begin
                record_kept   = !record_released && held_lines[3];
                record_accept = judge_accept_q[3];
                record_take   = judge_take_q[63:48];
            end else begin
                record_kept   = record_released ? held_lines[position+1] : held_lines[position];
                record_accept = record_released ? judge_accept_q[position+1] : judge_accept_q[position];
                record_take   = record_released ? judge_take_q[16*(position+1) +: 16] : judge_take_q[16*position +: 16];
            end
            if (record_kept) begin
                judge_accept_d[position]         = record_accept;
                judge_take_d[16*position +: 16]  = record_take;
            end else begin
                judge_accept_d[position]         = accept_q;
                judge_take_d[16*position +: 16]  = take_expected_q;
            end
        end

        if (message_kind[IN_RESET_SEEN] && message_in[0] && !greet_q)
            up_d = 1'b1;

        // The core side abandoned every block, so ingest does the same
        if (message_kind[IN_RESET_SEEN] && !message_in[0]) begin
            if (open_q) begin
                last_valid_d = 1'b1;
                last_block_d = block_q;
                last_take_d  = take_q;
            end
            held_d       = 4'd0;
            open_d       = 1'b0;
            wait_valid_d = 1'b0;
            free_d       = 4'hf;
            answer_d     = 1'b1;
            head_seen_d  = 1'b0;
            phase_d      = (ONE << FLUSH);
        end

        // Write queue credits, all back once the flush has emptied the queue.
        // The count takes the registered push, so the push a cycle before
        // is not in it yet, and full is set one push ahead of the count of
        // 16 that it guards.
        if (phase_q[FLUSH]) begin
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

        state_d = {phase_d, settle_d, up_d, greet_d, answer_d, free_d, period_d, shift_d, accept_d,
                   pending_accept_d, take_expected_d, judge_accept_d, judge_take_d,
                   line_released, pending_d, open_d, slot_d, take_d, block_d, open_period_d,
                   open_shift_d, placed_any_d, last_line_d, placed_d, flags_d, crc_pending_d,
                   tick_d, tick_last_d, open_ticks_d, quiet_ticks_d, open_done_d, quiet_done_d, head_seen_d, held_d, held_block_d,
                   held_take_d, last_valid_d, last_block_d, last_take_d, wait_valid_d, wait_block_d, wait_take_d,
                   pair_d, halves_d, source_d, issued_d, walk_sent_d, aborted_d, issue_done_d, map_step_d, map_pointer_d,
                   map_bits_d, walks_out_d, closing_d, word_d, request_d, walk_accept, walk_idle,
                   idle_low_d, used_d, full_d, walk_done, write_credit, parity_event};
    end

    // The fields the controller sees, registered in each copy beside the
    // state bits they repeat
    assign link_d = {request_d, phase_d[FLUSH], slot_d, pair_d};

    // =======================================================================
    // Line release, a cycle ahead
    // =======================================================================
    // The release is registered in each copy, so it is formed here for the
    // next cycle: the idle drops from the action and execute bits going
    // into the look register, the pair's releases from the phases that
    // lead into PLACE, RELEASE3 and RELEASE2. Those are written out from
    // the voted state instead of taken from phase_d, which is the deepest
    // logic of the copy. Each term repeats a phase rule above, and
    // staging_held_next is the hold that the copy sees next cycle.
    wire core_reset    = message_kind[IN_RESET_SEEN] && !message_in[0];
    wire pair_intact   = !aborted_q && !staging_held;
    wire enter_place   = phase_q[DRAIN] && pipe_empty && pair_intact;
    wire enter_release = phase_q[PLACE] && pair_intact && (source_q == 2'd1 || source_q == 2'd2);
    wire enter_partner = phase_q[RELEASE3] && !staging_held;

    assign release_next = (look_execute && (action[5] || action[1]))
                          || (!core_reset && !staging_held_next && (enter_place || enter_release || enter_partner));

    // =======================================================================
    // Outputs from the voted state
    // =======================================================================
    assign queue_clear  = phase_q[FLUSH];
    assign credit_ok    = !full_q;
    assign read_issue   = phase_q[STREAM] && !issue_done_q && room;
    assign read_index   = issued_q[L-1:0];
    assign read_halves  = halves_q;
    assign read_source  = source_q;
    assign read_zero    = aborted_q || staging_held_read;
    assign map_address  = {slot_q, map_pointer_q[L-5:0]};
    assign map_bits_out = map_bits_q;
    assign slot_open    = open_q;
    assign message_out  = word_q;

    // verilator lint_off UNUSED
    wire unused = &{1'b0, message_in[31:28], message_in[25:22], placed_wide[15:13]};
    // verilator lint_on UNUSED

endmodule

`default_nettype wire
