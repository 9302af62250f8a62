// ---------------------------------------------------------------------------
// mem_ingest_copy.v : one copy of the ingest control state
// ---------------------------------------------------------------------------
`default_nettype none

(* keep_hierarchy *)
module mem_ingest_copy #(
    parameter LOG2N       = 12,
    parameter STATE_BITS  = 494 + 6 * LOG2N,
    parameter LOOK_BITS   = 64,
    parameter OUTPUT_BITS = 60 + 2 * LOG2N
) (
    input  wire                   clk,
    input  wire                   rst,

    input  wire [STATE_BITS-1:0]  state_0,
    input  wire [STATE_BITS-1:0]  state_1,
    input  wire [STATE_BITS-1:0]  state_2,
    output wire [STATE_BITS-1:0]  state,

    input  wire [1:0]             lines_ready,
    input  wire [11:0]            head_line,
    input  wire [15:0]            head_take,
    input  wire [15:0]            head_block,
    input  wire [11:0]            second_line,
    input  wire [15:0]            second_take,
    input  wire [15:0]            second_block,
    input  wire [11:0]            third_line,
    input  wire [15:0]            third_take,
    input  wire [15:0]            third_block,
    input  wire [2:0]             lines_held,
    input  wire                   third_skipped,
    input  wire                   staging_held,
    input  wire                   link_reset_event,
    input  wire                   message_in_valid,
    input  wire [15:0]            message_kind,
    input  wire [31:0]            message_in,
    input  wire                   message_out_ready,
    input  wire                   walk_accept,
    input  wire                   walk_idle,
    input  wire                   walk_done,
    input  wire                   write_credit,
    input  wire                   pushed,
    input  wire                   room,
    input  wire                   pipe_empty,
    input  wire                   parity_event,
    input  wire                   crc_event,

    output wire [LOG2N+2:0]       link,
    output wire [OUTPUT_BITS-1:0] outputs
);

    // After reset the sdram side greets the core and waits for its answer.
    // The fields are the phase (idle), settle, up, greet, answer, the free
    // mask, the line period and the output shift of the settings.
    localparam [STATE_BITS-1:0] STATE_RESET = {19'd1, 3'b111, 1'b0, 1'b1, 1'b0, 4'hf, 16'd21362, 5'd2,
                                               {(STATE_BITS - 50){1'b0}}};

    // Vote
    wire [STATE_BITS-1:0] voted;
    wire [STATE_BITS-1:0] next;
    wire [LOOK_BITS-1:0]  look;
    wire [LOOK_BITS-1:0]  look_next;

    tmr_vote #(
        .WIDTH (STATE_BITS)
    ) vote (
        .a (state_0),
        .b (state_1),
        .c (state_2),
        .y (voted)
    );

    // Next state
    wire             release_next;
    reg              release_line;
    wire             release_record;
    wire             message_out_valid;
    wire [31:0]      message_out;
    wire [LOG2N+2:0] link_next;
    wire             credit_ok;
    wire             read_issue;
    wire [LOG2N-1:0] read_index;
    wire [1:0]       read_halves;
    wire [1:0]       read_source;
    wire             read_zero;
    wire             queue_clear;
    wire             map_write;
    wire [LOG2N-3:0] map_address;
    wire [15:0]      map_bits;
    wire             dropped;
    wire             lost;
    wire             slot_open;

    // Staging view, registered in each copy
    // The view reaches the rules a cycle after the staging shows it. The
    // settle after a release or a phase change outlasts that cycle, so no
    // action is taken on a line that has already gone.
    reg [1:0]  view_ready;
    reg [2:0]  view_held;
    reg        view_skipped;
    reg [11:0] view_head_line;
    reg [15:0] view_head_take;
    reg [15:0] view_head_block;
    reg [11:0] view_second_line;
    reg [15:0] view_second_take;
    reg [15:0] view_second_block;
    reg [11:0] view_third_line;
    reg [15:0] view_third_take;
    reg [15:0] view_third_block;

    // Local resets of the view, the hold and the release
    wire [2:0] view_rst;

    /* verilator lint_off PINCONNECTEMPTY */
    rst_fanout fanout_view (
        .clk      (clk),
        .rst_in   ({3{rst}}),
        .rst_copy (view_rst),
        .rst      ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    always @(posedge clk or posedge view_rst[0])
        if (view_rst[0]) begin
            view_ready   <= 2'd0;
            view_held    <= 3'd0;
            view_skipped <= 1'b0;
        end else begin
            view_ready   <= lines_ready;
            view_held    <= lines_held;
            view_skipped <= third_skipped;
        end

    // The staging hold is registered here as well, in three registers for
    // the phase rules, the look step and the read. A read in its first
    // cycle is still good, because the link side writes no word before both
    // sides of the crossing have acknowledged.
    wire hold_view;
    wire hold_look;
    wire hold_read;

    lin_copy #(
        .INIT (1'b1)
    ) hold_phase_register (
        .clk (clk),
        .rst (view_rst[1]),
        .d   (staging_held),
        .q   (hold_view)
    );

    lin_copy #(
        .INIT (1'b1)
    ) hold_look_register (
        .clk (clk),
        .rst (view_rst[1]),
        .d   (staging_held),
        .q   (hold_look)
    );

    lin_copy #(
        .INIT (1'b1)
    ) hold_read_register (
        .clk (clk),
        .rst (view_rst[1]),
        .d   (staging_held),
        .q   (hold_read)
    );

    // Head block for the kept-block comparisons
    wire [15:0] view_kept_block;

    lin_copy #(
        .WIDTH (16),
        .RESET (0)
    ) kept_block_register (
        .clk (clk),
        .rst (1'b0),
        .d   (head_block),
        .q   (view_kept_block)
    );

    always @(posedge clk) begin
        view_head_line    <= head_line;
        view_head_take    <= head_take;
        view_head_block   <= head_block;
        view_second_line  <= second_line;
        view_second_take  <= second_take;
        view_second_block <= second_block;
        view_third_line   <= third_line;
        view_third_take   <= third_take;
        view_third_block  <= third_block;
    end

    mem_ingest_next #(
        .LOG2N      (LOG2N),
        .STATE_BITS (STATE_BITS),
        .LOOK_BITS  (LOOK_BITS)
    ) rules (
        .state_q           (voted),
        .state_d           (next),
        .look_q            (look),
        .look_d            (look_next),
        .lines_ready       (view_ready),
        .head_line         (view_head_line),
        .head_take         (view_head_take),
        .head_block        (view_head_block),
        .kept_head_block   (view_kept_block),
        .second_line       (view_second_line),
        .second_take       (view_second_take),
        .second_block      (view_second_block),
        .third_line        (view_third_line),
        .third_take        (view_third_take),
        .third_block       (view_third_block),
        .lines_held        (view_held),
        .third_skipped     (view_skipped),
        .staging_held      (hold_view),
        .staging_held_look (hold_look),
        .staging_held_read (hold_read),
        .staging_held_next (staging_held),
        .link_reset_event  (link_reset_event),
        .release_next      (release_next),
        .line_released     (release_line),
        .record_released   (release_record),
        .message_in_valid  (message_in_valid),
        .message_kind      (message_kind),
        .message_in        (message_in),
        .message_out_valid (message_out_valid),
        .message_out       (message_out),
        .message_out_ready (message_out_ready),
        .link_d            (link_next),
        .walk_accept       (walk_accept),
        .walk_idle         (walk_idle),
        .walk_done         (walk_done),
        .write_credit      (write_credit),
        .pushed            (pushed),
        .credit_ok         (credit_ok),
        .room              (room),
        .pipe_empty        (pipe_empty),
        .parity_event      (parity_event),
        .crc_event         (crc_event),
        .read_issue        (read_issue),
        .read_index        (read_index),
        .read_halves       (read_halves),
        .read_source       (read_source),
        .read_zero         (read_zero),
        .queue_clear       (queue_clear),
        .map_write         (map_write),
        .map_address       (map_address),
        .map_bits_out      (map_bits),
        .dropped           (dropped),
        .lost              (lost),
        .slot_open         (slot_open)
    );

    assign outputs = {release_line, message_out_valid, message_out, credit_ok, read_issue, read_index,
                      read_halves, read_source, read_zero, queue_clear, map_write, map_address,
                      map_bits, dropped, lost, slot_open};

    // State, look and link registers
    localparam HELD_BITS = STATE_BITS + LOOK_BITS + LOG2N + 3;

    mem_split_register #(
        .WIDTH       (HELD_BITS),
        .FANOUTS     (6),
        .RESET_VALUE ({{(LOG2N+3){1'b0}}, {LOOK_BITS{1'b0}}, STATE_RESET})
    ) state_register (
        .clk (clk),
        .rst (rst),
        .d   ({link_next, look_next, next}),
        .q   ({link, look, state})
    );

    always @(posedge clk or posedge view_rst[2])
        if (view_rst[2])
            release_line <= 1'b0;
        else
            release_line <= release_next;

    // Release for the line records, which take most of its load
    lin_copy release_record_register (
        .clk (clk),
        .rst (view_rst[2]),
        .d   (release_next),
        .q   (release_record)
    );

endmodule

`default_nettype wire
