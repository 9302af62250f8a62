// ---------------------------------------------------------------------------
// ctl_regfile_copy.v : register file, one voted copy
// ---------------------------------------------------------------------------
`default_nettype none

(* keep_hierarchy *)
module ctl_regfile_copy #(
    parameter LOG2N       = 12,
    parameter STATE_WIDTH = 79
) (
    input  wire                   clk,
    input  wire                   rst,

    input  wire [STATE_WIDTH-1:0] peer_b,
    input  wire [STATE_WIDTH-1:0] peer_c,
    output reg  [STATE_WIDTH-1:0] state,
    input  wire [63:0]            peer_heads_b,
    input  wire [63:0]            peer_heads_c,
    output wire [63:0]            heads,

    input  wire                   write_request,
    output reg                    write_done,
    input  wire [7:0]             address,
    input  wire [31:0]            write_data,
    input  wire                   read_request,
    output reg                    read_ready,
    output reg  [31:0]            read_data,

    output wire [3:0]             count_select,
    input  wire [7:0]             count_delta,
    input  wire                   link_loss_event,
    input  wire                   link_clock_present,

    output reg                    core_valid,
    output reg  [31:0]            core_data,
    input  wire                   core_ready,
    input  wire                   core_held,
    input  wire                   core_peer_reset,

    input  wire                   status_valid,
    input  wire [31:0]            status_data,
    input  wire                   status_parity_error,
    output reg                    status_take,
    input  wire                   status_peer_reset,

    output reg                    irq_out,
    output reg                    fault_out,
    output reg  [7:0]             clock_loss_timeout_out
);

    localparam TABLE_WORDS = 2601 + (1 << LOG2N);

    // Counter ring
    localparam       COUNTERS        = 15;
    localparam [3:0] BLOCKS_DONE     = 4'd4;
    localparam [3:0] BLOCKS_LOST     = 4'd5;
    localparam [3:0] LINK_LOSSES     = 4'd6;
    localparam [3:0] UNCORRECTABLE   = 4'd11;
    localparam [3:0] REFUSED_WRITES  = 4'd13;
    localparam [3:0] SEQUENCE_ERRORS = 4'd14;

    // Register ring, one register per entry, each holding its field alone
    localparam       ENTRIES         = 7;
    localparam [2:0] OUTPUT_SHIFT    = 3'd0;
    localparam [2:0] TAKE_EXPECTED   = 3'd1;
    localparam [2:0] LINE_PERIOD     = 3'd2;
    localparam [2:0] TABLE_ADDRESS   = 3'd3;
    localparam [2:0] TABLE_DATA_LOW  = 3'd4;
    localparam [2:0] TABLE_DATA_HIGH = 3'd5;
    localparam [2:0] LAST_BLOCK      = 3'd6;

    localparam [ENTRIES*32-1:0] RING_RESET = {32'd0, 32'd0, 32'd0, 32'd0, 32'd21362, 32'd0, 32'd2};

    // Interrupt bits
    localparam INT_BLOCK_DONE    = 0;
    localparam INT_BLOCK_LOST    = 1;
    localparam INT_BLOCK_FLAGGED = 2;
    localparam INT_LINK_LOSS     = 3;
    localparam INT_REFUSED       = 4;
    localparam INT_UNCORRECTABLE = 5;
    localparam INT_IDLE          = 6;
    localparam INT_SEQUENCE      = 7;

    // Messages to the core
    localparam [3:0] TO_CORE_TABLE_BEGIN  = 4'd1;
    localparam [3:0] TO_CORE_TABLE_WORD   = 4'd2;
    localparam [3:0] TO_CORE_TABLE_COMMIT = 4'd3;
    localparam [3:0] TO_CORE_SETTINGS     = 4'd4;
    localparam [3:0] CONTINUATION         = 4'd15;

    localparam [2:0] SEND_NONE     = 3'd0;
    localparam [2:0] SEND_BEGIN    = 3'd1;
    localparam [2:0] SEND_WORD     = 3'd2;
    localparam [2:0] SEND_COMMIT   = 3'd3;
    localparam [2:0] SEND_SETTINGS = 3'd4;

    // Messages from the core
    localparam [3:0] FROM_CORE_STATUS    = 4'd1;
    localparam [3:0] FROM_CORE_BLOCK_END = 4'd2;
    localparam [3:0] FROM_CORE_REFUSED   = 4'd3;
    localparam [3:0] FROM_CORE_ERROR     = 4'd4;

    // =======================================================================
    // Voted state
    // =======================================================================
    wire [STATE_WIDTH-1:0] voted = (state & peer_b) | (peer_b & peer_c) | (state & peer_c);

    wire        enable;
    wire [7:0]  clock_loss_timeout;
    wire        load_clean;
    wire [7:0]  int_enable;
    wire [7:0]  int_status;
    wire        late_settings;
    wire        fault;
    wire [11:0] mirror_slots;
    wire        mirror_table_valid;
    wire        mirror_known;
    wire [3:0]  counter_position;
    wire [2:0]  entry_position;
    wire [3:0]  clear_sweep;
    wire [19:0] local_pending;
    wire [2:0]  send_kind;
    wire [1:0]  send_step;
    wire        settings_dirty;

    assign {enable, clock_loss_timeout, load_clean, int_enable, int_status, late_settings,
            fault, mirror_slots, mirror_table_valid, mirror_known, counter_position,
            entry_position, clear_sweep, local_pending, send_kind, send_step,
            settings_dirty} = voted;

    localparam [STATE_WIDTH-1:0] RESET_STATE = {
        1'b0, 8'd16, 1'b0, 8'd0, 8'd0, 1'b0,
        1'b0, 12'd0, 1'b0, 1'b0, 4'd0,
        3'd0, 4'd0, 20'd0, SEND_NONE, 2'd0,
        1'b1};

    wire idle  = mirror_known & (mirror_slots == 12'd0);
    wire owned = ~idle;

    // =======================================================================
    // Rings
    // =======================================================================
    // Counters and the wide registers circulate, each ring through one
    // head. A word is voted and rewritten as it passes its head, and is read
    // there only, so an upset in one copy is masked and gone within one turn
    // (15 and 5 cycles).
    reg  [COUNTERS*32-1:0] counters;
    reg  [ENTRIES*32-1:0]  entries;

    assign heads = {entries[31:0], counters[31:0]};

    // The counters take their events a cycle before the counter reaches the
    // head, so count_delta arrives registered. Both sides leave reset
    // together, and count_delta is zero in the first cycle.
    wire [3:0] counter_following = counter_position == COUNTERS - 1 ? 4'd0
                                                                     : counter_position + 4'd1;

    assign count_select = counter_following;

    wire [63:0] heads_voted = (heads & peer_heads_b) | (peer_heads_b & peer_heads_c) |
                              (heads & peer_heads_c);
    wire [31:0] counter_head = heads_voted[31:0];
    wire [31:0] entry_head   = heads_voted[63:32];

    wire at_shift   = entry_position == OUTPUT_SHIFT;
    wire at_take    = entry_position == TAKE_EXPECTED;
    wire at_period  = entry_position == LINE_PERIOD;
    wire at_address = entry_position == TABLE_ADDRESS;
    wire at_low     = entry_position == TABLE_DATA_LOW;
    wire at_high    = entry_position == TABLE_DATA_HIGH;
    wire at_last    = entry_position == LAST_BLOCK;

    // Local events of the counter at the head
    reg  [3:0] local_head;
    always @(*) begin
        case (counter_position)
            BLOCKS_DONE:     local_head = local_pending[0 +: 4];
            BLOCKS_LOST:     local_head = local_pending[4 +: 4];
            LINK_LOSSES:     local_head = local_pending[8 +: 4];
            REFUSED_WRITES:  local_head = local_pending[12 +: 4];
            SEQUENCE_ERRORS: local_head = local_pending[16 +: 4];
            default:         local_head = 4'd0;
        endcase
    end

    // A REFUSED or ERROR message waits for its counter and adds its count
    // at the head
    wire [1:0]  message_count;
    wire [8:0]  counter_step = {1'b0, count_delta} + {5'd0, local_head} + {7'd0, message_count};
    wire [32:0] counter_sum  = {1'b0, clear_sweep != 4'd0 ? 32'd0 : counter_head}
                             + {24'd0, counter_step};
    wire [31:0] counter_next = counter_sum[32] ? 32'hFFFF_FFFF : counter_sum[31:0];

    reg  [31:0] entry_next;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            counters <= {COUNTERS*32{1'b0}};
            entries  <= RING_RESET;
        end else begin
            counters <= {counter_next, counters[COUNTERS*32-1:32]};
            entries  <= {entry_next, entries[ENTRIES*32-1:32]};
        end
    end

    // =======================================================================
    // Register writes
    // =======================================================================
    wire [31:0] data = write_data;

    wire to_control    = address == 8'h01;
    wire to_shift      = address == 8'h10;
    wire to_take       = address == 8'h11;
    wire to_period     = address == 8'h12;
    wire to_timeout    = address == 8'h13;
    wire to_address    = address == 8'h20;
    wire to_low        = address == 8'h21;
    wire to_high       = address == 8'h22;
    wire to_commit     = address == 8'h23;
    wire to_int_enable = address == 8'h60;
    wire to_int_status = address == 8'h61;

    wire to_window = to_address | to_low | to_high | to_commit;

    // A ring register waits for its entry, and a setting also waits while
    // SETTINGS is on its way, so the core gets one snapshot
    wire settings_free = send_kind != SEND_SETTINGS;
    wire write_ready   = to_shift              ? at_shift & settings_free :
                         to_take               ? at_take & settings_free :
                         to_period             ? at_period & settings_free :
                         to_address | to_commit ? at_address :
                         to_low                ? at_low :
                         to_high               ? at_high :
                                                 1'b1;

    wire writing = write_request & write_ready;

    wire shift_in_range   = ~(data[4] & ~data[3]);
    wire period_in_range  = data[15:0] >= 16'd5130;
    wire timeout_in_range = data[7:0] >= 8'd8;

    // The window takes a write only while the engine is idle and the core
    // side can receive it
    wire window_open = idle & ~core_held & send_kind == SEND_NONE;
    wire commit_ok   = load_clean && entry_head == TABLE_WORDS;
    wire commit      = to_commit & data[0];

    // A commit checks the address in its entry, so it waits for it too
    wire refused_now = writing & ((to_shift & ~shift_in_range)
                                | (to_period & ~period_in_range)
                                | (to_timeout & ~timeout_in_range)
                                | (((to_window & ~to_commit) | commit) & ~window_open)
                                | (commit & window_open & ~commit_ok));

    // =======================================================================
    // Messages from the core
    // =======================================================================
    // The slot field is not used between ctrl and core
    wire [3:0]  status_type    = status_data[31:28];
    wire [22:0] status_payload = status_data[22:0];
    wire        status_unused  = ^status_data[27:23];

    // A block outcome waits for its entry, a count for its counter
    wire status_ready = status_valid &
                        (status_parity_error |
                         (status_type == FROM_CORE_BLOCK_END ? at_last :
                          status_type == FROM_CORE_REFUSED   ? counter_position == REFUSED_WRITES :
                          status_type == FROM_CORE_ERROR     ? counter_position == SEQUENCE_ERRORS :
                                                               1'b1));

    wire status_good  = status_ready & ~status_parity_error;
    wire is_status    = status_good && status_type == FROM_CORE_STATUS;
    wire is_block_end = status_good && status_type == FROM_CORE_BLOCK_END;
    wire is_refused   = status_good && status_type == FROM_CORE_REFUSED;
    wire is_error     = status_good && status_type == FROM_CORE_ERROR;
    wire is_unknown   = status_ready & ~(is_status | is_block_end | is_refused | is_error);

    assign message_count = is_refused | is_error ? status_payload[1:0] : 2'd0;

    wire block_lost_message = is_block_end &  status_payload[22];
    wire block_done_message = is_block_end & ~status_payload[22];

    // A core reset abandons every block that the mirror holds
    reg [2:0] mirror_owned;
    always @(*) begin : count_owned
        integer slot;
        mirror_owned = 3'd0;
        for (slot = 0; slot < 4; slot = slot + 1)
            if (mirror_slots[slot*3 +: 3] != 3'd0)
                mirror_owned = mirror_owned + 3'd1;
    end

    wire [2:0] core_lost = status_peer_reset && mirror_known ? mirror_owned : 3'd0;

    // =======================================================================
    // Next state
    // =======================================================================
    reg        enable_next;
    reg [7:0]  clock_loss_timeout_next;
    reg        load_clean_next;
    reg [7:0]  int_enable_next;
    reg [7:0]  int_status_next;
    reg        late_settings_next;
    reg        fault_next;
    reg        irq_next;
    reg [11:0] mirror_slots_next;
    reg        mirror_table_valid_next;
    reg        mirror_known_next;
    reg [3:0]  counter_position_next;
    reg [2:0]  entry_position_next;
    reg [3:0]  clear_sweep_next;
    reg [19:0] local_pending_next;
    reg [2:0]  send_kind_next;
    reg [1:0]  send_step_next;
    reg        settings_dirty_next;

    reg [7:0]  events;
    reg [19:0] local_events;
    reg        sent;

    always @(*) begin : next_state
        enable_next             = enable;
        clock_loss_timeout_next = clock_loss_timeout;
        load_clean_next         = load_clean;
        int_enable_next         = int_enable;
        int_status_next         = int_status;
        late_settings_next      = late_settings;
        fault_next              = fault;
        mirror_slots_next       = mirror_slots;
        mirror_table_valid_next = mirror_table_valid;
        mirror_known_next       = mirror_known;
        clear_sweep_next        = clear_sweep;
        send_kind_next          = send_kind;
        send_step_next          = send_step;
        settings_dirty_next     = settings_dirty;
        entry_next              = entry_head;
        events                  = 8'd0;
        write_done              = 1'b0;

        counter_position_next = counter_following;
        entry_position_next   = entry_position == ENTRIES - 1 ? 3'd0 : entry_position + 3'd1;
        if (clear_sweep != 4'd0)
            clear_sweep_next = clear_sweep - 4'd1;

        // ===================================================================
        // Register writes
        // ===================================================================
        if (writing) begin
            write_done = 1'b1;

            if (to_control) begin
                enable_next         = data[0];
                settings_dirty_next = 1'b1;
                if (data[1]) begin
                    clear_sweep_next   = COUNTERS;
                    int_status_next    = 8'd0;
                    late_settings_next = 1'b0;
                    fault_next         = 1'b0;
                end
            end

            if ((to_shift && shift_in_range) || to_take || (to_period && period_in_range)) begin
                entry_next          = data & {16'd0, {11{~to_shift}}, 5'h1F};
                late_settings_next  = late_settings | owned;
                settings_dirty_next = 1'b1;
            end

            if (to_timeout && timeout_in_range)
                clock_loss_timeout_next = data[7:0];

            if (to_int_enable)
                int_enable_next = data[7:0];

            if (to_int_status)
                int_status_next = int_status & ~data[7:0];

            // Take-table window
            if (to_window && !window_open && (!to_commit || commit))
                load_clean_next = 1'b0;

            if (window_open) begin
                if (to_address) begin
                    entry_next      = {19'd0, data[12:0]};
                    load_clean_next = data[12:0] == 13'd0;
                    send_kind_next  = SEND_BEGIN;
                    send_step_next  = 2'd0;
                end
                if (to_low)
                    entry_next = data;
                if (to_high) begin
                    entry_next     = {16'd0, data[15:0]};
                    send_kind_next = SEND_WORD;
                    send_step_next = 2'd0;
                end
                if (commit && commit_ok) begin
                    send_kind_next = SEND_COMMIT;
                    send_step_next = 2'd0;
                end
            end
        end

        // ===================================================================
        // Messages to the core
        // ===================================================================
        // A table word goes out as four words and the settings as three,
        // each when its entry passes. TABLE_ADDRESS moves on as the first
        // word of a table word leaves.
        core_valid = 1'b0;
        core_data  = {CONTINUATION, 12'd0, entry_head[15:0]};
        sent       = 1'b0;
        case (send_kind)
            SEND_BEGIN: begin
                core_valid = at_address;
                core_data  = {TO_CORE_TABLE_BEGIN, 12'd0, entry_head[15:0]};
                sent       = 1'b1;
            end
            SEND_COMMIT: begin
                core_valid = at_address;
                core_data  = {TO_CORE_TABLE_COMMIT, 12'd0, entry_head[15:0]};
                sent       = 1'b1;
            end
            SEND_WORD:
                case (send_step)
                    2'd0: begin
                        core_valid = at_address;
                        core_data  = {TO_CORE_TABLE_WORD, 12'd0, entry_head[15:0]};
                    end
                    2'd1:
                        core_valid = at_high;
                    2'd2: begin
                        core_valid = at_low;
                        core_data  = {CONTINUATION, 12'd0, entry_head[31:16]};
                    end
                    default: begin
                        core_valid = at_low;
                        sent       = 1'b1;
                    end
                endcase
            SEND_SETTINGS:
                case (send_step)
                    2'd0: begin
                        core_valid = at_take;
                        core_data  = {TO_CORE_SETTINGS, 11'd0, enable, entry_head[15:0]};
                    end
                    2'd1:
                        core_valid = at_shift;
                    default: begin
                        core_valid = at_period;
                        sent       = 1'b1;
                    end
                endcase
            default: ;
        endcase

        if (core_held) begin
            // The core side is in reset, so a message under way is dropped.
            // A table word lost this way spoils the load.
            if (send_kind == SEND_WORD || send_kind == SEND_BEGIN)
                load_clean_next = 1'b0;
            send_kind_next      = SEND_NONE;
            settings_dirty_next = 1'b1;
            core_valid          = 1'b0;
        end else if (core_valid && core_ready) begin
            send_step_next = send_step + 2'd1;
            if (sent)
                send_kind_next = SEND_NONE;
            if (send_kind == SEND_WORD && send_step == 2'd0)
                entry_next = {19'd0, entry_head[12:0] + 13'd1};
        end else if (send_kind == SEND_NONE && settings_dirty && !write_request) begin
            send_kind_next      = SEND_SETTINGS;
            send_step_next      = 2'd0;
            settings_dirty_next = 1'b0;
        end
        if (!core_ready)
            core_valid = 1'b0;
        if (core_peer_reset)
            settings_dirty_next = 1'b1;

        // ===================================================================
        // Messages from the core
        // ===================================================================
        if (is_status) begin
            mirror_slots_next       = status_payload[11:0];
            mirror_table_valid_next = status_payload[12];
            mirror_known_next       = 1'b1;
            if (mirror_known && !idle && status_payload[11:0] == 12'd0)
                events[INT_IDLE] = 1'b1;
        end

        if (is_block_end) begin
            entry_next = {1'b1, status_payload[22], 8'd0, status_payload[21:0]};
            if (status_payload[22])
                events[INT_BLOCK_LOST] = 1'b1;
            else begin
                events[INT_BLOCK_DONE] = 1'b1;
                if (status_payload[21:16] != 6'd0)
                    events[INT_BLOCK_FLAGGED] = 1'b1;
            end
        end

        if (is_refused)
            events[INT_REFUSED] = 1'b1;
        if (is_error | is_unknown)
            events[INT_SEQUENCE] = 1'b1;

        if (status_peer_reset) begin
            mirror_known_next = 1'b0;
            if (core_lost != 3'd0)
                events[INT_BLOCK_LOST] = 1'b1;
        end

        // ===================================================================
        // Local events
        // ===================================================================
        if (refused_now)
            events[INT_REFUSED] = 1'b1;
        if (link_loss_event)
            events[INT_LINK_LOSS] = 1'b1;
        if (counter_position == UNCORRECTABLE && count_delta != 8'd0) begin
            events[INT_UNCORRECTABLE] = 1'b1;
            fault_next                = 1'b1;
        end

        // A new event wins over a clear in the same cycle
        int_status_next = int_status_next | events;
        irq_next        = |(int_status_next & int_enable_next);

        // Local counter events wait in small sums for the ring. Messages
        // arrive at most every second cycle, so a sum holds at most 12
        // between two visits.
        local_events[0 +: 4]  = {3'd0, block_done_message};
        local_events[4 +: 4]  = {3'd0, block_lost_message} + {1'b0, core_lost};
        local_events[8 +: 4]  = {3'd0, link_loss_event};
        local_events[12 +: 4] = {3'd0, refused_now};
        local_events[16 +: 4] = {3'd0, is_unknown};

        local_pending_next = local_events;
        if (counter_position != BLOCKS_DONE)
            local_pending_next[0 +: 4] = local_pending_next[0 +: 4] + local_pending[0 +: 4];
        if (counter_position != BLOCKS_LOST)
            local_pending_next[4 +: 4] = local_pending_next[4 +: 4] + local_pending[4 +: 4];
        if (counter_position != LINK_LOSSES)
            local_pending_next[8 +: 4] = local_pending_next[8 +: 4] + local_pending[8 +: 4];
        if (counter_position != REFUSED_WRITES)
            local_pending_next[12 +: 4] = local_pending_next[12 +: 4] + local_pending[12 +: 4];
        if (counter_position != SEQUENCE_ERRORS)
            local_pending_next[16 +: 4] = local_pending_next[16 +: 4] + local_pending[16 +: 4];

        status_take = status_ready;
    end

    // Outputs registered beside the state, voted by the consumer
    // The state starts at its reset value too, because synthesis merges
    // fault_out and clock_loss_timeout_out into the state's own fields only
    // when their initial values agree.
    initial begin
        irq_out                = 1'b0;
        fault_out              = 1'b0;
        clock_loss_timeout_out = 8'd16;
        state                  = RESET_STATE;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            irq_out                <= 1'b0;
            fault_out              <= 1'b0;
            clock_loss_timeout_out <= 8'd16;
        end else begin
            irq_out                <= irq_next;
            fault_out              <= fault_next;
            clock_loss_timeout_out <= clock_loss_timeout_next;
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst)
            state <= RESET_STATE;
        else
            state <= {enable_next, clock_loss_timeout_next, load_clean_next, int_enable_next,
                      int_status_next, late_settings_next, fault_next, mirror_slots_next,
                      mirror_table_valid_next, mirror_known_next, counter_position_next,
                      entry_position_next, clear_sweep_next, local_pending_next,
                      send_kind_next, send_step_next, settings_dirty_next};
    end

    // =======================================================================
    // Register reads
    // =======================================================================
    wire [7:0] id_log2n = LOG2N;

    function [2:0] entry_of(input [7:0] register);
        case (register)
            8'h10:   entry_of = OUTPUT_SHIFT;
            8'h11:   entry_of = TAKE_EXPECTED;
            8'h12:   entry_of = LINE_PERIOD;
            8'h20:   entry_of = TABLE_ADDRESS;
            8'h21:   entry_of = TABLE_DATA_LOW;
            8'h22:   entry_of = TABLE_DATA_HIGH;
            default: entry_of = LAST_BLOCK;
        endcase
    endfunction

    always @(*) begin
        read_ready = read_request;
        read_data  = 32'd0;
        case (address)
            8'h00: read_data = {16'h4353, id_log2n, 8'h01};
            8'h01: read_data = {31'd0, enable};
            8'h02: read_data = {12'd0, mirror_slots, 3'd0, fault, late_settings,
                                   link_clock_present, mirror_table_valid, idle};
            8'h03, 8'h10, 8'h11, 8'h12, 8'h20, 8'h21, 8'h22: begin
                read_ready = read_request & entry_position == entry_of(address);
                read_data  = entry_head;
            end
            8'h13: read_data = {24'd0, clock_loss_timeout};
            8'h60: read_data = {24'd0, int_enable};
            8'h61: read_data = {24'd0, int_status};
            default:
                if (address[7:4] == 4'h4 && address[3:0] != 4'hF) begin
                    read_ready = read_request && counter_position == address[3:0];
                    read_data  = counter_head;
                end
        endcase
    end

endmodule

`default_nettype wire
