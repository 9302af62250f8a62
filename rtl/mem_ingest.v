// ---------------------------------------------------------------------------
// mem_ingest.v : input lines to range-walk pair writes
// ---------------------------------------------------------------------------
`default_nettype none

module mem_ingest #(
    parameter LOG2N = 12
) (
    input  wire               clk,
    input  wire [2:0]         rst_stage,

    // Input staging, sdram side
    input  wire [1:0]         lines_ready,
    input  wire [35:0]        ready_line,
    input  wire [47:0]        ready_take,
    input  wire [47:0]        ready_block,
    input  wire [2:0]         lines_held,
    input  wire               third_skipped,
    output wire [LOG2N-1:0]   read_index,
    input  wire [95:0]        read_data,
    input  wire [2:0]         read_parity_error,
    output wire               line_release,
    input  wire               staging_held,
    input  wire               link_reset_event,
    input  wire [15:0]        crc_errors_gray,

    // Messages, one copy of the queue's head for each copy
    input  wire [2:0]         message_in_valid,
    input  wire [95:0]        message_in,
    output wire               message_out_valid,
    output wire [31:0]        message_out,
    input  wire               message_out_ready,

    // Controller ingest port, one field per copy on each side
    output wire [2:0]         request,
    output wire [5:0]         walk_slot,
    output wire [2:0]         walk_range,
    output wire [3*LOG2N-1:0] walk_index,
    output wire [2:0]         flush,
    input  wire [2:0]         accept,
    input  wire [2:0]         idle,
    input  wire [2:0]         done,
    output wire [2:0]         write_push,
    output reg  [65:0]        write_word,
    input  wire [2:0]         write_credit,
    input  wire               write_word_error,

    // Presence map
    output wire               map_write,
    output wire [LOG2N-3:0]   map_address,
    output wire [15:0]        map_bits,

    // Events
    output wire               frame_dropped,
    output wire               block_lost,
    output reg                parity_error
);

    localparam STATE_BITS  = 494 + 6 * LOG2N;
    localparam LOOK_BITS   = 64;
    localparam OUTPUT_BITS = 60 + 2 * LOG2N;

    // =======================================================================
    // Controller answers, voted here
    // =======================================================================
    wire [3:0] answer_copy [0:2];
    wire [3:0] answer;

    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : answers
            assign answer_copy[k] = {accept[k], idle[k], done[k], write_credit[k]};
        end
    endgenerate

    tmr_vote #(
        .WIDTH (4)
    ) vote_answer (
        .a (answer_copy[0]),
        .b (answer_copy[1]),
        .c (answer_copy[2]),
        .y (answer)
    );

    // =======================================================================
    // Triplicated control
    // =======================================================================
    wire [STATE_BITS-1:0]  state   [0:2];
    wire [OUTPUT_BITS-1:0] outputs [0:2];
    wire [OUTPUT_BITS-1:0] voted;

    wire room;
    wire pipe_empty;
    reg  crc_event;
    wire push;

    generate
        for (k = 0; k < 3; k = k + 1) begin : copy
            wire [LOG2N+2:0] link;
            wire             port_rst;

            /* verilator lint_off PINCONNECTEMPTY */
            rst_fanout fanout_port (
                .clk      (clk),
                .rst_in   ({3{rst_stage[k]}}),
                .rst_copy (),
                .rst      (port_rst)
            );
            /* verilator lint_on PINCONNECTEMPTY */

            // Message, registered and decoded in each copy, one bit per type
            reg        message_valid;
            reg [15:0] message_kind;
            reg [31:0] message_word;

            always @(posedge clk or posedge port_rst)
                if (port_rst) begin
                    message_valid <= 1'b0;
                    message_kind  <= 16'd0;
                end else begin
                    message_valid <= message_in_valid[k];
                    message_kind  <= message_in_valid[k] ? 16'd1 << message_in[32*k+28 +: 4] : 16'd0;
                end

            always @(posedge clk)
                message_word <= message_in[32*k +: 32];

            mem_ingest_copy #(
                .LOG2N       (LOG2N),
                .STATE_BITS  (STATE_BITS),
                .LOOK_BITS   (LOOK_BITS),
                .OUTPUT_BITS (OUTPUT_BITS)
            ) control (
                .clk               (clk),
                .rst               (rst_stage[k]),
                .state_0           (state[0]),
                .state_1           (state[1]),
                .state_2           (state[2]),
                .state             (state[k]),
                .lines_ready       (lines_ready),
                .head_line         (ready_line[11:0]),
                .head_take         (ready_take[15:0]),
                .head_block        (ready_block[15:0]),
                .second_line       (ready_line[23:12]),
                .second_take       (ready_take[31:16]),
                .second_block      (ready_block[31:16]),
                .third_line        (ready_line[35:24]),
                .third_take        (ready_take[47:32]),
                .third_block       (ready_block[47:32]),
                .lines_held        (lines_held),
                .third_skipped     (third_skipped),
                .staging_held      (staging_held),
                .link_reset_event  (link_reset_event),
                .message_in_valid  (message_valid),
                .message_kind      (message_kind),
                .message_in        (message_word),
                .message_out_ready (message_out_ready),
                .walk_accept       (answer[3]),
                .walk_idle         (answer[2]),
                .walk_done         (answer[1]),
                .write_credit      (answer[0]),
                .pushed            (write_push[k]),
                .room              (room),
                .pipe_empty        (pipe_empty),
                .parity_event      (parity_error || write_word_error),
                .crc_event         (crc_event),
                .link              (link),
                .outputs           (outputs[k])
            );

            // Push strobe, one register per copy
            reg push_strobe;

            always @(posedge clk or posedge port_rst)
                if (port_rst)
                    push_strobe <= 1'b0;
                else
                    push_strobe <= push;

            assign write_push[k] = push_strobe;

            assign {request[k], flush[k], walk_slot[2*k +: 2]} = link[LOG2N+2:LOG2N-1];
            assign walk_index[LOG2N*k +: LOG2N] = {1'b0, link[LOG2N-2:0]};
            assign walk_range[k] = 1'b1;
        end
    endgenerate

    // Vote at the consumers
    tmr_vote #(
        .WIDTH (OUTPUT_BITS)
    ) vote (
        .a (outputs[0]),
        .b (outputs[1]),
        .c (outputs[2]),
        .y (voted)
    );

    wire             credit_ok;
    wire             read_issue;
    wire [1:0]       read_halves;
    wire [1:0]       read_source;
    wire             read_zero;
    wire             queue_clear;
    wire             slot_open;

    assign {line_release, message_out_valid, message_out, credit_ok, read_issue, read_index,
            read_halves, read_source, read_zero, queue_clear, map_write, map_address,
            map_bits, frame_dropped, block_lost, slot_open} = voted;

    // =======================================================================
    // Local resets
    // =======================================================================
    // Each group of the mover's own registers takes a leaf of its own, voted
    // beside the group, so no reset net spans the mover
    wire sync_rst, crc_rst, tag_rst, queue_rst;

    /* verilator lint_off PINCONNECTEMPTY */
    rst_fanout leaf_sync (
        .clk      (clk),
        .rst_in   (rst_stage),
        .rst_copy (),
        .rst      (sync_rst)
    );

    rst_fanout leaf_crc (
        .clk      (clk),
        .rst_in   (rst_stage),
        .rst_copy (),
        .rst      (crc_rst)
    );

    rst_fanout leaf_tag (
        .clk      (clk),
        .rst_in   (rst_stage),
        .rst_copy (),
        .rst      (tag_rst)
    );

    rst_fanout leaf_queue (
        .clk      (clk),
        .rst_in   (rst_stage),
        .rst_copy (),
        .rst      (queue_rst)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // =======================================================================
    // CRC drops seen by the link, counted in gray code there
    // =======================================================================
    // Only increments count. The far counter is cleared by the board reset
    // alone, which resets this side too, and the first values after an
    // sdram reset are taken without an event. The count is decoded in two
    // halves over two cycles and its step is registered, to keep the XOR
    // chain and the subtraction apart.
    wire [15:0] crc_gray_sync;
    wire [7:0]  crc_upper_decoded;
    wire [7:0]  crc_lower_decoded;
    reg  [7:0]  crc_upper;
    reg  [7:0]  crc_lower_gray;
    reg  [15:0] crc_count;
    reg  [15:0] crc_seen;
    reg  [15:0] crc_step;
    reg  [5:0]  crc_primed;

    cdc_sync #(.WIDTH(16)) sync_crc (
        .clk (clk),
        .rst (sync_rst),
        .d   (crc_errors_gray),
        .q   (crc_gray_sync)
    );

    gray_decode #(.WIDTH(8)) decode_upper (
        .gray   (crc_gray_sync[15:8]),
        .binary (crc_upper_decoded)
    );

    gray_decode #(.WIDTH(8)) decode_lower (
        .gray   (crc_lower_gray),
        .binary (crc_lower_decoded)
    );

    always @(posedge clk or posedge crc_rst) begin
        if (crc_rst) begin
            crc_upper      <= 8'd0;
            crc_lower_gray <= 8'd0;
            crc_primed     <= 6'd0;
            crc_event      <= 1'b0;
        end else begin
            crc_upper      <= crc_upper_decoded;
            crc_lower_gray <= crc_gray_sync[7:0];
            crc_primed     <= {crc_primed[4:0], 1'b1};
            crc_event      <= crc_primed[5] && crc_step != 16'd0 && !crc_step[15];
        end
    end

    // The count, the last count and the step take no reset. They follow the
    // registers above within three cycles, and the primed count keeps the
    // event off for six, until the step is formed from two counts that both
    // came through the synchronizer after the reset.
    always @(posedge clk) begin
        crc_count <= {crc_upper, crc_lower_decoded ^ {8{crc_upper[0]}}};
        crc_seen  <= crc_count;
        crc_step  <= crc_count - crc_seen;
    end

    // =======================================================================
    // Staging reads, three cycles, then the pair word
    // =======================================================================
    // Tag {halves, valid, source, zero}
    reg [5:0] tag [0:2];

    wire [5:0]  arriving = tag[2];
    wire        use_a    = arriving[4] && !arriving[0];
    wire        use_b    = arriving[5] && !arriving[0];
    wire [1:0]  source   = arriving[2:1];
    wire [31:0] half_a   = use_a ? read_data[31:0] : 32'd0;
    wire [31:0] half_b   = !use_b ? 32'd0 : read_data[32*source +: 32];
    wire        bad_a    = use_a && read_parity_error[0];
    wire        bad_b    = use_b && read_parity_error[source];
    wire        arrived_valid_next = arriving[3];

    always @(posedge clk or posedge tag_rst) begin
        if (tag_rst) begin
            tag[0] <= 6'd0;
            tag[1] <= 6'd0;
            tag[2] <= 6'd0;
        end else begin
            tag[0] <= {read_halves, read_issue, read_source, read_zero};
            tag[1] <= tag[0];
            tag[2] <= tag[1];
        end
    end

    // =======================================================================
    // Word queue, sixteen words with a parity bit per half
    // =======================================================================
    // The word is registered once before the queue. Room is registered too:
    // it allows a read only while fourteen words or fewer are queued or on
    // their way, so a read on the strength of last cycle's room still fits.
    // The head word is pushed to the controller's queue under its credits,
    // and its parity is checked where the controller sends it.
    reg  [65:0] queue [0:15];
    reg  [65:0] arrived;
    reg         arrived_valid;
    reg         arrived_bad;
    reg  [3:0]  head;
    reg  [3:0]  tail;
    reg  [4:0]  count;
    reg         room_held;

    wire [4:0]  in_pipe  = {4'd0, tag[0][3]} + {4'd0, tag[1][3]} + {4'd0, tag[2][3]} + {4'd0, arrived_valid};

    // Both counts are formed before the push is known, because the push
    // comes late from the vote. The push then only selects.
    wire [4:0]  count_kept   = count + {4'd0, arrived_valid};
    wire [4:0]  count_popped = count_kept - 5'd1;

    assign push = count != 5'd0 && credit_ok && !queue_clear;

    assign room        = room_held;
    // Empty is registered. It is used only once reads have stopped, when a
    // late empty holds a decision back by a cycle.
    reg    pipe_drained;
    assign pipe_empty  = pipe_drained;

    always @(posedge clk) begin
        arrived <= {^half_b, ^half_a, half_b, half_a};
        if (arrived_valid)
            queue[tail] <= arrived;
        write_word <= queue[head];
    end

    always @(posedge clk or posedge queue_rst) begin
        if (queue_rst) begin
            arrived_valid <= 1'b0;
            arrived_bad   <= 1'b0;
            head          <= 4'd0;
            tail          <= 4'd0;
            count         <= 5'd0;
            room_held     <= 1'b0;
            pipe_drained  <= 1'b1;
            parity_error  <= 1'b0;
        end else if (queue_clear) begin
            arrived_valid <= 1'b0;
            arrived_bad   <= 1'b0;
            head          <= 4'd0;
            tail          <= 4'd0;
            count         <= 5'd0;
            room_held     <= 1'b0;
            parity_error  <= 1'b0;
        end else begin
            arrived_valid <= arrived_valid_next;
            arrived_bad   <= arrived_valid_next && (bad_a || bad_b);
            if (arrived_valid)
                tail <= tail + 4'd1;
            if (push)
                head <= head + 4'd1;
            count        <= push ? count_popped : count_kept;
            room_held    <= count + in_pipe < 5'd14;
            pipe_drained <= in_pipe == 5'd0;
            parity_error <= arrived_bad || write_word_error;
        end
    end

    // verilator lint_off UNUSED
    wire unused = &{1'b0, slot_open};
    // verilator lint_on UNUSED

endmodule

`default_nettype wire
