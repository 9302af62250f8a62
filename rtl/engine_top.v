// ---------------------------------------------------------------------------
// engine_top.v : chirp-scaling engine top level
// ---------------------------------------------------------------------------
`default_nettype none

// Folder of the generated twiddle and phase tables, given by the flow
`ifdef TABLE_DIR
`define ENGINE_TABLE_DIR `TABLE_DIR
`else
`define ENGINE_TABLE_DIR "build/tables"
`endif

module engine_top #(
    parameter LOG2N                = 12,
    parameter TABLE_DIR            = `ENGINE_TABLE_DIR,
    parameter SDRAM_POWERUP_CYCLES = 12500,
    parameter LINK_RETURN_CYCLES   = 1024
) (
    input  wire        clk_osc,
    input  wire        rst_n,

    input  wire        spi_sck,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    output wire        irq,
    output wire        fault,

    input  wire        lin_clk,
    input  wire        lin_frame,
    input  wire [3:0]  lin_data,

    // The behavioural ODDRX2F drives its output from both clock edges
    /* verilator lint_off MULTIDRIVEN */
    output wire        lout_clk,
    output wire        lout_frame,
    /* verilator lint_on MULTIDRIVEN */
    output wire [3:0]  lout_data,

    output wire        sd_clk_a,
    output wire        sd_clk_b,
    output wire        sd_cke,
    output wire        sd_cs_n,
    output wire        sd_ras_n,
    output wire        sd_cas_n,
    output wire        sd_we_n,
    output wire [1:0]  sd_ba,
    output wire [12:0] sd_a,
    inout  wire [31:0] sd_dq_a,
    inout  wire [31:0] sd_dq_b
);

    localparam CORE_WIDTH = 26;

    // =======================================================================
    // Clocks
    // =======================================================================
    wire clk_sdram;
    wire clk_forward_a;
    wire clk_forward_b;
    wire clk_edge_out;
    wire clk_core;
    wire clk_ctrl;
    wire clk_link_in;
    wire clk_link_out;
    wire eclk_out;
    wire locked_a;
    wire locked_b;

    clock_gen clocks (
        .clk_osc       (clk_osc),
        .clk_sdram     (clk_sdram),
        .clk_forward_a (clk_forward_a),
        .clk_forward_b (clk_forward_b),
        .clk_edge_out  (clk_edge_out),
        .clk_core      (clk_core),
        .clk_ctrl      (clk_ctrl),
        .locked_a      (locked_a),
        .locked_b      (locked_b)
    );

    // Board reset, three copies for each of link_in, sdram, core, table,
    // link_out and ctrl, then one for the output start-up
    wire [18:0] board_reset;

    rst_board #(
        .COPIES (19)
    ) board (
        .clk         (clk_sdram),
        .rst_n       (rst_n),
        .board_reset (board_reset)
    );

    wire lout_start_reset = board_reset[18] | ~locked_a;

    wire lout_eclk_stop;
    wire lout_divider_reset;
    wire lout_starting;

    top_lout_start lout_start (
        .clk           (clk_sdram),
        .arst          (lout_start_reset),
        .eclk_stop     (lout_eclk_stop),
        .divider_reset (lout_divider_reset),
        .starting      (lout_starting)
    );

    lout_clocks lout_clock (
        .pll_eclk      (clk_edge_out),
        .eclk_stop     (lout_eclk_stop),
        .divider_reset (lout_divider_reset),
        .eclk          (eclk_out),
        .sclk          (clk_link_out)
    );

    // =======================================================================
    // Resets
    // =======================================================================
    // Each domain leaves reset on its own clock once its PLL has locked.
    // link_in is also held by the clock monitor while the digitizer clock
    // is missing or restarting.
    wire link_reset_request;

    wire [2:0] rst_copy_link_in, rst_copy_sdram, rst_copy_core, rst_copy_link_out, rst_copy_ctrl;
    wire       rst_link_in, rst_link_out, rst_ctrl;

    rst_domain reset_link_in (
        .clk      (clk_link_in),
        .arst     (board_reset[2:0] | {3{link_reset_request}}),
        .rst_copy (rst_copy_link_in),
        .rst      (rst_link_in)
    );

    /* verilator lint_off PINCONNECTEMPTY */
    rst_domain reset_sdram (
        .clk      (clk_sdram),
        .arst     (board_reset[5:3] | {3{~locked_a}}),
        .rst_copy (rst_copy_sdram),
        .rst      ()
    );

    rst_domain reset_core (
        .clk      (clk_core),
        .arst     (board_reset[8:6] | {3{~locked_b}}),
        .rst_copy (rst_copy_core),
        .rst      ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // One reset fanout per unit of the sdram and core domains, so that each
    // unit's reset nets start beside it. The message queues take the three
    // synchronizer copies and hold their stages themselves.
    wire       rst_sdram_link;
    wire [2:0] rst_copy_core_sequencer;
    wire [2:0] rst_copy_core_scrub;
    wire [2:0] rst_copy_sdram_controller;
    wire       rst_core_pass12;
    wire [2:0] rst_copy_core_pass3;
    wire       rst_core_glue;
    wire       rst_sdram_counters;
    wire       rst_core_counters;

    /* verilator lint_off PINCONNECTEMPTY */
    rst_fanout fanout_sdram_link (
        .clk      (clk_sdram),
        .rst_in   (rst_copy_sdram),
        .rst_copy (),
        .rst      (rst_sdram_link)
    );

    rst_fanout fanout_core_sequencer (
        .clk      (clk_core),
        .rst_in   (rst_copy_core),
        .rst_copy (rst_copy_core_sequencer),
        .rst      ()
    );

    rst_fanout fanout_core_scrub (
        .clk      (clk_core),
        .rst_in   (rst_copy_core),
        .rst_copy (rst_copy_core_scrub),
        .rst      ()
    );

    rst_fanout fanout_sdram_controller (
        .clk      (clk_sdram),
        .rst_in   (rst_copy_sdram),
        .rst_copy (rst_copy_sdram_controller),
        .rst      ()
    );

    rst_fanout fanout_core_pass12 (
        .clk      (clk_core),
        .rst_in   (rst_copy_core),
        .rst_copy (),
        .rst      (rst_core_pass12)
    );

    rst_fanout fanout_core_pass3 (
        .clk      (clk_core),
        .rst_in   (rst_copy_core),
        .rst_copy (rst_copy_core_pass3),
        .rst      ()
    );

    rst_fanout fanout_core_glue (
        .clk      (clk_core),
        .rst_in   (rst_copy_core),
        .rst_copy (),
        .rst      (rst_core_glue)
    );

    rst_fanout fanout_sdram_counters (
        .clk      (clk_sdram),
        .rst_in   (rst_copy_sdram),
        .rst_copy (),
        .rst      (rst_sdram_counters)
    );

    rst_fanout fanout_core_counters (
        .clk      (clk_core),
        .rst_in   (rst_copy_core),
        .rst_copy (),
        .rst      (rst_core_counters)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // The board reset alone, on the core clock, for the take table's valid
    // flag, which a reset of the core domain alone keeps
    wire [2:0] rst_copy_table;
    /* verilator lint_off UNUSEDSIGNAL */
    wire       rst_table;
    /* verilator lint_on UNUSEDSIGNAL */

    rst_domain reset_table (
        .clk      (clk_core),
        .arst     (board_reset[11:9]),
        .rst_copy (rst_copy_table),
        .rst      (rst_table)
    );

    rst_domain reset_link_out (
        .clk      (clk_link_out),
        .arst     (board_reset[14:12] | {3{~locked_a | lout_starting}}),
        .rst_copy (rst_copy_link_out),
        .rst      (rst_link_out)
    );

    rst_domain reset_ctrl (
        .clk      (clk_ctrl),
        .arst     (board_reset[17:15] | {3{~locked_b}}),
        .rst_copy (rst_copy_ctrl),
        .rst      (rst_ctrl)
    );

    // =======================================================================
    // Input link
    // =======================================================================
    wire        link_eclk_stop;
    wire        link_divider_reset;
    wire [3:0]  frame_bits;
    wire [15:0] lane_bits;
    wire        beacon;
    wire        link_locked;
    wire [1:0]  link_offset;
    wire        link_held;
    wire        line_committed;
    wire [15:0] crc_errors_gray;
    wire [15:0] dropped_frames_gray;
    wire [15:0] marker_errors_gray;

    wire [1:0]       lines_ready;
    wire [35:0]      ready_line;
    wire [47:0]      ready_take;
    wire [47:0]      ready_block;
    wire [2:0]       lines_held;
    wire             third_skipped;
    wire [LOG2N-1:0] staging_index;
    wire [95:0]      staging_data;
    wire [2:0]       staging_parity_error;
    wire             line_release;
    wire             staging_held;
    wire             link_reset_event;

    lin_phy link_phy (
        .lin_clk       (lin_clk),
        .lin_frame     (lin_frame),
        .lin_data      (lin_data),
        .eclk_stop     (link_eclk_stop),
        .divider_reset (link_divider_reset),
        .link_clk      (clk_link_in),
        .frame_bits    (frame_bits),
        .lane_bits     (lane_bits)
    );

    lin_link #(
        .LOG2N (LOG2N)
    ) link (
        .link_clk            (clk_link_in),
        .link_rst            (rst_link_in),
        .frame_bits          (frame_bits),
        .lane_bits           (lane_bits),
        .beacon              (beacon),
        .locked              (link_locked),
        .offset              (link_offset),
        .link_held           (link_held),
        .line_committed      (line_committed),
        .crc_errors_gray     (crc_errors_gray),
        .dropped_frames_gray (dropped_frames_gray),
        .marker_errors_gray  (marker_errors_gray),
        .sdram_clk           (clk_sdram),
        .sdram_rst           (rst_sdram_link),
        .lines_ready         (lines_ready),
        .ready_line          (ready_line),
        .ready_take          (ready_take),
        .ready_block         (ready_block),
        .lines_held          (lines_held),
        .third_skipped       (third_skipped),
        .read_index          (staging_index),
        .read_data           (staging_data),
        .read_parity_error   (staging_parity_error),
        .line_release        (line_release),
        .staging_held        (staging_held),
        .link_reset_event    (link_reset_event)
    );

    wire       link_clock_present;
    wire       link_loss_event;
    wire       link_return_event;
    wire [7:0] clock_loss_timeout;

    lin_monitor #(
        .RETURN_CYCLES (LINK_RETURN_CYCLES)
    ) link_monitor (
        .clk                (clk_ctrl),
        .rst                (rst_ctrl),
        .beacon             (beacon),
        .loss_cycles        (clock_loss_timeout),
        .link_reset_request (link_reset_request),
        .eclk_stop          (link_eclk_stop),
        .divider_reset      (link_divider_reset),
        .clock_present      (link_clock_present),
        .loss_event         (link_loss_event),
        .return_event       (link_return_event)
    );

    // =======================================================================
    // Message crossings
    // =======================================================================
    // ctrl to core
    wire        to_core_valid;
    wire [31:0] to_core_data;
    wire        to_core_ready;
    wire        to_core_held;
    wire        to_core_peer_reset;
    wire        from_ctrl_valid;
    wire [31:0] from_ctrl_data;
    wire        from_ctrl_parity_error;
    wire        from_ctrl_take;
    wire        from_ctrl_held;
    wire        from_ctrl_peer_reset;

    wire        regfile_core_valid;
    wire [31:0] regfile_core_data;
    wire        regfile_core_ready;

    ctl_msg_fifo #(.RESET_COPIES(3), .WRITE_STAGE(0), .READ_STAGE(1)) ctrl_to_core (
        .write_clk         (clk_ctrl),
        .write_rst         (rst_copy_ctrl),
        .write_valid       (to_core_valid),
        .write_data        (to_core_data),
        .write_ready       (to_core_ready),
        .write_held        (to_core_held),
        .write_peer_reset  (to_core_peer_reset),
        .read_clk          (clk_core),
        .read_rst          (rst_copy_core),
        .read_valid        (from_ctrl_valid),
        .read_data         (from_ctrl_data),
        .read_parity_error (from_ctrl_parity_error),
        .read_take         (from_ctrl_take),
        .read_held         (from_ctrl_held),
        .read_peer_reset   (from_ctrl_peer_reset)
    );

    // core to ctrl
    wire        to_ctrl_valid;
    wire [31:0] to_ctrl_data;
    wire        to_ctrl_ready;
    wire        to_ctrl_held;
    wire        to_ctrl_peer_reset;
    wire        status_valid;
    wire [31:0] status_data;
    wire        status_parity_error;
    wire        status_take;
    wire        status_held;
    wire        status_peer_reset;

    ctl_msg_fifo #(.RESET_COPIES(3), .WRITE_STAGE(1), .READ_STAGE(0)) core_to_ctrl (
        .write_clk         (clk_core),
        .write_rst         (rst_copy_core),
        .write_valid       (to_ctrl_valid),
        .write_data        (to_ctrl_data),
        .write_ready       (to_ctrl_ready),
        .write_held        (to_ctrl_held),
        .write_peer_reset  (to_ctrl_peer_reset),
        .read_clk          (clk_ctrl),
        .read_rst          (rst_copy_ctrl),
        .read_valid        (status_valid),
        .read_data         (status_data),
        .read_parity_error (status_parity_error),
        .read_take         (status_take),
        .read_held         (status_held),
        .read_peer_reset   (status_peer_reset)
    );

    // core to sdram
    wire        to_sdram_valid;
    wire [31:0] to_sdram_data;
    wire        to_sdram_ready;
    wire        to_sdram_held;
    wire        to_sdram_peer_reset;
    wire        from_core_valid;
    wire [31:0] from_core_data;
    wire        from_core_parity_error;
    wire        from_core_take;
    wire        from_core_held;
    wire        from_core_peer_reset;

    ctl_msg_fifo #(.RESET_COPIES(3), .WRITE_STAGE(1), .READ_STAGE(1), .INPUT_STAGE(1)) core_to_sdram (
        .write_clk         (clk_core),
        .write_rst         (rst_copy_core),
        .write_valid       (to_sdram_valid),
        .write_data        (to_sdram_data),
        .write_ready       (to_sdram_ready),
        .write_held        (to_sdram_held),
        .write_peer_reset  (to_sdram_peer_reset),
        .read_clk          (clk_sdram),
        .read_rst          (rst_copy_sdram),
        .read_valid        (from_core_valid),
        .read_data         (from_core_data),
        .read_parity_error (from_core_parity_error),
        .read_take         (from_core_take),
        .read_held         (from_core_held),
        .read_peer_reset   (from_core_peer_reset)
    );

    // sdram to core
    wire        to_core_message_valid;
    wire [31:0] to_core_message_data;
    wire        to_core_message_ready;
    wire        to_core_message_held;
    wire        to_core_message_peer_reset;
    wire        from_sdram_valid;
    wire [31:0] from_sdram_data;
    wire        from_sdram_parity_error;
    wire        from_sdram_take;
    wire        from_sdram_held;
    wire        from_sdram_peer_reset;

    ctl_msg_fifo #(.RESET_COPIES(3), .WRITE_STAGE(1), .READ_STAGE(1), .INPUT_STAGE(1)) sdram_to_core (
        .write_clk         (clk_sdram),
        .write_rst         (rst_copy_sdram),
        .write_valid       (to_core_message_valid),
        .write_data        (to_core_message_data),
        .write_ready       (to_core_message_ready),
        .write_held        (to_core_message_held),
        .write_peer_reset  (to_core_message_peer_reset),
        .read_clk          (clk_core),
        .read_rst          (rst_copy_core),
        .read_valid        (from_sdram_valid),
        .read_data         (from_sdram_data),
        .read_parity_error (from_sdram_parity_error),
        .read_take         (from_sdram_take),
        .read_held         (from_sdram_held),
        .read_peer_reset   (from_sdram_peer_reset)
    );

    // =======================================================================
    // Control plane
    // =======================================================================
    wire [3:0] count_select;
    wire [7:0] count_delta;

    ctl_regfile #(
        .LOG2N (LOG2N)
    ) registers (
        .clk                 (clk_ctrl),
        .rst_copy            (rst_copy_ctrl),
        .spi_sck             (spi_sck),
        .spi_cs_n            (spi_cs_n),
        .spi_mosi            (spi_mosi),
        .spi_miso            (spi_miso),
        .irq                 (irq),
        .fault               (fault),
        .count_select        (count_select),
        .count_delta         (count_delta),
        .link_loss_event     (link_loss_event),
        .link_clock_present  (link_clock_present),
        .clock_loss_timeout  (clock_loss_timeout),
        .core_valid          (regfile_core_valid),
        .core_data           (regfile_core_data),
        .core_ready          (regfile_core_ready),
        .core_held           (to_core_held),
        .core_peer_reset     (to_core_peer_reset),
        .status_valid        (status_valid),
        .status_data         (status_data),
        .status_parity_error (status_parity_error),
        .status_take         (status_take),
        .status_peer_reset   (status_peer_reset)
    );

    wire        pass_start;
    wire [1:0]  pass_number;
    wire [1:0]  pass_read_set;
    wire [1:0]  pass_write_set;
    wire [7:0]  pass_read_max;
    wire        pass_done;
    wire [7:0]  pass_write_max;
    wire        pass_parity;
    wire        pass_saturated;
    wire        pass_uncorrectable;
    wire        pass_done_take;
    wire        drain_start;
    wire [1:0]  drain_set;
    wire [7:0]  drain_max;
    wire [4:0]  drain_shift;
    wire [15:0] drain_take_number;
    wire [15:0] drain_block;
    wire [5:0]  drain_flags;
    wire        drain_done;
    wire        drain_done_take;
    wire        output_end;
    wire        output_end_lost;
    wire [15:0] output_end_block;
    wire [5:0]  output_end_flags;
    wire        output_end_take;
    wire        abandon;
    wire        close_taken;
    wire [12:0] close_lines;
    wire        table_write;
    wire [12:0] table_address;
    wire [47:0] table_data;
    wire        table_ready;

    ctl_sequencer #(
        .LOG2N (LOG2N)
    ) sequencer (
        .clk                   (clk_core),
        .rst_copy              (rst_copy_core_sequencer),
        .rst_table_copy        (rst_copy_table),
        .sdram_in_valid        (from_sdram_valid),
        .sdram_in_data         (from_sdram_data),
        .sdram_in_parity_error (from_sdram_parity_error),
        .sdram_in_held         (from_sdram_held),
        .sdram_in_take         (from_sdram_take),
        .sdram_out_valid       (to_sdram_valid),
        .sdram_out_data        (to_sdram_data),
        .sdram_out_ready       (to_sdram_ready),
        .sdram_out_held        (to_sdram_held),
        .ctrl_in_valid         (from_ctrl_valid),
        .ctrl_in_data          (from_ctrl_data),
        .ctrl_in_parity_error  (from_ctrl_parity_error),
        .ctrl_in_held          (from_ctrl_held),
        .ctrl_in_peer_reset    (from_ctrl_peer_reset),
        .ctrl_in_take          (from_ctrl_take),
        .ctrl_out_valid        (to_ctrl_valid),
        .ctrl_out_data         (to_ctrl_data),
        .ctrl_out_ready        (to_ctrl_ready),
        .ctrl_out_held         (to_ctrl_held),
        .pass_start            (pass_start),
        .pass_number           (pass_number),
        .pass_read_set         (pass_read_set),
        .pass_write_set        (pass_write_set),
        .pass_read_max         (pass_read_max),
        .pass_done             (pass_done),
        .pass_write_max        (pass_write_max),
        .pass_parity           (pass_parity),
        .pass_saturated        (pass_saturated),
        .pass_uncorrectable    (pass_uncorrectable),
        .pass_done_take        (pass_done_take),
        .drain_start           (drain_start),
        .drain_set             (drain_set),
        .drain_max             (drain_max),
        .drain_shift           (drain_shift),
        .drain_take            (drain_take_number),
        .drain_block           (drain_block),
        .drain_flags           (drain_flags),
        .drain_done            (drain_done),
        .drain_done_take       (drain_done_take),
        .output_end            (output_end),
        .output_end_lost       (output_end_lost),
        .output_end_block      (output_end_block),
        .output_end_flags      (output_end_flags),
        .output_end_take       (output_end_take),
        .abandon               (abandon),
        .close_taken           (close_taken),
        .close_lines           (close_lines),
        .table_write           (table_write),
        .table_address         (table_address),
        .table_data            (table_data),
        .table_ready           (table_ready)
    );

    // Seed and weight tables and the exponent sets, on the core clock
    wire [1:0]  scrub_request;
    wire [11:0] scrub_address;

    ctl_scrub #(
        .RAMS (2)
    ) scrub (
        .clk           (clk_core),
        .rst_copy      (rst_copy_core_scrub),
        .scrub_request (scrub_request),
        .scrub_address (scrub_address)
    );

    // =======================================================================
    // SDRAM controller and memory movers
    // =======================================================================
    wire [2:0]         ingest_request, ingest_walk_range, ingest_flush, ingest_accept, ingest_idle;
    wire [2:0]         ingest_done, ingest_credit;
    wire [5:0]         ingest_walk_slot;
    wire [3*LOG2N-1:0] ingest_walk_index;
    wire [2:0]         ingest_push;
    wire               ingest_word_error;
    wire [65:0]        ingest_word;

    wire [2:0]         drain_request, drain_walk_range, drain_flush, drain_accept, drain_idle;
    wire [2:0]         drain_walk_done, drain_read_valid;
    wire [5:0]         drain_walk_slot;
    wire [3*LOG2N-1:0] drain_walk_index;
    wire [2:0]         drain_credit;
    wire [63:0]        drain_read_data;

    wire [2:0]         pass_read_request, pass_read_walk_range, pass_read_flush, pass_read_accept;
    wire [2:0]         pass_read_idle, pass_read_done, pass_read_valid;
    wire [5:0]         pass_read_walk_slot;
    wire [3*LOG2N-1:0] pass_read_walk_index;
    wire [2:0]         pass_read_credit;
    wire [63:0]        pass_read_data;

    wire [2:0]         pass_write_request, pass_write_walk_range, pass_write_flush, pass_write_accept;
    wire [2:0]         pass_write_idle, pass_write_done, pass_write_credit;
    wire [5:0]         pass_write_walk_slot;
    wire [3*LOG2N-1:0] pass_write_walk_index;
    wire [2:0]         pass_write_push;
    wire               pass_write_word_error;
    wire [65:0]        pass_write_word;

    // Read data arrive in the I/O-cell registers on clk_sdram, so the
    // controller's read clocks are clk_sdram too. READ_LATENCY follows from
    // the forwarded clock phase and the pin stages (I/O Timing, section 4).
    wire sd_clk_unused_a;
    wire sd_clk_unused_b;

    sdram_controller #(
        .LOG2N          (LOG2N),
        .READ_LATENCY   (11),
        .POWERUP_CYCLES (SDRAM_POWERUP_CYCLES)
    ) sdram (
        .clk                   (clk_sdram),
        .clk_read_a            (clk_sdram),
        .clk_read_b            (clk_sdram),
        .rst_copy              (rst_copy_sdram_controller),
        .ingest_request        (ingest_request),
        .ingest_walk_slot      (ingest_walk_slot),
        .ingest_walk_range     (ingest_walk_range),
        .ingest_walk_index     (ingest_walk_index),
        .ingest_flush          (ingest_flush),
        .ingest_accept         (ingest_accept),
        .ingest_idle           (ingest_idle),
        .ingest_done           (ingest_done),
        .ingest_push           (ingest_push),
        .ingest_word           (ingest_word),
        .ingest_credit         (ingest_credit),
        .ingest_word_error     (ingest_word_error),
        .drain_request         (drain_request),
        .drain_walk_slot       (drain_walk_slot),
        .drain_walk_range      (drain_walk_range),
        .drain_walk_index      (drain_walk_index),
        .drain_flush           (drain_flush),
        .drain_accept          (drain_accept),
        .drain_idle            (drain_idle),
        .drain_done            (drain_walk_done),
        .drain_credit          (drain_credit),
        .drain_data            (drain_read_data),
        .drain_valid           (drain_read_valid),
        .pass_read_request     (pass_read_request),
        .pass_read_walk_slot   (pass_read_walk_slot),
        .pass_read_walk_range  (pass_read_walk_range),
        .pass_read_walk_index  (pass_read_walk_index),
        .pass_read_flush       (pass_read_flush),
        .pass_read_accept      (pass_read_accept),
        .pass_read_idle        (pass_read_idle),
        .pass_read_done        (pass_read_done),
        .pass_read_credit      (pass_read_credit),
        .pass_read_data        (pass_read_data),
        .pass_read_valid       (pass_read_valid),
        .pass_write_request    (pass_write_request),
        .pass_write_walk_slot  (pass_write_walk_slot),
        .pass_write_walk_range (pass_write_walk_range),
        .pass_write_walk_index (pass_write_walk_index),
        .pass_write_flush      (pass_write_flush),
        .pass_write_accept     (pass_write_accept),
        .pass_write_idle       (pass_write_idle),
        .pass_write_done       (pass_write_done),
        .pass_write_push       (pass_write_push),
        .pass_write_word       (pass_write_word),
        .pass_write_credit     (pass_write_credit),
        .pass_write_word_error (pass_write_word_error),
        .sd_clk_a              (sd_clk_unused_a),
        .sd_clk_b              (sd_clk_unused_b),
        .sd_cke                (sd_cke),
        .sd_cs_n               (sd_cs_n),
        .sd_ras_n              (sd_ras_n),
        .sd_cas_n              (sd_cas_n),
        .sd_we_n               (sd_we_n),
        .sd_ba                 (sd_ba),
        .sd_a                  (sd_a),
        .sd_dq_a               (sd_dq_a),
        .sd_dq_b               (sd_dq_b)
    );

    // Forwarded SDRAM clocks, each on its own PLL phase
    sdram_clock_out clock_out_a (.clk(clk_forward_a), .sd_clk(sd_clk_a));
    sdram_clock_out clock_out_b (.clk(clk_forward_b), .sd_clk(sd_clk_b));

    wire        frame_dropped;
    wire        block_lost;
    wire        ingest_parity_error;
    wire        pass_parity_error;
    wire        presence_corrected;
    wire        presence_uncorrectable;
    wire        message_error;

    wire        pair_mode;
    wire        rd_valid, rd_line_ready, rd_sol, rd_missing, rd_parity_error, rd_take;
    wire [11:0] rd_line_index;
    wire [15:0] rd_sample_re, rd_sample_im;
    wire        wr_push, wr_sol, wr_space, wr_error;
    wire [11:0] wr_line_index;
    wire [15:0] wr_sample_re, wr_sample_im;
    wire        dr_valid, dr_line_ready, dr_sol, dr_parity_error, dr_take, dr_take_engine;
    wire [11:0] dr_line_index;
    wire [15:0] dr_sample_re, dr_sample_im;

    mem_movers #(
        .LOG2N (LOG2N)
    ) movers (
        .clk                     (clk_sdram),
        .rst_sync                (rst_copy_sdram),
        .lines_ready             (lines_ready),
        .ready_line              (ready_line),
        .ready_take              (ready_take),
        .ready_block             (ready_block),
        .lines_held              (lines_held),
        .third_skipped           (third_skipped),
        .staging_index           (staging_index),
        .staging_data            (staging_data),
        .staging_parity_error    (staging_parity_error),
        .line_release            (line_release),
        .staging_held            (staging_held),
        .link_reset_event        (link_reset_event),
        .crc_errors_gray         (crc_errors_gray),
        .message_in_valid        (from_core_valid),
        .message_in_data         (from_core_data),
        .message_in_parity_error (from_core_parity_error),
        .message_in_take         (from_core_take),
        .message_out_valid       (to_core_message_valid),
        .message_out_data        (to_core_message_data),
        .message_out_ready       (to_core_message_ready),
        .ingest_request          (ingest_request),
        .ingest_walk_slot        (ingest_walk_slot),
        .ingest_walk_range       (ingest_walk_range),
        .ingest_walk_index       (ingest_walk_index),
        .ingest_flush            (ingest_flush),
        .ingest_accept           (ingest_accept),
        .ingest_idle             (ingest_idle),
        .ingest_done             (ingest_done),
        .ingest_push             (ingest_push),
        .ingest_word             (ingest_word),
        .ingest_credit           (ingest_credit),
        .ingest_word_error       (ingest_word_error),
        .drain_request           (drain_request),
        .drain_walk_slot         (drain_walk_slot),
        .drain_walk_range        (drain_walk_range),
        .drain_walk_index        (drain_walk_index),
        .drain_flush             (drain_flush),
        .drain_accept            (drain_accept),
        .drain_idle              (drain_idle),
        .drain_done              (drain_walk_done),
        .drain_credit            (drain_credit),
        .drain_data              (drain_read_data),
        .drain_valid             (drain_read_valid),
        .pass_read_request       (pass_read_request),
        .pass_read_walk_slot     (pass_read_walk_slot),
        .pass_read_walk_range    (pass_read_walk_range),
        .pass_read_walk_index    (pass_read_walk_index),
        .pass_read_flush         (pass_read_flush),
        .pass_read_accept        (pass_read_accept),
        .pass_read_idle          (pass_read_idle),
        .pass_read_credit        (pass_read_credit),
        .pass_read_data          (pass_read_data),
        .pass_read_valid         (pass_read_valid),
        .pass_write_request      (pass_write_request),
        .pass_write_walk_slot    (pass_write_walk_slot),
        .pass_write_walk_range   (pass_write_walk_range),
        .pass_write_walk_index   (pass_write_walk_index),
        .pass_write_flush        (pass_write_flush),
        .pass_write_accept       (pass_write_accept),
        .pass_write_idle         (pass_write_idle),
        .pass_write_done         (pass_write_done),
        .pass_write_push         (pass_write_push),
        .pass_write_word         (pass_write_word),
        .pass_write_credit       (pass_write_credit),
        .pass_write_word_error   (pass_write_word_error),
        .frame_dropped           (frame_dropped),
        .block_lost              (block_lost),
        .ingest_parity_error     (ingest_parity_error),
        .pass_parity_error       (pass_parity_error),
        .presence_corrected      (presence_corrected),
        .presence_uncorrectable  (presence_uncorrectable),
        .message_error           (message_error),
        .core_clk                (clk_core),
        .core_rst_sync           (rst_copy_core),
        .core_pair_mode          (pair_mode),
        .core_drain_abandon      (abandon),
        .rd_valid                (rd_valid),
        .rd_line_ready           (rd_line_ready),
        .rd_sol                  (rd_sol),
        .rd_line_index           (rd_line_index),
        .rd_sample_re            (rd_sample_re),
        .rd_sample_im            (rd_sample_im),
        .rd_missing              (rd_missing),
        .rd_parity_error         (rd_parity_error),
        .rd_take                 (rd_take),
        .wr_push                 (wr_push),
        .wr_sol                  (wr_sol),
        .wr_sample_re            (wr_sample_re),
        .wr_sample_im            (wr_sample_im),
        .wr_space                (wr_space),
        .wr_error                (wr_error),
        .dr_valid                (dr_valid),
        .dr_line_ready           (dr_line_ready),
        .dr_sol                  (dr_sol),
        .dr_line_index           (dr_line_index),
        .dr_sample_re            (dr_sample_re),
        .dr_sample_im            (dr_sample_im),
        .dr_parity_error         (dr_parity_error),
        .dr_take                 (dr_take)
    );

    // =======================================================================
    // Pass engines
    // =======================================================================
    wire                 engine_pass_busy;
    wire                 engine_pass_done;
    wire [2*LOG2N+1:0]   engine_pass_saturations;
    wire [LOG2N:0]       engine_pass_parity_lines;
    wire                 engine_phase_late;
    wire                 engine_table_write;
    wire [12:0]          engine_table_address;
    wire [47:0]          engine_table_data;
    wire                 engine_table_ready;
    wire                 engine_corrected;
    wire                 engine_uncorrectable;

    wire                 exponent_enable;
    wire                 exponent_active;
    wire [1:0]           exponent_set;
    wire [LOG2N-1:0]     exponent_address;
    wire [7:0]           exponent;
    wire                 exponent_error;

    core_pass12 #(
        .LOG2N       (LOG2N),
        .TWIDDLE_DIR (TABLE_DIR),
        .TABLE_DIR   (TABLE_DIR)
    ) pass12 (
        .clk                    (clk_core),
        .rst                    (rst_core_pass12),
        .start                  (pass_start),
        .start_pass             (pass_number),
        .start_read_set         (pass_read_set),
        .start_write_set        (pass_write_set),
        .start_read_max         (pass_read_max),
        .abandon                (abandon),
        .busy                   (engine_pass_busy),
        .done                   (engine_pass_done),
        .done_max               (pass_write_max),
        .done_saturations       (engine_pass_saturations),
        .done_parity_lines      (engine_pass_parity_lines),
        .done_phase_late        (engine_phase_late),
        .pair_mode              (pair_mode),
        .rd_valid               (rd_valid),
        .rd_sol                 (rd_sol),
        .rd_line_index          (rd_line_index),
        .rd_sample_re           (rd_sample_re),
        .rd_sample_im           (rd_sample_im),
        .rd_missing             (rd_missing),
        .rd_parity_error        (rd_parity_error),
        .rd_take                (rd_take),
        .wr_push                (wr_push),
        .wr_sol                 (wr_sol),
        .wr_line_index          (wr_line_index),
        .wr_sample_re           (wr_sample_re),
        .wr_sample_im           (wr_sample_im),
        .wr_space               (wr_space),
        .wr_error               (wr_error),
        .table_address          (engine_table_address),
        .table_data             (engine_table_data),
        .table_write            (engine_table_write),
        .table_ready            (engine_table_ready),
        .drain_exponent_enable  (exponent_enable),
        .drain_exponent_active  (exponent_active),
        .drain_exponent_set     (exponent_set),
        .drain_exponent_address (exponent_address),
        .drain_exponent         (exponent),
        .drain_exponent_error   (exponent_error),
        .phase_scrub_request    (scrub_request[0]),
        .exponent_scrub_request (scrub_request[1]),
        .secded_corrected       (engine_corrected),
        .secded_uncorrectable   (engine_uncorrectable)
    );

    wire               drain_busy;
    wire               drain_written;
    wire               drain_sent;
    wire               drain_abandoned;
    wire [2*LOG2N:0]   drain_saturations;
    wire [LOG2N:0]     drain_parity_lines;
    wire               drain_table_corrected;
    wire               drain_table_error;

    wire               source_ready;
    wire [15:0]        source_block;
    wire [15:0]        source_line;
    wire [15:0]        source_exponent;
    wire [15:0]        source_take;
    wire               source_read;
    wire [LOG2N-1:0]   source_index;
    wire [31:0]        source_data;
    wire               source_status_valid;
    wire [31:0]        source_status;
    wire               source_done;
    wire               source_cut;

    core_pass3 #(
        .LOG2N        (LOG2N),
        .TWIDDLE_DIR  (TABLE_DIR),
        .RESET_COPIES (3)
    ) pass3 (
        .clk                 (clk_core),
        .rst                 (rst_copy_core_pass3),
        .start               (drain_start),
        .start_set           (drain_set),
        .start_max           (drain_max),
        .start_shift         (drain_shift),
        .start_block         (drain_block),
        .start_take          (drain_take_number),
        .start_flags         (drain_flags),
        .abandon             (abandon),
        .busy                (drain_busy),
        .written             (drain_written),
        .sent                (drain_sent),
        .abandoned           (drain_abandoned),
        .done_saturations    (drain_saturations),
        .done_parity_lines   (drain_parity_lines),
        .dr_valid            (dr_valid),
        .dr_sol              (dr_sol),
        .dr_line_index       (dr_line_index),
        .dr_sample_re        (dr_sample_re),
        .dr_sample_im        (dr_sample_im),
        .dr_parity_error     (dr_parity_error),
        .dr_take             (dr_take_engine),
        .exponent_enable     (exponent_enable),
        .exponent_active     (exponent_active),
        .exponent_set        (exponent_set),
        .exponent_address    (exponent_address),
        .exponent            (exponent),
        .exponent_error      (exponent_error),
        .table_corrected     (drain_table_corrected),
        .table_error         (drain_table_error),
        .out_clk             (clk_link_out),
        .out_rst             (rst_link_out),
        .source_ready        (source_ready),
        .source_block        (source_block),
        .source_line         (source_line),
        .source_exponent     (source_exponent),
        .source_take         (source_take),
        .source_read         (source_read),
        .source_index        (source_index),
        .source_data         (source_data),
        .source_status_valid (source_status_valid),
        .source_status       (source_status),
        .source_done         (source_done),
        .source_cut          (source_cut)
    );

    wire [15:0]           lines_missing;
    wire [CORE_WIDTH-1:0] saturations_pass1;
    wire [CORE_WIDTH-1:0] saturations_pass2;
    wire [CORE_WIDTH-1:0] saturations_pass3;
    wire [15:0]           core_parity_lines;
    wire [15:0]           core_corrected;
    wire [15:0]           core_uncorrectable;

    top_core_glue #(
        .LOG2N      (LOG2N),
        .CORE_WIDTH (CORE_WIDTH)
    ) core_glue (
        .clk                       (clk_core),
        .rst                       (rst_core_glue),
        .pass_start                (pass_start),
        .pass_done_take            (pass_done_take),
        .pass_done                 (pass_done),
        .pass_parity               (pass_parity),
        .pass_saturated            (pass_saturated),
        .pass_uncorrectable        (pass_uncorrectable),
        .drain_start               (drain_start),
        .drain_block               (drain_block),
        .drain_flags               (drain_flags),
        .drain_done_take           (drain_done_take),
        .drain_done                (drain_done),
        .output_end_take           (output_end_take),
        .output_end                (output_end),
        .output_end_lost           (output_end_lost),
        .output_end_block          (output_end_block),
        .output_end_flags          (output_end_flags),
        .abandon                   (abandon),
        .table_write               (table_write),
        .table_address             (table_address),
        .table_data                (table_data),
        .table_ready               (table_ready),
        .close_taken               (close_taken),
        .close_lines               (close_lines),
        .pass_busy                 (engine_pass_busy),
        .pass_end                  (engine_pass_done),
        .pass_two                  (pair_mode),
        .pass_saturations          (engine_pass_saturations),
        .pass_parity_lines         (engine_pass_parity_lines),
        .pass_phase_late           (engine_phase_late),
        .pass_secded_corrected     (engine_corrected),
        .pass_secded_uncorrectable (engine_uncorrectable),
        .engine_table_ready        (engine_table_ready),
        .engine_table_write        (engine_table_write),
        .engine_table_address      (engine_table_address),
        .engine_table_data         (engine_table_data),
        .drain_busy                (drain_busy),
        .drain_written             (drain_written),
        .drain_sent                (drain_sent),
        .drain_abandoned           (drain_abandoned),
        .drain_saturations         (drain_saturations),
        .drain_parity_lines        (drain_parity_lines),
        .drain_table_corrected     (drain_table_corrected),
        .drain_table_error         (drain_table_error),
        .drain_take                (dr_take_engine),
        .drain_valid               (dr_valid),
        .drain_take_out            (dr_take),
        .lines_missing             (lines_missing),
        .saturations_pass1         (saturations_pass1),
        .saturations_pass2         (saturations_pass2),
        .saturations_pass3         (saturations_pass3),
        .parity_lines              (core_parity_lines),
        .corrected                 (core_corrected),
        .uncorrectable             (core_uncorrectable)
    );

    // =======================================================================
    // Output link
    // =======================================================================
    wire [15:0] out_word;
    wire        out_frame;
    wire        status_late;

    // The output crossing cuts a frame whose line it has lost by resetting
    // the formatter for one cycle
    lout_format #(
        .LOG2N        (LOG2N),
        .READ_LATENCY (2)
    ) formatter (
        .clk                 (clk_link_out),
        .rst                 (rst_link_out | source_cut),
        .source_ready        (source_ready),
        .source_block        (source_block),
        .source_line         (source_line),
        .source_exponent     (source_exponent),
        .source_take         (source_take),
        .source_read         (source_read),
        .source_index        (source_index),
        .source_data         (source_data),
        .source_status_valid (source_status_valid),
        .source_status       (source_status),
        .source_done         (source_done),
        .word                (out_word),
        .frame               (out_frame),
        .status_late         (status_late)
    );

    lout_phy transmitter (
        .eclk       (eclk_out),
        .sclk       (clk_link_out),
        .rst        (rst_link_out),
        .word       (out_word),
        .frame      (out_frame),
        .lout_clk   (lout_clk),
        .lout_frame (lout_frame),
        .lout_data  (lout_data)
    );

    // =======================================================================
    // Counters
    // =======================================================================
    top_counters #(
        .CORE_WIDTH (CORE_WIDTH)
    ) counters (
        .link_clk               (clk_link_in),
        .link_rst               (rst_link_in),
        .line_committed         (line_committed),
        .crc_errors_gray        (crc_errors_gray),
        .dropped_frames_gray    (dropped_frames_gray),
        .sdram_clk              (clk_sdram),
        .sdram_rst              (rst_sdram_counters),
        .frame_dropped          (frame_dropped),
        .block_lost             (block_lost),
        .ingest_parity_error    (ingest_parity_error),
        .pass_parity_error      (pass_parity_error),
        .presence_corrected     (presence_corrected),
        .presence_uncorrectable (presence_uncorrectable),
        .message_error          (message_error),
        .core_clk               (clk_core),
        .core_rst               (rst_core_counters),
        .lines_missing          (lines_missing),
        .saturations_pass1      (saturations_pass1),
        .saturations_pass2      (saturations_pass2),
        .saturations_pass3      (saturations_pass3),
        .core_parity_lines      (core_parity_lines),
        .core_corrected         (core_corrected),
        .core_uncorrectable     (core_uncorrectable),
        .clk                    (clk_ctrl),
        .rst                    (rst_ctrl),
        .count_select           (count_select),
        .count_delta            (count_delta)
    );

    // =======================================================================
    // Unused unit outputs
    // =======================================================================
    /* verilator lint_off UNUSED */
    wire unused = &{1'b0, rst_copy_link_in, rst_copy_link_out, link_locked, link_offset, link_held, marker_errors_gray,
                     link_return_event, status_held, to_sdram_peer_reset,
                     sd_clk_unused_a, sd_clk_unused_b,
                    from_core_held, from_core_peer_reset, to_core_message_held,
                    to_core_message_peer_reset, from_sdram_peer_reset, to_ctrl_peer_reset,
                    rd_line_ready, dr_line_ready, wr_line_index, pass_read_done,
                    scrub_address, status_late};
    /* verilator lint_on UNUSED */

    // =======================================================================
    // Simulation hooks
    // =======================================================================
