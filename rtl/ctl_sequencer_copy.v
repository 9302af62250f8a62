// ---------------------------------------------------------------------------
// ctl_sequencer_copy.v : block sequencer, one voted copy
// ---------------------------------------------------------------------------
`default_nettype none

(* keep_hierarchy *)
module ctl_sequencer_copy #(
    parameter LOG2N       = 12,
    parameter STATE_WIDTH = 77
) (
    input  wire                   clk,
    input  wire                   rst,
    input  wire                   rst_table,

    input  wire [STATE_WIDTH-1:0] peer_b,
    input  wire [STATE_WIDTH-1:0] peer_c,
    output reg  [STATE_WIDTH-1:0] state,
    input  wire [55:0]            peer_head_b,
    input  wire [55:0]            peer_head_c,
    output wire [55:0]            head,
    input  wire                   peer_table_b,
    input  wire                   peer_table_c,
    output reg                    table_kept,

    // Messages from and to the sdram side
    input  wire                   sdram_head_valid,
    input  wire [31:0]            sdram_head_data,
    input  wire                   sdram_head_parity_error,
    input  wire                   sdram_head_held,
    output wire                   sdram_in_take,
    output wire                   sdram_out_valid,
    output reg  [31:0]            sdram_out_data,
    input  wire                   sdram_out_ready,
    input  wire                   sdram_out_held,

    // Messages from and to the register file
    input  wire                   ctrl_in_valid,
    input  wire [31:0]            ctrl_in_data,
    input  wire                   ctrl_in_parity_error,
    input  wire                   ctrl_in_held,
    input  wire                   ctrl_in_peer_reset,
    output wire                   ctrl_in_take,
    output wire                   ctrl_out_valid,
    output reg  [31:0]            ctrl_out_data,
    input  wire                   ctrl_out_ready,
    input  wire                   ctrl_out_held,

    // Passes 1 and 2
    output reg                    pass_start,
    output reg  [1:0]             pass_number,
    output reg  [1:0]             pass_read_set,
    output reg  [1:0]             pass_write_set,
    output reg  [7:0]             pass_read_max,
    input  wire                   pass_done,
    input  wire [7:0]             pass_write_max,
    input  wire                   pass_parity,
    input  wire                   pass_saturated,
    input  wire                   pass_uncorrectable,
    output wire                   pass_done_take,

    // Pass 3
    output reg                    drain_start,
    output wire [1:0]             drain_set,
    output wire [7:0]             drain_max,
    output wire [4:0]             drain_shift,
    output wire [15:0]            drain_take,
    output wire [15:0]            drain_block,
    output wire [5:0]             drain_flags,
    input  wire                   drain_done,
    output wire                   drain_done_take,

    // Outcome of a block at the output link
    input  wire                   output_end,
    input  wire                   output_end_lost,
    input  wire [15:0]            output_end_block,
    input  wire [5:0]             output_end_flags,
    output wire                   output_end_take,

    output wire                   abandon,

    // SLOT_CLOSE taken, with its count of placed lines
    output reg                    close_taken,
    output reg  [12:0]            close_lines,

    // Take-table word staging, outside the copies
    output reg  [2:0]             table_capture,
    output reg                    table_write,
    input  wire                   table_stage_good,
    input  wire                   table_stage_settled,
    input  wire                   table_ready
);

    localparam TABLE_WORDS = 2601 + (1 << LOG2N);

    // Slot states
    localparam [2:0] FREE   = 3'd0;
    localparam [2:0] INGEST = 3'd1;
    localparam [2:0] READY  = 3'd2;
    localparam [2:0] PASS1  = 3'd3;
    localparam [2:0] PASS2  = 3'd4;
    localparam [2:0] DRAIN  = 3'd5;
    localparam [2:0] WAIT   = 3'd6;

    // Crossing to the sdram side
    localparam [2:0] LINK_START   = 3'd0;
    localparam [2:0] LINK_WAIT    = 3'd1;
    localparam [2:0] LINK_RUN     = 3'd2;
    localparam [2:0] LINK_ABANDON = 3'd3;
    localparam [2:0] LINK_PEER    = 3'd4;

    // Messages from the sdram side
    localparam [3:0] SLOT_OPEN    = 4'd1;
    localparam [3:0] SLOT_CLOSE   = 4'd2;
    localparam [3:0] WRITES_DONE  = 4'd3;
    localparam [3:0] DRAIN_DONE   = 4'd4;
    localparam [3:0] RESET_SEEN   = 4'd5;
    localparam [3:0] CONTINUATION = 4'd15;

    // Messages to the sdram side
    localparam [3:0] START_PASS  = 4'd1;
    localparam [3:0] START_DRAIN = 4'd2;
    localparam [3:0] SLOT_FREE   = 4'd3;
    localparam [3:0] RESET_NOTE  = 4'd4;
    localparam [3:0] SETTINGS    = 4'd5;

    // Messages from the register file
    localparam [3:0] TABLE_BEGIN  = 4'd1;
    localparam [3:0] TABLE_WORD   = 4'd2;
    localparam [3:0] TABLE_COMMIT = 4'd3;
    localparam [3:0] NEW_SETTINGS = 4'd4;

    localparam [2:0] CTRL_IDLE       = 3'd0;
    localparam [2:0] CTRL_TABLE_HIGH = 3'd1;
    localparam [2:0] CTRL_TABLE_MID  = 3'd2;
    localparam [2:0] CTRL_TABLE_LOW  = 3'd3;
    localparam [2:0] CTRL_SHIFT      = 3'd4;
    localparam [2:0] CTRL_PERIOD     = 3'd5;

    // Messages to the register file
    localparam [3:0] STATUS    = 4'd1;
    localparam [3:0] BLOCK_END = 4'd2;
    localparam [3:0] REFUSED   = 4'd3;
    localparam [3:0] ERROR     = 4'd4;

    // Record ring: four slot records and the settings. A record carries the
    // opening order of its block modulo four, which is enough because at
    // most four blocks exist.
    localparam       ENTRIES       = 5;
    localparam       RECORD        = 56;
    localparam [2:0] SETTINGS_ENTRY = 3'd4;

    // =======================================================================
    // Voted state
    // =======================================================================
    wire [STATE_WIDTH-1:0] voted = (state & peer_b) | (peer_b & peer_c) | (state & peer_c);

    // Takes and writes leave registered, one cycle after the decision
    wire        sdram_take_pending;
    wire        ctrl_take_pending;
    wire        pass_take_pending;
    wire        drain_take_pending;
    wire        output_take_pending;
    wire        sdram_write_pending;
    wire        ctrl_write_pending;

    wire [11:0] slot_state;
    wire [1:0]  open_sequence;
    wire [1:0]  pass_sequence;
    wire [1:0]  pass_slot;
    wire [1:0]  read_set;
    wire [1:0]  write_set;
    wire        engine_done;
    wire        writes_done;
    wire [2:0]  set_busy;
    wire        drain_busy;
    wire [1:0]  drain_slot;
    wire [1:0]  drain_set_held;
    wire        drain_memory_done;
    wire        drain_engine_done;
    wire        open_pending;
    wire [1:0]  open_slot;
    wire [2:0]  link_state;
    wire [2:0]  abandon_index;
    wire        sdram_dirty;
    wire        sdram_step;
    wire        table_valid;
    wire        table_clean;
    wire [2:0]  ctrl_step;
    wire [1:0]  error_pending;
    wire [1:0]  errors_seen;
    wire        refusal_seen;
    wire [1:0]  refused_pending;
    wire        status_dirty;
    wire        abandon_flag;
    wire [5:0]  phase;
    wire [4:0]  position;

    // TABLE_VALID as kept through a core reset. Only the board reset clears
    // it, because the take table's RAM outlives a reset of the core alone.
    wire kept_valid = (table_kept & peer_table_b) | (peer_table_b & peer_table_c) |
                      (table_kept & peer_table_c);

    assign {sdram_take_pending, ctrl_take_pending, pass_take_pending, drain_take_pending,
            output_take_pending, sdram_write_pending, ctrl_write_pending,
            slot_state, open_sequence, pass_sequence, pass_slot, read_set, write_set, engine_done,
            writes_done, set_busy, drain_busy, drain_slot, drain_set_held,
            drain_memory_done, drain_engine_done, open_pending, open_slot, link_state,
            abandon_index, sdram_dirty, sdram_step, table_valid, table_clean, ctrl_step,
            error_pending, errors_seen, refusal_seen, refused_pending, status_dirty, abandon_flag,
            phase, position} = voted;

    assign {sdram_in_take, ctrl_in_take, pass_done_take, drain_done_take, output_end_take,
            sdram_out_valid, ctrl_out_valid} = state[STATE_WIDTH-1 -: 7];

    // =======================================================================
    // Record ring
    // =======================================================================
    // Records change a few times per block, so they circulate and are voted
    // and rewritten as they pass the head. An action on a record waits for
    // it, and for its phase, at most 30 cycles.
    reg  [ENTRIES*RECORD-1:0] ring;
    assign head = ring[RECORD-1:0];

    wire [RECORD-1:0] record = (head & peer_head_b) | (peer_head_b & peer_head_c) |
                               (head & peer_head_c);

    wire [15:0] record_block  = record[15:0];
    wire [15:0] record_take   = record[31:16];
    wire [4:0]  record_shift  = record[36:32];
    wire [5:0]  record_flags  = record[42:37];
    wire [1:0]  record_set    = record[44:43];
    wire        record_reject = record[45];
    wire [7:0]  record_max    = record[53:46];
    wire [1:0]  record_order  = record[55:54];

    // The settings entry
    wire [15:0] setting_take   = record[15:0];
    wire [4:0]  setting_shift  = record[20:16];
    wire        setting_enable = record[21];
    wire [15:0] setting_period = record[37:22];

    // The ring position and the phase are one-hot, so a compare is one bit
    wire at_settings = position[SETTINGS_ENTRY];

    reg  [RECORD-1:0] record_next;

    always @(posedge clk or posedge rst) begin
        if (rst)
            ring <= {ENTRIES*RECORD{1'b0}};
        else
            ring <= {record_next, ring[ENTRIES*RECORD-1:RECORD]};
    end

    // =======================================================================
    // Views of the slot table
    // =======================================================================
    function [2:0] state_of(input [11:0] states, input [1:0] slot);
        state_of = states[slot*3 +: 3];
    endfunction

    reg        any_ingest;
    reg        all_free;
    reg        pass_stage_busy;
    reg [11:0] reported_states;

    always @(*) begin : views
        integer slot;
        any_ingest      = 1'b0;
        all_free        = 1'b1;
        pass_stage_busy = 1'b0;
        for (slot = 0; slot < 4; slot = slot + 1) begin
            if (slot_state[slot*3 +: 3] == INGEST)
                any_ingest = 1'b1;
            if (slot_state[slot*3 +: 3] != FREE)
                all_free = 1'b0;
            if (slot_state[slot*3 +: 3] == PASS1 || slot_state[slot*3 +: 3] == PASS2 ||
                slot_state[slot*3 +: 3] == WAIT)
                pass_stage_busy = 1'b1;
            reported_states[slot*3 +: 3] = slot_state[slot*3 +: 3] == WAIT ?
                                           PASS2 : slot_state[slot*3 +: 3];
        end
    end

    // The slot at the head of the ring
    wire [1:0] head_slot  = {position[3] | position[2], position[3] | position[1]};
    wire [2:0] head_state = position[SETTINGS_ENTRY] ? FREE : state_of(slot_state, head_slot);

    // Lowest free exponent set
    wire       set_free = ~&set_busy;
    wire [1:0] free_set = ~set_busy[0] ? 2'd0 : ~set_busy[1] ? 2'd1 : 2'd2;

    wire [2:0] pass_state = state_of(slot_state, pass_slot);

    function at_slot(input [4:0] where, input [1:0] slot);
        at_slot = where[{1'b0, slot}];
    endfunction

    // =======================================================================
    // Inputs
    // =======================================================================
    // The head of the sdram message FIFO sits far from the copies, so each
    // copy registers it. A word stays at the head for two more cycles after
    // its take is decided, and it is masked then, so it is never taken twice.
    // The mask of the second cycle is this copy's own take decision, taken
    // into the same register, so the valid that the decision reads is a
    // flip-flop of the copy and not a vote across the copies. A flip of it
    // misleads this copy for one cycle, which the vote masks.
    reg        sdram_in_valid;
    reg [31:0] sdram_in_data;
    reg        sdram_in_parity_error;
    reg        sdram_in_held;
    reg        sdram_take_next;

    always @(posedge clk or posedge rst)
        if (rst) begin
            sdram_in_valid        <= 1'b0;
            sdram_in_data         <= 32'd0;
            sdram_in_parity_error <= 1'b0;
            sdram_in_held         <= 1'b1;
        end else begin
            sdram_in_valid        <= sdram_head_valid & ~sdram_take_pending & ~sdram_take_next;
            sdram_in_data         <= sdram_head_data;
            sdram_in_parity_error <= sdram_head_parity_error;
            sdram_in_held         <= sdram_head_held;
        end

    // The held and peer-reset flags of the other queues also come from
    // across the die and feed the slot-state carry chain, so they are
    // registered here as well. Held then rises and falls a cycle late, which
    // the handshake allows because its own latency is not fixed.
    reg sdram_out_held_seen;
    reg ctrl_in_held_seen;
    reg ctrl_out_held_seen;
    reg ctrl_in_peer_reset_seen;

    always @(posedge clk or posedge rst)
        if (rst) begin
            sdram_out_held_seen     <= 1'b1;
            ctrl_in_held_seen       <= 1'b1;
            ctrl_out_held_seen      <= 1'b1;
            ctrl_in_peer_reset_seen <= 1'b0;
        end else begin
            sdram_out_held_seen     <= sdram_out_held;
            ctrl_in_held_seen       <= ctrl_in_held;
            ctrl_out_held_seen      <= ctrl_out_held;
            ctrl_in_peer_reset_seen <= ctrl_in_peer_reset;
        end

    // Ready is registered too, and it must not count a write that is on its
    // way or that the queue took in the cycle before. Both are masked as the
    // flag is loaded, by the voted write and by the copy's own write
    // decision, like the head valid. The queue's own ready is low in the
    // cycle after a write, so a third cycle needs no mask. Ready is seen a
    // cycle late together with held, so a write decided in the cycle that
    // held rises lands in the held queue and is dropped, as one decided a
    // cycle earlier already could be.
    reg sdram_ready;
    reg ctrl_ready;
    reg sdram_write_next;
    reg ctrl_write_next;

    always @(posedge clk or posedge rst)
        if (rst) begin
            sdram_ready <= 1'b0;
            ctrl_ready  <= 1'b0;
        end else begin
            sdram_ready <= sdram_out_ready & ~sdram_write_pending & ~sdram_write_next;
            ctrl_ready  <= ctrl_out_ready & ~ctrl_write_pending & ~ctrl_write_next;
        end

    // The ctrl head is registered in the same way, because the ctrl to core
    // FIFO is shared by the three copies and sits as far from them
    reg        ctrl_valid;
    reg [31:0] ctrl_in_word;
    reg        ctrl_in_word_error;
    reg        ctrl_take_next;

    always @(posedge clk or posedge rst)
        if (rst) begin
            ctrl_valid         <= 1'b0;
            ctrl_in_word       <= 32'd0;
            ctrl_in_word_error <= 1'b0;
        end else begin
            ctrl_valid         <= ctrl_in_valid & ~ctrl_take_pending & ~ctrl_take_next;
            ctrl_in_word       <= ctrl_in_data;
            ctrl_in_word_error <= ctrl_in_parity_error;
        end

    // The reports are seen directly, and for one cycle after their take,
    // which leaves registered, they still show the old word
    wire pass_report   = pass_done & ~pass_take_pending;
    wire drain_report  = drain_done & ~drain_take_pending;
    wire output_report = output_end & ~output_take_pending;


    // =======================================================================
    // Message fields
    // =======================================================================
    wire [3:0]  sdram_type       = sdram_in_data[31:28];
    wire [1:0]  sdram_slot       = sdram_in_data[27:26];
    wire [20:0] sdram_payload    = sdram_in_data[20:0];
    wire        sdram_unused     = ^sdram_in_data[25:21];
    wire [2:0]  sdram_slot_state = state_of(slot_state, sdram_slot);

    // The slot field is not used between ctrl and core
    wire [3:0]  ctrl_type    = ctrl_in_word[31:28];
    wire [16:0] ctrl_payload = ctrl_in_word[16:0];
    wire        ctrl_unused  = ^ctrl_in_word[27:17];

    wire sdram_held = sdram_in_held | sdram_out_held_seen;

    wire message_good  = sdram_in_valid & ~sdram_in_parity_error;
    wire reset_seen    = message_good & sdram_type == RESET_SEEN;
    wire first_reset   = reset_seen & ~sdram_payload[0];

    // Background reports and settings go first, so the block lane waits on
    // them and not the other way round, which keeps the decision shallow.
    // A report for a register file in reset is dropped.
    wire report_owed = ~ctrl_out_held_seen &
                       (error_pending != 2'd0 || refused_pending != 2'd0 || status_dirty);
    wire report_due  = ctrl_ready & report_owed;
    wire settings_wanted = at_settings & (sdram_step | (sdram_dirty & ctrl_step != CTRL_SHIFT &
                                                        ctrl_step != CTRL_PERIOD));
    wire settings_due    = link_state == LINK_RUN & ~sdram_held & ~first_reset & sdram_ready &
                           settings_wanted;

    wire can_tell_ctrl  = (ctrl_ready & ~report_due) | ctrl_out_held_seen;
    wire can_tell_sdram = sdram_ready & ~sdram_out_held_seen & ~sdram_step & ~settings_due;

    // =======================================================================
    // Requests of the block lane
    // =======================================================================
    // Every action is requested in parallel from the voted state and the
    // inputs, and one grant is taken by fixed priority, so the decision stays
    // a few levels deep.
    wire link_start    = link_state == LINK_START;
    wire link_wait     = link_state == LINK_WAIT;
    wire link_abandon  = link_state == LINK_ABANDON;
    wire link_peer     = link_state == LINK_PEER;
    wire link_run      = link_state == LINK_RUN;

    // Crossing restart, one link state each
    wire start_note    = link_start & ~sdram_held & sdram_ready;
    wire wait_again    = link_wait & sdram_held;
    wire wait_bad      = link_wait & ~sdram_held & sdram_in_valid & ~reset_seen;
    wire wait_done     = link_wait & ~sdram_held & reset_seen & sdram_payload[0];
    wire wait_answer   = link_wait & ~sdram_held & first_reset & can_tell_sdram;
    wire abandon_end   = link_abandon & abandon_index[2];
    wire abandon_slot_free = state_of(slot_state, abandon_index[1:0]) == FREE;
    wire abandon_skip  = link_abandon & ~abandon_index[2] & abandon_slot_free;
    wire abandon_tell  = link_abandon & ~abandon_index[2] & ~abandon_slot_free &
                         at_slot(position, abandon_index[1:0]) & can_tell_ctrl;
    // The registered abandon reaches core_glue two cycles after the scan
    // ends, so the answer waits out the cycle of abandon_flag. Otherwise a
    // report that the abandon clears would still be seen in LINK_RUN.
    wire peer_bad      = link_peer & ~abandon_flag & ~sdram_held & sdram_in_valid & ~first_reset;
    wire peer_answer   = link_peer & ~abandon_flag & ~sdram_held & first_reset & can_tell_sdram;
    wire run_reset     = link_run & (sdram_held | first_reset);
    wire run           = link_run & ~run_reset;

    // Messages from the sdram side
    wire at_message_slot = at_slot(position, sdram_slot);
    wire open_ok      = sdram_slot_state == FREE && !any_ingest;
    wire close_ok     = sdram_slot_state == INGEST;
    wire writes_ok    = pass_stage_busy && pass_slot == sdram_slot && !writes_done &&
                        ((sdram_payload[1:0] == 2'd1 && pass_state == PASS1) ||
                         (sdram_payload[1:0] == 2'd2 && pass_state == PASS2));
    wire drain_ok     = drain_busy && drain_slot == sdram_slot && !drain_memory_done &&
                        sdram_slot_state == DRAIN;
    wire is_open      = sdram_type == SLOT_OPEN;
    wire is_close     = sdram_type == SLOT_CLOSE;
    wire is_writes    = sdram_type == WRITES_DONE;
    wire is_drain     = sdram_type == DRAIN_DONE;

    wire run_message  = run & phase[0];
    wire m_parity     = run_message & sdram_in_valid & sdram_in_parity_error;
    wire m_normal     = run_message & message_good & ~open_pending;
    wire m_block_bad  = run_message & message_good & open_pending & sdram_type != CONTINUATION;
    wire m_block      = run_message & message_good & open_pending &
                        sdram_type == CONTINUATION & at_slot(position, open_slot);
    wire m_open       = m_normal & is_open & open_ok & at_message_slot;
    wire m_close      = m_normal & is_close & close_ok & at_message_slot & ~record_reject;
    wire m_reject     = m_normal & is_close & close_ok & at_message_slot & record_reject &
                        can_tell_ctrl & can_tell_sdram;
    wire m_writes     = m_normal & is_writes & writes_ok;
    wire m_drain      = m_normal & is_drain & drain_ok & can_tell_sdram;
    wire m_unexpected = m_parity | m_normal & ((is_open & ~open_ok) | (is_close & ~close_ok) |
                                               (is_writes & ~writes_ok) | (is_drain & ~drain_ok) |
                                               ~(is_open | is_close | is_writes | is_drain));

    // Pass engines and output
    wire pass_ok      = pass_stage_busy & ~engine_done & (pass_state == PASS1 | pass_state == PASS2);
    wire e_pass_bad   = run & pass_report & ~pass_ok;
    wire e_pass       = run & pass_report & pass_ok & at_slot(position, pass_slot);
    wire e_drain      = run & drain_report;
    wire drain_engine_ok = drain_busy & ~drain_engine_done;
    wire e_output     = run & output_report & can_tell_ctrl;

    // Scheduling
    wire pass_finished = pass_stage_busy & engine_done & writes_done & at_slot(position, pass_slot);
    wire s_pass2      = run & pass_finished & pass_state == PASS1 & set_free & can_tell_sdram;
    wire s_wait       = run & pass_finished & pass_state != PASS1;

    // One block at a time waits for the drain, so it is the oldest
    wire s_drain      = run & ~drain_busy & head_state == WAIT & can_tell_sdram;
    wire s_pass1      = run & ~pass_stage_busy & head_state == READY &
                        record_order == pass_sequence & set_free & can_tell_sdram;

    // Each kind of action has its own phase of six, so no two compete and
    // no priority chain is needed. Six and the five ring entries are
    // coprime, so every record meets every phase within 30 cycles. The
    // scheduling requests exclude one another by slot state.
    wire g_pass_bad    = e_pass_bad & phase[1];
    wire g_pass        = e_pass & phase[1];
    wire g_drain       = e_drain & phase[2];
    wire g_output      = e_output & phase[3];
    wire g_pass2       = s_pass2 & phase[4];
    wire g_wait        = s_wait & phase[4];
    wire g_drain_start = s_drain & phase[4];
    wire g_pass1       = s_pass1 & phase[4];

    wire told_sdram = start_note | wait_answer | peer_answer | m_reject | m_drain |
                      g_pass2 | g_drain_start | g_pass1;
    wire told_ctrl  = abandon_tell | m_reject | g_output;

    wire block_error = wait_bad | peer_bad | m_unexpected | m_block_bad | g_pass_bad |
                       (g_drain & ~drain_engine_ok);

    // =======================================================================
    // Next state
    // =======================================================================
    reg [11:0] slot_state_next;
    reg [1:0]  open_sequence_next;
    reg [1:0]  pass_sequence_next;
    reg [1:0]  pass_slot_next;
    reg [1:0]  read_set_next;
    reg [1:0]  write_set_next;
    reg        engine_done_next;
    reg        writes_done_next;
    reg [2:0]  set_busy_next;
    reg        drain_busy_next;
    reg [1:0]  drain_slot_next;
    reg [1:0]  drain_set_next;
    reg        drain_memory_done_next;
    reg        drain_engine_done_next;
    reg        open_pending_next;
    reg [1:0]  open_slot_next;
    reg [2:0]  link_state_next;
    reg [2:0]  abandon_index_next;
    reg        sdram_dirty_next;
    reg        sdram_step_next;
    reg        table_valid_next;
    reg        table_clean_next;
    reg [2:0]  ctrl_step_next;
    reg [1:0]  error_pending_next;
    reg [1:0]  refused_pending_next;
    reg        status_dirty_next;
    reg        abandon_next;

    task set_slot_state(input [1:0] slot, input [2:0] value);
        slot_state_next[slot*3 +: 3] = value;
    endtask

    reg        ctrl_error;
    reg        refusal;
    reg        settings_sent;
    reg [2:0]  table_capture_next;
    reg        table_write_next;

    always @(*) begin : next_state
        slot_state_next        = slot_state;
        open_sequence_next     = open_sequence;
        pass_sequence_next     = pass_sequence;
        pass_slot_next         = pass_slot;
        read_set_next          = read_set;
        write_set_next         = write_set;
        engine_done_next       = engine_done;
        writes_done_next       = writes_done;
        set_busy_next          = set_busy;
        drain_busy_next        = drain_busy & ~(drain_memory_done & drain_engine_done);
        drain_slot_next        = drain_slot;
        drain_set_next         = drain_set_held;
        drain_memory_done_next = drain_memory_done;
        drain_engine_done_next = drain_engine_done;
        open_pending_next      = open_pending;
        open_slot_next         = open_slot;
        link_state_next        = link_state;
        abandon_index_next     = abandon_index;
        sdram_dirty_next       = sdram_dirty;
        sdram_step_next        = sdram_step;
        table_valid_next       = kept_valid;
        table_clean_next       = table_clean;
        ctrl_step_next         = ctrl_step;
        status_dirty_next      = status_dirty;
        abandon_next           = 1'b0;
        record_next            = record;

        // ===================================================================
        // Crossing restart
        // ===================================================================
        if (start_note)
            link_state_next = LINK_WAIT;
        if (wait_again)
            link_state_next = LINK_START;
        if (wait_done | peer_answer) begin
            link_state_next  = LINK_RUN;
            sdram_dirty_next = 1'b1;
        end
        if (abandon_skip | abandon_tell)
            abandon_index_next = abandon_index + 3'd1;
        if (abandon_end) begin
            slot_state_next    = {4{FREE}};
            open_sequence_next = 2'd0;
            pass_sequence_next = 2'd0;
            set_busy_next      = 3'd0;
            engine_done_next   = 1'b0;
            writes_done_next   = 1'b0;
            drain_busy_next    = 1'b0;
            open_pending_next  = 1'b0;
            abandon_next       = 1'b1;
            link_state_next    = LINK_PEER;
        end
        if (run_reset) begin
            link_state_next    = LINK_ABANDON;
            abandon_index_next = 3'd0;
            sdram_step_next    = 1'b0;
        end

        // ===================================================================
        // Messages from the sdram side
        // ===================================================================
        if (m_block_bad)
            open_pending_next = 1'b0;

        if (m_block) begin
            open_pending_next = 1'b0;
            record_next[15:0] = sdram_payload[15:0];
        end

        if (m_open) begin
            set_slot_state(sdram_slot, INGEST);
            record_next = {open_sequence, 8'd0, ~table_valid, 2'd0, 6'd0,
                           sdram_payload[20:16], sdram_payload[15:0], 16'd0};
            open_sequence_next = open_sequence + 2'd1;
            open_pending_next  = 1'b1;
            open_slot_next     = sdram_slot;
        end

        // Overrun loses lines, so it counts as partial
        if (m_close) begin
            set_slot_state(sdram_slot, READY);
            record_next[39:37] = {sdram_payload[2:1], sdram_payload[0] | sdram_payload[3]};
        end

        // A block opened while the table was being loaded is not processed.
        // It is always the only block.
        if (m_reject) begin
            set_slot_state(sdram_slot, FREE);
            pass_sequence_next = pass_sequence + 2'd1;
        end

        if (m_writes)
            writes_done_next = 1'b1;

        if (m_drain) begin
            drain_memory_done_next = 1'b1;
            set_slot_state(sdram_slot, FREE);
        end

        // ===================================================================
        // Pass engines
        // ===================================================================
        if (g_pass) begin
            engine_done_next   = 1'b1;
            record_next[53:46] = pass_write_max;
            record_next[42:40] = record_flags[5:3] |
                                 {pass_uncorrectable, pass_saturated, pass_parity};
            // The set that pass 2 read has no reader left
            if (pass_state == PASS2)
                set_busy_next = set_busy & ~(3'd1 << read_set);
        end

        if (g_drain && drain_engine_ok) begin
            drain_engine_done_next = 1'b1;
            set_busy_next          = set_busy & ~(3'd1 << drain_set_held);
        end

        // ===================================================================
        // Scheduling
        // ===================================================================
        if (g_pass2) begin
            set_slot_state(pass_slot, PASS2);
            read_set_next    = write_set;
            write_set_next   = free_set;
            set_busy_next    = set_busy | (3'd1 << free_set);
            engine_done_next = 1'b0;
            writes_done_next = 1'b0;
        end

        if (g_wait) begin
            set_slot_state(pass_slot, WAIT);
            record_next[44:43] = write_set;
            engine_done_next   = 1'b0;
            writes_done_next   = 1'b0;
        end

        if (g_drain_start) begin
            set_slot_state(head_slot, DRAIN);
            drain_busy_next        = 1'b1;
            drain_slot_next        = head_slot;
            drain_set_next         = record_set;
            drain_memory_done_next = 1'b0;
            drain_engine_done_next = 1'b0;
        end

        if (g_pass1) begin
            set_slot_state(head_slot, PASS1);
            pass_slot_next     = head_slot;
            pass_sequence_next = pass_sequence + 2'd1;
            write_set_next     = free_set;
            set_busy_next      = set_busy | (3'd1 << free_set);
            engine_done_next   = 1'b0;
            writes_done_next   = 1'b0;
        end

        // ===================================================================
        // Register file lane
        // ===================================================================
        ctrl_take_next     = 1'b0;
        table_capture_next = 3'd0;
        table_write_next   = 1'b0;
        ctrl_error         = 1'b0;
        refusal            = 1'b0;

        if (ctrl_in_held_seen) begin
            ctrl_step_next = CTRL_IDLE;
        end else if (ctrl_valid) begin
            if (ctrl_in_word_error) begin
                ctrl_take_next = 1'b1;
                ctrl_step_next = CTRL_IDLE;
                ctrl_error     = 1'b1;
            end else if (ctrl_step != CTRL_IDLE && ctrl_type != CONTINUATION) begin
                // A broken sequence, the word is taken on its own next cycle
                ctrl_step_next = CTRL_IDLE;
                ctrl_error     = 1'b1;
            end else begin
                case (ctrl_step)
                    CTRL_TABLE_HIGH: begin
                        ctrl_take_next        = 1'b1;
                        table_capture_next[1] = 1'b1;
                        ctrl_step_next        = CTRL_TABLE_MID;
                    end

                    CTRL_TABLE_MID: begin
                        ctrl_take_next        = 1'b1;
                        table_capture_next[2] = 1'b1;
                        ctrl_step_next        = CTRL_TABLE_LOW;
                    end

                    // The staging check is registered, so the low word
                    // waits a cycle when the middle word was just captured.
                    // It also waits while core_glue holds a word, so a
                    // burst fills the crossing instead of losing words.
                    CTRL_TABLE_LOW:
                        if (table_stage_settled && table_ready) begin
                            ctrl_take_next = 1'b1;
                            ctrl_step_next = CTRL_IDLE;
                            if (all_free && table_stage_good) begin
                                table_write_next = 1'b1;
                                table_valid_next = 1'b0;
                            end else begin
                                refusal          = 1'b1;
                                table_clean_next = 1'b0;
                            end
                        end

                    CTRL_SHIFT:
                        if (at_settings && !sdram_step && !settings_due) begin
                            ctrl_take_next     = 1'b1;
                            record_next[20:16] = ctrl_payload[4:0];
                            ctrl_step_next     = CTRL_PERIOD;
                        end

                    CTRL_PERIOD:
                        if (at_settings && !sdram_step && !settings_due) begin
                            ctrl_take_next     = 1'b1;
                            record_next[37:22] = ctrl_payload[15:0];
                            sdram_dirty_next   = 1'b1;
                            ctrl_step_next     = CTRL_IDLE;
                        end

                    default:
                        case (ctrl_type)
                            TABLE_BEGIN: begin
                                ctrl_take_next = 1'b1;
                                if (all_free) begin
                                    table_valid_next = 1'b0;
                                    table_clean_next = ctrl_payload[12:0] == 13'd0;
                                end else begin
                                    refusal          = 1'b1;
                                    table_clean_next = 1'b0;
                                end
                            end

                            TABLE_WORD: begin
                                ctrl_take_next        = 1'b1;
                                table_capture_next[0] = 1'b1;
                                ctrl_step_next        = CTRL_TABLE_HIGH;
                            end

                            TABLE_COMMIT: begin
                                ctrl_take_next = 1'b1;
                                if (all_free && table_clean &&
                                    ctrl_payload[12:0] == TABLE_WORDS[12:0])
                                    table_valid_next = 1'b1;
                                else
                                    refusal = 1'b1;
                            end

                            NEW_SETTINGS:
                                if (at_settings && !sdram_step && !settings_due) begin
                                    ctrl_take_next    = 1'b1;
                                    record_next[15:0] = ctrl_payload[15:0];
                                    record_next[21]   = ctrl_payload[16];
                                    ctrl_step_next    = CTRL_SHIFT;
                                end

                            default: begin
                                ctrl_take_next = 1'b1;
                                ctrl_error     = 1'b1;
                            end
                        endcase
                endcase
            end
        end

        // ===================================================================
        // Background messages
        // ===================================================================
        // SETTINGS and its continuation go out on two passes of the settings
        // entry. Neither is sent while new settings are arriving, so the
        // sdram side gets one snapshot.
        settings_sent = settings_due;
        if (settings_sent) begin
            sdram_step_next = ~sdram_step;
            if (!sdram_step)
                sdram_dirty_next = 1'b0;
        end

        // A change in this cycle goes out with the next SETTINGS and STATUS
        if (table_valid_next != table_valid)
            sdram_dirty_next = 1'b1;

        // Held reports wait for a register file in reset to return
        error_pending_next   = error_pending;
        refused_pending_next = refused_pending;
        if (report_due) begin
            if (error_pending != 2'd0)
                error_pending_next = 2'd0;
            else if (refused_pending != 2'd0)
                refused_pending_next = 2'd0;
            else if (status_dirty)
                status_dirty_next = 1'b0;
        end

        if (m_open | m_close | m_reject | m_drain | g_pass2 | g_wait | g_drain_start | g_pass1 |
            abandon_end | table_valid_next != table_valid | ctrl_in_peer_reset_seen)
            status_dirty_next = 1'b1;

        // Errors and refusals are counted a cycle after they are seen. Counts
        // saturate at three, which the register file adds per message.
        if ({1'b0, error_pending_next} + {1'b0, errors_seen[1]} + {1'b0, errors_seen[0]} > 3'd3)
            error_pending_next = 2'd3;
        else
            error_pending_next = error_pending_next + {1'b0, errors_seen[1]} +
                                 {1'b0, errors_seen[0]};
        if (refused_pending_next != 2'd3)
            refused_pending_next = refused_pending_next + {1'b0, refusal_seen};
    end

    // =======================================================================
    // Outputs of the block lane
    // =======================================================================
    reg [31:0] sdram_data_next;
    reg [31:0] ctrl_data_next;

    always @(*) begin
        sdram_take_next = wait_bad | wait_done | wait_answer | peer_bad | peer_answer |
                          m_unexpected | m_block | m_open | m_close | m_reject | m_writes |
                          m_drain;
        pass_start      = g_pass1 | g_pass2;
        pass_number     = head_state == PASS1 ? 2'd2 : 2'd1;
        pass_read_set   = write_set;
        pass_write_set  = free_set;
        pass_read_max   = head_state == PASS1 ? record_max : 8'hF9;
        drain_start     = g_drain_start;

        sdram_write_next = told_sdram | settings_sent;
        ctrl_write_next  = ~ctrl_out_held_seen & (told_ctrl | report_due);
    end

    // The message words and the pass parameters are selected from the state
    // and the phase, not from the grants, which are deep. Where a write or
    // a start happens the selection equals that of the grant: the restart
    // notes have their own link states, the settings exclude every block
    // lane message while their entry is at the head, SLOT_FREE goes out only
    // in the message phase, and the starts of the scheduling phase exclude
    // one another by the state at the head. A report goes to the register
    // file only when no other word can, so its word is chosen by whether
    // one is owed, without the queue's ready.
    always @(*) begin
        if (link_start)
            sdram_data_next = {RESET_NOTE, 2'd0, 26'd0};
        else if (!link_run)
            sdram_data_next = {RESET_NOTE, 2'd0, 26'd1};
        else if (settings_wanted)
            sdram_data_next = sdram_step ? {CONTINUATION, 2'd0, 10'd0, setting_take} :
                                           {SETTINGS, 2'd0, 4'd0, setting_enable & table_valid,
                                            setting_shift, setting_period};
        else if (phase[0])
            sdram_data_next = {SLOT_FREE, sdram_slot, 26'd0};
        else if (head_state == PASS1)
            sdram_data_next = {START_PASS, pass_slot, 26'd2};
        else if (head_state == WAIT)
            sdram_data_next = {START_DRAIN, head_slot, 26'd0};
        else
            sdram_data_next = {START_PASS, head_slot, 26'd1};

        // Block reports meant for a register file in reset are dropped
        if (report_owed)
            ctrl_data_next = error_pending != 2'd0   ? {ERROR, 2'd0, 24'd0, error_pending} :
                             refused_pending != 2'd0 ? {REFUSED, 2'd0, 24'd0, refused_pending} :
                                                       {STATUS, 2'd0, 13'd0, table_valid,
                                                        reported_states};
        else if (link_run & phase[3])
            ctrl_data_next = {BLOCK_END, 2'd0, 3'd0, output_end_lost, output_end_flags,
                              output_end_block};
        else
            ctrl_data_next = {BLOCK_END, 2'd0, 3'd0, 1'b1, record_flags, record_block};
    end

    // Words and pulses that leave for other units are registered here and
    // voted at their consumers. They are reloaded every cycle, so an upset
    // lasts one cycle and is outvoted. The takes and write enables are part
    // of the voted state instead, because the copies mask with them.
    always @(posedge clk or posedge rst)
        if (rst) begin
            sdram_out_data <= 32'd0;
            ctrl_out_data  <= 32'd0;
            table_capture  <= 3'd0;
            table_write    <= 1'b0;
            close_taken    <= 1'b0;
            close_lines    <= 13'd0;
        end else begin
            sdram_out_data <= sdram_data_next;
            ctrl_out_data  <= ctrl_data_next;
            table_capture  <= table_capture_next;
            table_write    <= table_write_next;
            close_taken    <= sdram_take_next & message_good & sdram_type == SLOT_CLOSE;
            close_lines    <= sdram_in_data[25:13];
        end

    always @(posedge clk or posedge rst) begin
        if (rst)
            // STATUS goes out after a reset, so the register file learns the
            // slots and the table state again
            state <= {{(STATE_WIDTH-13){1'b0}}, 1'b1, 1'b0, 6'b000001, 5'b00001};
        else
            state <= {sdram_take_next, ctrl_take_next, g_pass_bad | g_pass, g_drain, g_output,
                      sdram_write_next, ctrl_write_next,
                      slot_state_next, open_sequence_next, pass_sequence_next, pass_slot_next,
                      read_set_next, write_set_next, engine_done_next, writes_done_next,
                      set_busy_next, drain_busy_next, drain_slot_next, drain_set_next,
                      drain_memory_done_next, drain_engine_done_next, open_pending_next,
                      open_slot_next, link_state_next, abandon_index_next, sdram_dirty_next,
                      sdram_step_next, table_valid_next, table_clean_next, ctrl_step_next,
                      error_pending_next, {block_error, ctrl_error}, refusal,
                      refused_pending_next, status_dirty_next,
                      abandon_next, {phase[4:0], phase[5]}, {position[3:0], position[4]}};
    end

    // The kept flag follows every change of TABLE_VALID. It holds through a
    // core reset, because the held register-file crossing brings no table
    // message then, and the flag in the state is restored from it after.
    always @(posedge clk or posedge rst_table)
        if (rst_table)
            table_kept <= 1'b0;
        else
            table_kept <= table_valid_next;

    // =======================================================================
    // Drain parameters, taken with drain_start
    // =======================================================================
    assign drain_set   = record_set;
    assign drain_max   = record_max;
    assign drain_shift = record_shift;
    assign drain_take  = record_take;
    assign drain_block = record_block;
    assign drain_flags = record_flags;

    assign abandon = abandon_flag;

endmodule

`default_nettype wire
