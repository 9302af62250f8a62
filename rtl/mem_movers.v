// ---------------------------------------------------------------------------
// mem_movers.v : sdram-domain ingest, pass and drain movers
// ---------------------------------------------------------------------------
`default_nettype none

module mem_movers #(
    parameter LOG2N = 12
) (
    input  wire               clk,
    input  wire [2:0]         rst_sync,

    // Input staging, sdram side
    input  wire [1:0]         lines_ready,
    input  wire [35:0]        ready_line,
    input  wire [47:0]        ready_take,
    input  wire [47:0]        ready_block,
    input  wire [2:0]         lines_held,
    input  wire               third_skipped,
    output wire [LOG2N-1:0]   staging_index,
    input  wire [95:0]        staging_data,
    input  wire [2:0]         staging_parity_error,
    output wire               line_release,
    input  wire               staging_held,
    input  wire               link_reset_event,
    input  wire [15:0]        crc_errors_gray,

    // Message crossings, core to sdram and back
    input  wire               message_in_valid,
    input  wire [31:0]        message_in_data,
    input  wire               message_in_parity_error,
    output wire               message_in_take,
    output wire               message_out_valid,
    output wire [31:0]        message_out_data,
    input  wire               message_out_ready,

    // Controller ingest port
    output wire [2:0]         ingest_request,
    output wire [5:0]         ingest_walk_slot,
    output wire [2:0]         ingest_walk_range,
    output wire [3*LOG2N-1:0] ingest_walk_index,
    output wire [2:0]         ingest_flush,
    input  wire [2:0]         ingest_accept,
    input  wire [2:0]         ingest_idle,
    input  wire [2:0]         ingest_done,
    output wire [2:0]         ingest_push,
    output wire [65:0]        ingest_word,
    input  wire [2:0]         ingest_credit,
    input  wire               ingest_word_error,

    // Controller drain port
    output wire [2:0]         drain_request,
    output wire [5:0]         drain_walk_slot,
    output wire [2:0]         drain_walk_range,
    output wire [3*LOG2N-1:0] drain_walk_index,
    output wire [2:0]         drain_flush,
    input  wire [2:0]         drain_accept,
    input  wire [2:0]         drain_idle,
    input  wire [2:0]         drain_done,
    output wire [2:0]         drain_credit,
    input  wire [63:0]        drain_data,
    input  wire [2:0]         drain_valid,

    // Controller pass read port
    output wire [2:0]         pass_read_request,
    output wire [5:0]         pass_read_walk_slot,
    output wire [2:0]         pass_read_walk_range,
    output wire [3*LOG2N-1:0] pass_read_walk_index,
    output wire [2:0]         pass_read_flush,
    input  wire [2:0]         pass_read_accept,
    input  wire [2:0]         pass_read_idle,
    output wire [2:0]         pass_read_credit,
    input  wire [63:0]        pass_read_data,
    input  wire [2:0]         pass_read_valid,

    // Controller pass write port
    output wire [2:0]         pass_write_request,
    output wire [5:0]         pass_write_walk_slot,
    output wire [2:0]         pass_write_walk_range,
    output wire [3*LOG2N-1:0] pass_write_walk_index,
    output wire [2:0]         pass_write_flush,
    input  wire [2:0]         pass_write_accept,
    input  wire [2:0]         pass_write_idle,
    input  wire [2:0]         pass_write_done,
    output wire [2:0]         pass_write_push,
    output wire [65:0]        pass_write_word,
    input  wire [2:0]         pass_write_credit,
    input  wire               pass_write_word_error,

    // Events for the counters
    output wire               frame_dropped,
    output wire               block_lost,
    output wire               ingest_parity_error,
    output wire               pass_parity_error,
    output wire               presence_corrected,
    output wire               presence_uncorrectable,
    output wire               message_error,

    // core domain
    input  wire               core_clk,
    input  wire [2:0]         core_rst_sync,
    input  wire               core_pair_mode,
    input  wire               core_drain_abandon,

    output wire               rd_valid,
    output wire               rd_line_ready,
    output wire               rd_sol,
    output wire [11:0]        rd_line_index,
    output wire [15:0]        rd_sample_re,
    output wire [15:0]        rd_sample_im,
    output wire               rd_missing,
    output wire               rd_parity_error,
    input  wire               rd_take,

    input  wire               wr_push,
    input  wire               wr_sol,
    input  wire [15:0]        wr_sample_re,
    input  wire [15:0]        wr_sample_im,
    output wire               wr_space,
    output wire               wr_error,

    output wire               dr_valid,
    output wire               dr_line_ready,
    output wire               dr_sol,
    output wire [11:0]        dr_line_index,
    output wire [15:0]        dr_sample_re,
    output wire [15:0]        dr_sample_im,
    output wire               dr_parity_error,
    input  wire               dr_take
);

    // =======================================================================
    // Messages
    // =======================================================================
    // Every word from the core goes to all three movers, each of which
    // takes its own types. Each mover hands its outgoing word to a holding
    // register of its own, so no mover waits on another's state. The
    // registers are sent ingest first, and a SLOT_OPEN holds the way for
    // ingest until its block number has followed. The chosen word goes
    // through a send register, which alone drives the queue's input stage.
    wire        ingest_message_valid, pass_message_valid, drain_message_valid;
    wire [31:0] ingest_message, pass_message, drain_message;

    // Local resets of the message registers, the presence map and the
    // core sides, made in the reset fanouts below
    wire message_rst, presence_rst, pass_message_rst;
    wire core_pass_rst, core_drain_rst;

    // A word with a parity error is taken and dropped. The word is
    // registered once before ingest and drain decode it, and once per copy
    // in the pass mover.
    reg        message;
    reg [15:0] message_kind;
    reg [31:0] message_word;

    wire accepted = message_in_valid && !message_in_parity_error;

    always @(posedge clk or posedge message_rst) begin
        if (message_rst) begin
            message      <= 1'b0;
            message_kind <= 16'd0;
        end else begin
            message      <= accepted;
            message_kind <= accepted ? 16'd1 << message_in_data[31:28] : 16'd0;
        end
    end

    always @(posedge clk)
        message_word <= message_in_data;

    assign message_in_take = message_in_valid;
    assign message_error   = message_in_valid && message_in_parity_error;

    reg  [2:0]  held_valid;
    reg  [31:0] held_ingest, held_pass, held_drain;
    reg         opening;
    reg         sending;
    reg  [31:0] sending_word;

    wire ingest_message_ready = !held_valid[0];
    wire pass_message_ready   = !held_valid[1];
    wire drain_message_ready  = !held_valid[2];

    // The send register takes a word when it is empty or its word is taken
    wire send_free   = !sending || message_out_ready;
    wire send_ingest = send_free && held_valid[0];
    wire send_pass   = send_free && !held_valid[0] && !opening && held_valid[1];
    wire send_drain  = send_free && !held_valid[0] && !opening && !held_valid[1] && held_valid[2];

    assign message_out_valid = sending;
    assign message_out_data  = sending_word;

    always @(posedge clk or posedge message_rst) begin
        if (message_rst) begin
            held_valid <= 3'd0;
            opening    <= 1'b0;
            sending    <= 1'b0;
        end else begin
            if (send_ingest)
                opening <= held_ingest[31:28] == 4'd1;
            if (ingest_message_valid && ingest_message_ready)
                held_valid[0] <= 1'b1;
            else if (send_ingest)
                held_valid[0] <= 1'b0;
            if (pass_message_valid && pass_message_ready)
                held_valid[1] <= 1'b1;
            else if (send_pass)
                held_valid[1] <= 1'b0;
            if (drain_message_valid && drain_message_ready)
                held_valid[2] <= 1'b1;
            else if (send_drain)
                held_valid[2] <= 1'b0;
            if (send_free)
                sending <= send_ingest || send_pass || send_drain;
        end
    end

    // An empty holding register follows its mover's word, so its enable
    // does not wait on the vote of the valid. The words take no reset,
    // because each is loaded before its valid is set.
    always @(posedge clk) begin
        if (ingest_message_ready)
            held_ingest <= ingest_message;
        if (pass_message_ready)
            held_pass <= pass_message;
        if (drain_message_ready)
            held_drain <= drain_message;
        if (send_free)
            sending_word <= held_valid[0] ? held_ingest : held_valid[1] ? held_pass : held_drain;
    end

    // =======================================================================
    // Presence map
    // =======================================================================
    wire             map_write;
    wire [LOG2N-3:0] map_address;
    wire [15:0]      map_bits;
    wire [LOG2N-3:0] presence_address;
    wire [15:0]      presence_bits;
    wire             presence_read_uncorrectable;
    wire             scrub_uncorrectable;
    wire             pass_uncorrectable;

    mem_presence #(
        .LOG2N (LOG2N)
    ) presence (
        .clk                (clk),
        .rst                (presence_rst),
        .write_enable       (map_write),
        .write_address      (map_address),
        .write_bits         (map_bits),
        .read_address       (presence_address),
        .read_bits          (presence_bits),
        .read_uncorrectable (presence_read_uncorrectable),
        .corrected          (presence_corrected),
        .uncorrectable      (scrub_uncorrectable)
    );

    assign presence_uncorrectable = scrub_uncorrectable || pass_uncorrectable;

    // =======================================================================
    // Reset fanouts
    // =======================================================================
    // One stage for each mover, whose three registers feed the leaves inside
    // the mover. Each control copy resets its state from leaves of its own
    // stage register, and each group of the mover's own registers from a
    // leaf that votes all three, so every reset net ends beside its loads.
    wire [2:0] ingest_rst_stage, pass_rst_stage, drain_rst_stage;

    /* verilator lint_off PINCONNECTEMPTY */
    rst_fanout fanout_ingest (
        .clk      (clk),
        .rst_in   (rst_sync),
        .rst_copy (ingest_rst_stage),
        .rst      ()
    );

    rst_fanout fanout_pass (
        .clk      (clk),
        .rst_in   (rst_sync),
        .rst_copy (pass_rst_stage),
        .rst      ()
    );

    rst_fanout fanout_drain (
        .clk      (clk),
        .rst_in   (rst_sync),
        .rst_copy (drain_rst_stage),
        .rst      ()
    );

    // One stage for each group of single registers and for the core sides,
    // so that no voted reset crosses the movers

    rst_fanout fanout_messages (
        .clk      (clk),
        .rst_in   (rst_sync),
        .rst_copy (),
        .rst      (message_rst)
    );

    rst_fanout fanout_presence (
        .clk      (clk),
        .rst_in   (rst_sync),
        .rst_copy (),
        .rst      (presence_rst)
    );

    rst_fanout fanout_pass_messages (
        .clk      (clk),
        .rst_in   (rst_sync),
        .rst_copy (),
        .rst      (pass_message_rst)
    );

    rst_fanout fanout_core_pass (
        .clk      (core_clk),
        .rst_in   (core_rst_sync),
        .rst_copy (),
        .rst      (core_pass_rst)
    );

    rst_fanout fanout_core_drain (
        .clk      (core_clk),
        .rst_in   (core_rst_sync),
        .rst_copy (),
        .rst      (core_drain_rst)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // =======================================================================
    // Movers
    // =======================================================================
    mem_ingest #(
        .LOG2N (LOG2N)
    ) ingest (
        .clk               (clk),
        .rst_stage         (ingest_rst_stage),
        .lines_ready       (lines_ready),
        .ready_line        (ready_line),
        .ready_take        (ready_take),
        .ready_block       (ready_block),
        .lines_held        (lines_held),
        .third_skipped     (third_skipped),
        .read_index        (staging_index),
        .read_data         (staging_data),
        .read_parity_error (staging_parity_error),
        .line_release      (line_release),
        .staging_held      (staging_held),
        .link_reset_event  (link_reset_event),
        .crc_errors_gray   (crc_errors_gray),
        .message_in_valid  (message),
        .message_kind      (message_kind),
        .message_in        (message_word),
        .message_out_valid (ingest_message_valid),
        .message_out       (ingest_message),
        .message_out_ready (ingest_message_ready),
        .request           (ingest_request),
        .walk_slot         (ingest_walk_slot),
        .walk_range        (ingest_walk_range),
        .walk_index        (ingest_walk_index),
        .flush             (ingest_flush),
        .accept            (ingest_accept),
        .idle              (ingest_idle),
        .done              (ingest_done),
        .write_push        (ingest_push),
        .write_word        (ingest_word),
        .write_credit      (ingest_credit),
        .write_word_error  (ingest_word_error),
        .map_write         (map_write),
        .map_address       (map_address),
        .map_bits          (map_bits),
        .frame_dropped     (frame_dropped),
        .block_lost        (block_lost),
        .parity_error      (ingest_parity_error)
    );

    mem_pass #(
        .LOG2N (LOG2N)
    ) pass (
        .clk                    (clk),
        .rst_stage              (pass_rst_stage),
        .message_rst            (pass_message_rst),
        .message_in_valid       (accepted),
        .message_in             (message_in_data),
        .message_out_valid      (pass_message_valid),
        .message_out            (pass_message),
        .message_out_ready      (pass_message_ready),
        .read_request           (pass_read_request),
        .read_walk_slot         (pass_read_walk_slot),
        .read_walk_range        (pass_read_walk_range),
        .read_walk_index        (pass_read_walk_index),
        .read_flush             (pass_read_flush),
        .read_accept            (pass_read_accept),
        .read_idle              (pass_read_idle),
        .read_credit            (pass_read_credit),
        .read_data              (pass_read_data),
        .read_valid             (pass_read_valid),
        .write_request          (pass_write_request),
        .write_walk_slot        (pass_write_walk_slot),
        .write_walk_range       (pass_write_walk_range),
        .write_walk_index       (pass_write_walk_index),
        .write_flush            (pass_write_flush),
        .write_accept           (pass_write_accept),
        .write_idle             (pass_write_idle),
        .write_done             (pass_write_done),
        .write_push             (pass_write_push),
        .write_word             (pass_write_word),
        .write_credit           (pass_write_credit),
        .write_word_error       (pass_write_word_error),
        .presence_address       (presence_address),
        .presence_bits          (presence_bits),
        .presence_uncorrectable (presence_read_uncorrectable),
        .parity_error           (pass_parity_error),
        .uncorrectable          (pass_uncorrectable),
        .core_clk               (core_clk),
        .core_rst               (core_pass_rst),
        .core_pair_mode         (core_pair_mode),
        .rd_valid               (rd_valid),
        .rd_line_ready          (rd_line_ready),
        .rd_sol                 (rd_sol),
        .rd_line_index          (rd_line_index),
        .rd_sample_re           (rd_sample_re),
        .rd_sample_im           (rd_sample_im),
        .rd_missing             (rd_missing),
        .rd_parity_error        (rd_parity_error),
        .rd_take                (rd_take),
        .wr_push                (wr_push),
        .wr_sol                 (wr_sol),
        .wr_sample_re           (wr_sample_re),
        .wr_sample_im           (wr_sample_im),
        .wr_space               (wr_space),
        .wr_error               (wr_error)
    );

    mem_drain #(
        .LOG2N (LOG2N)
    ) drain (
        .clk               (clk),
        .rst_stage         (drain_rst_stage),
        .message_in_valid  (message),
        .message_in        (message_word),
        .message_out_valid (drain_message_valid),
        .message_out       (drain_message),
        .message_out_ready (drain_message_ready),
        .request           (drain_request),
        .walk_slot         (drain_walk_slot),
        .walk_range        (drain_walk_range),
        .walk_index        (drain_walk_index),
        .flush             (drain_flush),
        .accept            (drain_accept),
        .idle              (drain_idle),
        .done              (drain_done),
        .credit            (drain_credit),
        .read_data         (drain_data),
        .read_valid        (drain_valid),
        .core_clk          (core_clk),
        .core_rst          (core_drain_rst),
        .core_abandon      (core_drain_abandon),
        .dr_valid          (dr_valid),
        .dr_line_ready     (dr_line_ready),
        .dr_sol            (dr_sol),
        .dr_line_index     (dr_line_index),
        .dr_sample_re      (dr_sample_re),
        .dr_sample_im      (dr_sample_im),
        .dr_parity_error   (dr_parity_error),
        .dr_take           (dr_take)
    );

endmodule

`default_nettype wire