`ifndef SYNTHESIS
    // Take-table load without the SPI port. The words go into the ctrl to
    // core crossing as the register file would send them, so the sequencer
    // checks, stores and commits them as after an SPI load.
    reg        backdoor_active;
    reg        backdoor_valid;
    reg [31:0] backdoor_data;
    reg        backdoor_accepted;

    initial begin
        backdoor_active   = 1'b0;
        backdoor_valid    = 1'b0;
        backdoor_data     = 32'd0;
        backdoor_accepted = 1'b0;
    end

    always @(posedge clk_ctrl)
        backdoor_accepted <= backdoor_valid & to_core_ready;

    assign to_core_valid      = backdoor_active ? backdoor_valid : regfile_core_valid;
    assign to_core_data       = backdoor_active ? backdoor_data : regfile_core_data;
    assign regfile_core_ready = to_core_ready & ~backdoor_active;

    task automatic backdoor_send(input [31:0] message);
        begin
            @(negedge clk_ctrl);
            backdoor_valid = 1'b1;
            backdoor_data  = message;
            @(negedge clk_ctrl);
            while (!backdoor_accepted)
                @(negedge clk_ctrl);
            backdoor_valid = 1'b0;
        end
    endtask

    task automatic load_table(input string path);
        integer    file;
        integer    words;
        reg [47:0] word;
        begin
            file = $fopen(path, "r");
            if (file == 0)
                $fatal(1, "engine_top: cannot read take table %s", path);
            wait (rst_ctrl === 1'b0 && rst_copy_core_sequencer === 3'b000);
            @(negedge clk_ctrl);
            while (regfile_core_valid)
                @(negedge clk_ctrl);
            backdoor_active = 1'b1;
            backdoor_send({4'd1, 2'd0, 26'd0});
            words = 0;
            while ($fscanf(file, "%h", word) == 1) begin
                backdoor_send({4'd2, 2'd0, 13'd0, words[12:0]});
                backdoor_send({4'd15, 2'd0, 10'd0, word[47:32]});
                backdoor_send({4'd15, 2'd0, 10'd0, word[31:16]});
                backdoor_send({4'd15, 2'd0, 10'd0, word[15:0]});
                words = words + 1;
            end
            $fclose(file);
            backdoor_send({4'd3, 2'd0, 13'd0, words[12:0]});
            @(negedge clk_ctrl);
            backdoor_active = 1'b0;
        end
    endtask

    // Slot states as STATUS reports them, taken from the core's messages.
    // Only the testbench reads them.
    /* verilator lint_off UNUSED */
    reg [2:0] slot_state [0:3];
    /* verilator lint_on UNUSED */

    initial begin : slot_state_reset
        integer slot;
        for (slot = 0; slot < 4; slot = slot + 1)
            slot_state[slot] = 3'd0;
    end

    always @(posedge clk_ctrl)
        if (status_valid && status_take && !status_parity_error && status_data[31:28] == 4'd1) begin
            slot_state[0] <= status_data[2:0];
            slot_state[1] <= status_data[5:3];
            slot_state[2] <= status_data[8:6];
            slot_state[3] <= status_data[11:9];
        end
`else
    assign to_core_valid      = regfile_core_valid;
    assign to_core_data       = regfile_core_data;
    assign regfile_core_ready = to_core_ready;
`endif

endmodule

`undef ENGINE_TABLE_DIR

`default_nettype wire
