// ---------------------------------------------------------------------------
// phase_seed_table.v : take table with SECDED, load, scrub, weight stream
// ---------------------------------------------------------------------------
`default_nettype none

module phase_seed_table #(
    parameter LOG2N = 12
) (
    input  wire        clk,
    input  wire        rst,

    input  wire [12:0] load_address,
    input  wire [47:0] load_data,
    input  wire        load_write,
    output wire        load_ready,

    output wire [11:0] wrap_line,
    output wire        wrap_enable,

    input  wire        seed_read,
    input  wire [10:0] seed_row,
    output reg  [63:0] seed_data,

    input  wire        en,
    input  wire        en_ahead,
    input  wire        weight_valid,
    input  wire        weight_sol,
    output reg  [16:0] weight,

    input  wire        scrub_request,
    output reg         corrected,
    output reg         uncorrectable
);

    // Row layout: {weight 2u+1, weight 2u, 64 bits of the seed stream}. Seed
    // word i fills stream bits 48i to 48i+47, so term m = 10s + t has its
    // four words in rows 3m to 3m+2.
    localparam DATA_WIDTH = 98;
    localparam WORD_WIDTH = 106;
    localparam N          = 1 << LOG2N;

    localparam [12:0] SEED_WORDS   = 13'd2600;
    localparam [12:0] WRAP_ADDRESS = 13'd2600;
    localparam [12:0] WEIGHT_BASE  = 13'd2601;
    localparam [13:0] WEIGHT_END   = 14'd2601 + N;

    // =======================================================================
    // Wrap register, triplicated
    // =======================================================================
    wire [12:0] wrap_copy_a;
    wire [12:0] wrap_copy_b;
    wire [12:0] wrap_copy_c;
    wire [12:0] wrap_voted;
    wire        wrap_write = load_write & load_ready & (load_address == WRAP_ADDRESS);
    wire [12:0] wrap_next  = wrap_write ? {load_data[15], load_data[11:0]} : wrap_voted;

    // Kept out of reset like the table itself, so a core reset alone does
    // not separate the wrap line from the seeds that belong to it
    (* keep_hierarchy *)
    phase_hold_copy #(.WIDTH(13)) u_wrap_a (.clk(clk), .d(wrap_next), .q(wrap_copy_a));

    (* keep_hierarchy *)
    phase_hold_copy #(.WIDTH(13)) u_wrap_b (.clk(clk), .d(wrap_next), .q(wrap_copy_b));

    (* keep_hierarchy *)
    phase_hold_copy #(.WIDTH(13)) u_wrap_c (.clk(clk), .d(wrap_next), .q(wrap_copy_c));

    tmr_vote #(.WIDTH(13)) u_wrap_vote (
        .a(wrap_copy_a), .b(wrap_copy_b), .c(wrap_copy_c), .y(wrap_voted)
    );

    assign wrap_line   = wrap_voted[11:0];
    assign wrap_enable = wrap_voted[12];

    // =======================================================================
    // Weight stream on port a
    // =======================================================================
    reg  [11:0] sample;
    reg  [2:0]  select [1:5];
    reg  [33:0] pair   [0:3];

    // The stream is registered on entry, so the range transform's voted
    // valid reaches no port decision. The read request of an even sample
    // is formed there and triplicated, because a flip would read a row into
    // the wrong buffer.
    wire weight_due;
    wire weight_request = weight_valid & (weight_sol | sample[0]);

    fft_tmr u_weight_due (.clk(clk), .rst(rst), .en(en), .d(weight_request), .q(weight_due));

    // The issue, en and due together, has a voted register of its own that
    // takes the enable a cycle ahead. The port decisions below then start
    // at a vote, not at the enable, whose vote fans out over the stream.
    // The enable registers leave reset on the edge where rst does, or are
    // not in reset, so the issue equals en and due in every cycle.
    wire weight_issue;

    fft_tmr u_weight_issue (
        .clk(clk), .rst(rst), .en(1'b1), .d(en_ahead & (en ? weight_request : weight_due)),
        .q(weight_issue)
    );

    // The row of sample 2u is read while 2u sits in the entry register and
    // lands in pair four cycles later, so a weight is taken when its sample
    // leaves select[5]. Four buffers keep a row until both its samples have
    // left, whatever en does, because the next read into the same buffer
    // starts only when sample 2u + 8 reaches the entry register.
    always @(posedge clk)
        if (en) begin
            sample      <= weight_sol ? 12'd0 : sample + 12'd1;
            select[1]   <= sample[2:0];
            select[2]   <= select[1];
            select[3]   <= select[2];
            select[4]   <= select[3];
            select[5]   <= select[4];
            weight      <= select[5][0] ? pair[select[5][2:1]][33:17] : pair[select[5][2:1]][16:0];
        end

    // =======================================================================
    // Load, read-modify-write on port a
    // =======================================================================
    localparam LOAD_IDLE   = 3'd0;
    localparam LOAD_READ   = 3'd1;
    localparam LOAD_WAIT   = 3'd2;
    localparam LOAD_MERGE  = 3'd3;
    localparam LOAD_SELECT = 3'd4;
    localparam LOAD_ENCODE = 3'd5;
    localparam LOAD_WRITE  = 3'd6;

    reg [47:0] held_data;
    reg [97:0] row_low;
    reg [97:0] row_high;

    // Sequencer state is voted. A false write would store a valid code word,
    // so the state and row of a load must not rest on one register.
    wire [19:0] load_control;
    wire [19:0] load_control_next;

    fft_tmr #(.WIDTH(20)) u_load_control (
        .clk(clk), .rst(rst), .en(1'b1), .d(load_control_next), .q(load_control)
    );

    wire [2:0]  load_state  = load_control[19:17];
    wire [10:0] load_row    = load_control[16:6];
    wire        second      = load_control[5];
    wire        held_half   = load_control[4];
    wire        held_weight = load_control[3];
    wire [1:0]  held_word   = load_control[2:1];
    wire        held_span   = load_control[0];

    assign load_ready = load_state == LOAD_IDLE;

    wire [11:0] weight_offset = load_address[11:0] - WEIGHT_BASE[11:0];
    wire        seed_write    = load_address < SEED_WORDS;
    wire        weight_write  = ({1'b0, load_address} >= {1'b0, WEIGHT_BASE}) &&
                                ({1'b0, load_address} < WEIGHT_END);
    wire [10:0] term          = load_address[12:2];
    wire [10:0] term_row      = term + {term[9:0], 1'b0};
    wire [1:0]  word_row      = (load_address[1:0] == 2'd3) ? 2'd2 :
                                (load_address[1:0] == 2'd2) ? 2'd1 : 2'd0;
    wire        load_start    = load_ready & load_write & (seed_write | weight_write);

    wire [97:0] read_a_data;
    wire        read_a_single;
    wire        read_a_double;
    wire [1:0]  tag_a_1;
    wire [1:0]  tag_a_2;
    wire [1:0]  tag_a_3;
    reg  [1:0]  buffer_a_1;
    reg  [1:0]  buffer_a_2;
    reg  [1:0]  buffer_a_3;

    localparam TAG_NONE   = 2'd0;
    localparam TAG_WEIGHT = 2'd1;
    localparam TAG_LOAD   = 2'd2;

    wire load_reading = load_state == LOAD_READ;
    wire load_writing = load_state == LOAD_WRITE;
    wire load_busy    = load_reading | load_writing;
    wire load_back    = (tag_a_3 == TAG_LOAD);

    // Merged seed field of the rows that a word touches
    reg [63:0] merged_low;
    reg [63:0] merged_high;

    always @(*) begin
        merged_low  = row_low[63:0];
        merged_high = row_high[63:0];
        case (held_word)
            2'd0: merged_low = {row_low[63:48], held_data};
            2'd1: begin
                merged_low  = {held_data[15:0], row_low[47:0]};
                merged_high = {row_high[63:32], held_data[47:16]};
            end
            2'd2: begin
                merged_low  = {held_data[31:0], row_low[31:0]};
                merged_high = {row_high[63:16], held_data[47:32]};
            end
            default: merged_low = {held_data, row_low[15:0]};
        endcase
    end

    reg [2:0]  state_next;
    reg [10:0] row_next;
    reg        second_next;
    reg [19:0] load_control_free;

    always @(*) begin
        state_next  = load_state;
        row_next    = load_row;
        second_next = second;

        case (load_state)
            LOAD_IDLE:
                if (load_start) begin
                    second_next = 1'b0;
                    row_next    = weight_write ? weight_offset[11:1] : term_row + {9'd0, word_row};
                    state_next  = LOAD_READ;
                end
            LOAD_READ:
                state_next = LOAD_WAIT;
            LOAD_WAIT:
                if (load_back) begin
                    if (held_span && !second) begin
                        second_next = 1'b1;
                        row_next    = load_row + 11'd1;
                        state_next  = LOAD_READ;
                    end else
                        state_next = LOAD_MERGE;
                end
            LOAD_MERGE: begin
                second_next = 1'b0;
                row_next    = load_row - {10'd0, held_span};
                state_next  = LOAD_SELECT;
            end
            LOAD_SELECT:
                state_next = LOAD_ENCODE;
            LOAD_ENCODE:
                state_next = LOAD_WRITE;
            LOAD_WRITE:
                if (held_span && !second) begin
                    second_next = 1'b1;
                    row_next    = load_row + 11'd1;
                    state_next  = LOAD_SELECT;
                end else
                    state_next = LOAD_IDLE;
            default:
                state_next = LOAD_IDLE;
        endcase

        load_control_free = {state_next, row_next, second_next,
                             load_start ? {weight_offset[0], weight_write, load_address[1:0],
                                           seed_write & (load_address[1] ^ load_address[0])}
                                        : {held_half, held_weight, held_word, held_span}};
    end

    // A load waits in READ or WRITE while the weight stream holds port a.
    // The next state is formed as if the port were free, and the weight
    // issue only picks it, so the issue drives one level of logic.
    assign load_control_next = (weight_issue & load_busy) ? load_control : load_control_free;

    always @(posedge clk) begin
        if (load_start)
            held_data <= load_data;

        if (load_state == LOAD_WAIT && load_back) begin
            if (second)
                row_high <= read_a_data;
            else
                row_low  <= read_a_data;
        end

        if (load_state == LOAD_MERGE) begin
            if (held_weight) begin
                if (held_half)
                    row_low[97:81] <= held_data[16:0];
                else
                    row_low[80:64] <= held_data[16:0];
            end else begin
                row_low[63:0]  <= merged_low;
                row_high[63:0] <= merged_high;
            end
        end
    end

    wire [WORD_WIDTH-1:0] encoded;
    reg  [DATA_WIDTH-1:0] store_row;
    reg  [WORD_WIDTH-1:0] load_word;

    secded_encode #(.DATA_WIDTH(DATA_WIDTH)) u_load_encode (
        .data(store_row), .word(encoded)
    );

    // The word is written from load_word one cycle after the command, which
    // is before the next LOAD_ENCODE can change it
    always @(posedge clk) begin
        if (load_state == LOAD_SELECT)
            store_row <= second ? row_high : row_low;
        if (load_state == LOAD_ENCODE)
            load_word <= encoded;
    end

    // =======================================================================
    // Scrubber and seed reads on port b
    // =======================================================================
    localparam SCRUB_IDLE  = 2'd0;
    localparam SCRUB_WAIT  = 2'd1;
    localparam SCRUB_WRITE = 2'd2;

    reg  [WORD_WIDTH-1:0] scrub_word;
    wire [1:0]            tag_b_1;
    wire [1:0]            tag_b_2;
    wire [1:0]            tag_b_3;

    localparam TAG_SEED  = 2'd1;
    localparam TAG_SCRUB = 2'd2;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [97:0]           read_b_data;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [WORD_WIDTH-1:0] read_b_repaired;
    wire                  read_b_single;
    wire                  read_b_double;

    wire [14:0] scrub_control;
    wire [14:0] scrub_control_next;

    fft_tmr #(.WIDTH(15)) u_scrub_control (
        .clk(clk), .rst(rst), .en(1'b1), .d(scrub_control_next), .q(scrub_control)
    );

    wire [1:0]  scrub_state   = scrub_control[14:13];
    wire        scrub_pending = scrub_control[12];
    wire        scrub_dirty   = scrub_control[11];
    wire [10:0] scrub_row     = scrub_control[10:0];

    wire [10:0] port_a_row = weight_issue ? sample[11:1] : load_row;
    wire        scrub_read = ~seed_read & scrub_pending & (scrub_state == SCRUB_IDLE);

    // Port a decisions
    wire sample_on_scrub = sample[11:1] == scrub_row;
    wire load_on_scrub   = load_row == scrub_row;
    wire write_open      = ~seed_read & (scrub_state == SCRUB_WRITE);
    wire slot_by_weight  = write_open & ~sample_on_scrub;
    wire slot_by_load    = write_open & ~(load_busy & load_on_scrub);
    wire stored_by_load  = load_writing & load_on_scrub;

    wire scrub_returned = tag_b_3 == TAG_SCRUB;

    // Every input is an argument, so simulators that schedule a function
    // call by its arguments see each change
    function [14:0] scrub_step(input [14:0] control, input slot, input row_stored, input read,
                               input returned, input single, input request);
        reg [1:0]  state;
        reg        pending;
        reg        dirty;
        reg [10:0] row;
        begin
            {state, pending, dirty, row} = control;

            // A port a write to the row from its scrub read on drops the write-back
            dirty = dirty | row_stored;

            case (control[14:13])
                SCRUB_IDLE:
                    if (read) begin
                        pending = 1'b0;
                        dirty   = row_stored;
                        state   = SCRUB_WAIT;
                    end
                SCRUB_WAIT:
                    if (returned) begin
                        if (single)
                            state = SCRUB_WRITE;
                        else begin
                            state = SCRUB_IDLE;
                            row   = row + 11'd1;
                        end
                    end
                SCRUB_WRITE:
                    if (slot) begin
                        state = SCRUB_IDLE;
                        row   = row + 11'd1;
                    end
                default:
                    state = SCRUB_IDLE;
            endcase

            if (request)
                pending = 1'b1;

            scrub_step = {state, pending, dirty, row};
        end
    endfunction

    // Both outcomes of each register are formed from registered state, and
    // the weight issue picks one just before the register
    wire scrub_save = weight_issue ? slot_by_weight & ~scrub_dirty : slot_by_load & ~scrub_dirty;

    assign scrub_control_next =
        weight_issue ? scrub_step(scrub_control, slot_by_weight, 1'b0, scrub_read, scrub_returned,
                                  read_b_single, scrub_request)
                     : scrub_step(scrub_control, slot_by_load, stored_by_load, scrub_read,
                                  scrub_returned, read_b_single, scrub_request);

    always @(posedge clk)
        if (scrub_state == SCRUB_WAIT && scrub_returned)
            scrub_word <= read_b_repaired;

    // =======================================================================
    // Table
    // =======================================================================
    wire [WORD_WIDTH-1:0] port_a_read;
    wire [WORD_WIDTH-1:0] port_b_read;

    // Both ports take their commands from registers, so the voted control
    // and the stream decisions do not drive the twelve blocks directly. Every
    // access therefore happens one cycle after its decision, on both ports
    // alike, and the collision and write-order rules above hold unchanged.
    // The port b command and its tags are triplicated and voted at the port,
    // because a flip could write a good code word to the wrong row. Only the
    // vote lies between those registers and the blocks. The port a tags are
    // triplicated too, because the weight issue that sets them is a vote.
    reg        command_a_enable;
    reg        command_a_write;
    reg [10:0] command_a_row;
    wire [1:0] command_a_tag;
    reg [1:0]  command_a_buffer;
    wire       command_b_enable;
    wire       command_b_write;
    wire [10:0] command_b_row;
    wire [1:0] command_b_tag;

    always @(posedge clk or posedge rst)
        if (rst) begin
            command_a_enable <= 1'b0;
            command_a_write  <= 1'b0;
        end else begin
            command_a_enable <= weight_issue | load_busy;
            command_a_write  <= ~weight_issue & load_writing;
        end

    fft_tmr #(.WIDTH(2), .RESET_VALUE(TAG_NONE)) u_command_a_tag (
        .clk(clk), .rst(rst), .en(1'b1),
        .d(weight_issue ? TAG_WEIGHT : load_reading ? TAG_LOAD : TAG_NONE), .q(command_a_tag)
    );

    always @(posedge clk) begin
        command_a_row    <= port_a_row;
        command_a_buffer <= sample[2:1];
    end

    fft_tmr #(.WIDTH(1 + 1 + 11 + 2), .RESET_VALUE({2'b00, 11'd0, TAG_NONE})) u_command_b (
        .clk(clk), .rst(rst), .en(1'b1),
        .d({seed_read | scrub_read | scrub_save,
            ~seed_read & scrub_save,
            seed_read ? seed_row : scrub_row,
            seed_read ? TAG_SEED : scrub_read ? TAG_SCRUB : TAG_NONE}),
        .q({command_b_enable, command_b_write, command_b_row, command_b_tag})
    );

    phase_table_ram #(.WIDTH(WORD_WIDTH), .ADDRESS_WIDTH(11)) u_ram (
        .clk          (clk),
        .a_enable     (command_a_enable),
        .a_write      (command_a_write),
        .a_address    (command_a_row),
        .a_write_data (load_word),
        .a_read_data  (port_a_read),
        .b_enable     (command_b_enable),
        .b_write      (command_b_write),
        .b_address    (command_b_row),
        .b_write_data (scrub_word),
        .b_read_data  (port_b_read)
    );

    // =======================================================================
    // Read-back and correction
    // =======================================================================
    reg [WORD_WIDTH-1:0] raw_a;
    reg [WORD_WIDTH-1:0] raw_b;

    fft_tmr #(.WIDTH(6), .RESET_VALUE({3{TAG_NONE}})) u_tag_a (
        .clk(clk), .rst(rst), .en(1'b1),
        .d({command_a_tag, tag_a_1, tag_a_2}),
        .q({tag_a_1, tag_a_2, tag_a_3})
    );

    fft_tmr #(.WIDTH(6), .RESET_VALUE({3{TAG_NONE}})) u_tag_b (
        .clk(clk), .rst(rst), .en(1'b1),
        .d({command_b_tag, tag_b_1, tag_b_2}),
        .q({tag_b_1, tag_b_2, tag_b_3})
    );

    always @(posedge clk) begin
        buffer_a_1 <= command_a_buffer;
        buffer_a_2 <= buffer_a_1;
        buffer_a_3 <= buffer_a_2;
        raw_a      <= port_a_read;
        raw_b      <= port_b_read;

        if (tag_a_3 == TAG_WEIGHT)
            pair[buffer_a_3] <= read_a_data[97:64];
        if (tag_b_3 == TAG_SEED)
            seed_data <= read_b_data[63:0];
    end

    /* verilator lint_off UNUSEDSIGNAL */
    wire [WORD_WIDTH-1:0] read_a_repaired;
    /* verilator lint_on UNUSEDSIGNAL */

    phase_secded_pipe #(.DATA_WIDTH(DATA_WIDTH)) u_check_a (
        .clk(clk), .word(raw_a), .data(read_a_data), .corrected_word(read_a_repaired),
        .single_error(read_a_single), .double_error(read_a_double)
    );

    phase_secded_pipe #(.DATA_WIDTH(DATA_WIDTH)) u_check_b (
        .clk(clk), .word(raw_b), .data(read_b_data), .corrected_word(read_b_repaired),
        .single_error(read_b_single), .double_error(read_b_double)
    );

    wire checked_a = tag_a_3 != TAG_NONE;
    wire checked_b = tag_b_3 != TAG_NONE;

    always @(posedge clk or posedge rst)
        if (rst) begin
            corrected     <= 1'b0;
            uncorrectable <= 1'b0;
        end else begin
            corrected     <= (checked_a & read_a_single) | (checked_b & read_b_single);
            uncorrectable <= (checked_a & read_a_double) | (checked_b & read_b_double);
        end

endmodule

`default_nettype wire
