// ---------------------------------------------------------------------------
// fault_mem_tb.sv : memory mover stimulus for upset campaigns
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
`default_nettype none

module fault_mem_tb;

    localparam LOG2N  = 6;
    localparam N      = 1 << LOG2N;
    localparam TAKE   = 16'h1234;
    localparam PERIOD = 16'd100;

    // =======================================================================
    // Clocks and resets
    // =======================================================================
    // The core and link clocks are offset so that no edge of theirs meets a
    // falling edge of the sdram clock, where upsets land
    reg clk           = 1'b0;
    reg clk_forward_a = 1'b0;
    reg clk_forward_b = 1'b0;
    reg core_clk      = 1'b0;
    reg link_clk   = 1'b0;
    reg rst        = 1'b1;
    reg core_rst   = 1'b1;
    reg link_rst   = 1'b1;

    always #4.0 clk = ~clk;

    initial begin
        #1.3;
        forever #5.55 core_clk = ~core_clk;
    end

    initial begin
        #0.7;
        forever #5.0 link_clk = ~link_clk;
    end

    // Forwarded SDRAM clocks on the phase of PLL A's CLKOS2 and CLKOS3
    initial begin
        #3.333;
        forever #4.0 clk_forward_a = ~clk_forward_a;
    end

    initial begin
        #3.333;
        forever #4.0 clk_forward_b = ~clk_forward_b;
    end

    // =======================================================================
    // SDRAM controller and devices
    // =======================================================================
    wire [2:0]         ingest_request, ingest_walk_range, ingest_flush, ingest_accept, ingest_idle, ingest_done;
    wire [2:0]         ingest_credit;
    wire [5:0]         ingest_walk_slot;
    wire [3*LOG2N-1:0] ingest_walk_index;
    wire [2:0]         ingest_push;
    wire               ingest_word_error;
    wire [65:0]        ingest_word;
    wire [2:0]         drain_request, drain_walk_range, drain_flush, drain_accept, drain_idle, drain_done;
    wire [2:0]         drain_valid;
    wire [5:0]         drain_walk_slot;
    wire [3*LOG2N-1:0] drain_walk_index;
    wire [2:0]         drain_credit;
    wire [63:0]        drain_data;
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

    wire        sd_clk_a, sd_clk_b, sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n;
    wire [1:0]  sd_ba;
    wire [12:0] sd_a;
    wire [31:0] sd_dq_a, sd_dq_b;

    sdram_controller #(
        .LOG2N          (LOG2N),
        .POWERUP_CYCLES (200)
    ) controller (
        .clk                   (clk),
        .clk_read_a            (clk),
        .clk_read_b            (clk),
        .rst_copy              ({3{rst}}),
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
        .drain_done            (drain_done),
        .drain_credit          (drain_credit),
        .drain_data            (drain_data),
        .drain_valid           (drain_valid),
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
        .sd_clk_a              (),
        .sd_clk_b              (),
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

    wire device_clk_b;

    assign sd_clk_a = clk_forward_a;
    assign sd_clk_b = clk_forward_b;
    assign #(1.0) device_clk_b = sd_clk_b;

    sdr_sdram #(.T_INIT(1000.0), .FILL(16'h0000)) device_a0 (
        .clk (sd_clk_a), .cke (sd_cke), .cs_n (sd_cs_n), .ras_n (sd_ras_n), .cas_n (sd_cas_n),
        .we_n (sd_we_n), .ba (sd_ba), .a (sd_a), .dqm (2'b00), .dq (sd_dq_a[15:0])
    );

    sdr_sdram #(.T_INIT(1000.0), .FILL(16'h0000)) device_a1 (
        .clk (sd_clk_a), .cke (sd_cke), .cs_n (sd_cs_n), .ras_n (sd_ras_n), .cas_n (sd_cas_n),
        .we_n (sd_we_n), .ba (sd_ba), .a (sd_a), .dqm (2'b00), .dq (sd_dq_a[31:16])
    );

    sdr_sdram #(.T_INIT(1000.0), .FILL(16'h0000)) device_b0 (
        .clk (device_clk_b), .cke (sd_cke), .cs_n (sd_cs_n), .ras_n (sd_ras_n), .cas_n (sd_cas_n),
        .we_n (sd_we_n), .ba (sd_ba), .a (sd_a), .dqm (2'b00), .dq (sd_dq_b[15:0])
    );

    sdr_sdram #(.T_INIT(1000.0), .FILL(16'h0000)) device_b1 (
        .clk (device_clk_b), .cke (sd_cke), .cs_n (sd_cs_n), .ras_n (sd_ras_n), .cas_n (sd_cas_n),
        .we_n (sd_we_n), .ba (sd_ba), .a (sd_a), .dqm (2'b00), .dq (sd_dq_b[31:16])
    );

    // =======================================================================
    // Input staging
    // =======================================================================
    reg              frame_begin  = 1'b0;
    reg              sample_valid = 1'b0;
    reg  [LOG2N-1:0] sample_index = {LOG2N{1'b0}};
    reg  [15:0]      sample_word  = 16'd0;
    reg  [15:0]      frame_take   = 16'd0;
    reg  [15:0]      frame_block  = 16'd0;
    reg  [11:0]      frame_line   = 12'd0;
    reg              line_end     = 1'b0;
    reg              line_good    = 1'b0;
    reg  [15:0]      crc_count    = 16'd0;
    wire             committed, overflow, write_held;

    wire [1:0]       lines_ready;
    wire [35:0]      ready_line;
    wire [47:0]      ready_take;
    wire [47:0]      ready_block;
    wire [2:0]       lines_held;
    wire             third_skipped;
    wire [LOG2N-1:0] staging_index;
    wire [95:0]      staging_data;
    wire [2:0]       staging_parity_error;
    wire             line_release, staging_held, link_reset_event;

    lin_staging #(
        .LOG2N (LOG2N)
    ) staging (
        .write_clk         (link_clk),
        .write_rst         (link_rst),
        .frame_begin       (frame_begin),
        .sample_valid      (sample_valid),
        .sample_index      (sample_index),
        .sample_word       (sample_word),
        .take              (frame_take),
        .block             (frame_block),
        .line_number       (frame_line),
        .line_end          (line_end),
        .line_good         (line_good),
        .committed         (committed),
        .overflow          (overflow),
        .write_held        (write_held),
        .read_clk          (clk),
        .read_rst          (rst),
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
        .read_held         (staging_held),
        .link_reset_event  (link_reset_event)
    );

    // =======================================================================
    // Message crossings
    // =======================================================================
    wire        up_valid, up_ready, up_parity_error;
    wire [31:0] up_data;
    wire        down_valid, down_parity_error, down_take;
    wire [31:0] down_data;
    wire        mover_out_valid, mover_out_ready;
    wire [31:0] mover_out_data;
    reg         send_valid   = 1'b0;
    reg  [31:0] send_data    = 32'd0;
    reg         receive_take = 1'b0;

    ctl_msg_fifo to_core (
        .write_clk         (clk),
        .write_rst         (rst),
        .write_valid       (mover_out_valid),
        .write_data        (mover_out_data),
        .write_ready       (mover_out_ready),
        .write_held        (),
        .write_peer_reset  (),
        .read_clk          (core_clk),
        .read_rst          (core_rst),
        .read_valid        (up_valid),
        .read_data         (up_data),
        .read_parity_error (up_parity_error),
        .read_take         (receive_take),
        .read_held         (),
        .read_peer_reset   ()
    );

    ctl_msg_fifo to_sdram (
        .write_clk         (core_clk),
        .write_rst         (core_rst),
        .write_valid       (send_valid),
        .write_data        (send_data),
        .write_ready       (up_ready),
        .write_held        (),
        .write_peer_reset  (),
        .read_clk          (clk),
        .read_rst          (rst),
        .read_valid        (down_valid),
        .read_data         (down_data),
        .read_parity_error (down_parity_error),
        .read_take         (down_take),
        .read_held         (),
        .read_peer_reset   ()
    );

    // =======================================================================
    // Movers
    // =======================================================================
    reg         core_pair_mode = 1'b0;
    wire        rd_valid, rd_line_ready, rd_sol, rd_missing, rd_parity_error;
    wire [11:0] rd_line_index;
    wire [15:0] rd_sample_re, rd_sample_im;
    reg         rd_take   = 1'b0;
    reg         wr_push   = 1'b0;
    reg         wr_sol    = 1'b0;
    reg  [31:0] wr_sample = 32'd0;
    wire        wr_space, wr_error;
    wire        dr_valid, dr_line_ready, dr_sol, dr_parity_error;
    wire [11:0] dr_line_index;
    wire [15:0] dr_sample_re, dr_sample_im;
    reg         dr_take = 1'b0;
    wire        frame_dropped, block_lost, ingest_parity_error, pass_parity_error;
    wire        presence_corrected, presence_uncorrectable, message_error;

    mem_movers #(
        .LOG2N (LOG2N)
    ) movers (
        .clk                     (clk),
        .rst_sync                ({3{rst}}),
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
        .crc_errors_gray         (crc_count ^ (crc_count >> 1)),
        .message_in_valid        (down_valid),
        .message_in_data         (down_data),
        .message_in_parity_error (down_parity_error),
        .message_in_take         (down_take),
        .message_out_valid       (mover_out_valid),
        .message_out_data        (mover_out_data),
        .message_out_ready       (mover_out_ready),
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
        .drain_done              (drain_done),
        .drain_credit            (drain_credit),
        .drain_data              (drain_data),
        .drain_valid             (drain_valid),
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
        .core_clk                (core_clk),
        .core_rst_sync           ({3{core_rst}}),
        .core_pair_mode          (core_pair_mode),
        .core_drain_abandon      (1'b0),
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
        .wr_sample_re            (wr_sample[15:0]),
        .wr_sample_im            (wr_sample[31:16]),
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
    // Sequencer side of the messages
    // =======================================================================
    reg [31:0] inbox [0:255];
    reg        used  [0:255];
    integer    inbox_count = 0;

    always @(negedge core_clk) begin
        receive_take = 1'b0;
        if (!core_rst && up_valid && inbox_count < 256) begin
            receive_take       = 1'b1;
            inbox[inbox_count] = up_data;
            used[inbox_count]  = 1'b0;
            inbox_count        = inbox_count + 1;
        end
    end

    task send(input [3:0] kind, input [1:0] slot, input [25:0] payload);
        begin
            @(posedge core_clk);
            while (!up_ready)
                @(posedge core_clk);
            send_valid <= 1'b1;
            send_data  <= {kind, slot, payload};
            @(posedge core_clk);
            send_valid <= 1'b0;
        end
    endtask

    // The first unused message of the type, and of the slot unless it is 3
    task wait_message(input [3:0] kind, input [2:0] slot, input [25:0] payload, input [25:0] mask);
        integer waited;
        integer found;
        integer m;
        begin
            waited = 0;
            found  = -1;
            while (found < 0 && waited < 100000) begin
                for (m = inbox_count - 1; m >= 0; m = m - 1)
                    if (!used[m] && inbox[m][31:28] == kind && (slot[2] || inbox[m][27:26] == slot[1:0])
                        && (inbox[m][25:0] & mask) == (payload & mask))
                        found = m;
                if (found < 0) begin
                    @(posedge core_clk);
                    waited = waited + 1;
                end
            end
            if (found < 0)
                $display("fault_mem_tb: no message of type %0d slot %0d at %0t", kind, slot, $time);
            else
                used[found] = 1'b1;
        end
    endtask

    // =======================================================================
    // Core model, reads lines and writes them back changed, with stalls
    // =======================================================================
    reg [31:0] line_queue [0:3*N-1];
    integer    queued_lines  = 0;
    integer    read_pass     = 0;
    integer    read_sample   = 0;
    integer    write_sample  = 0;
    integer    written_lines = 0;
    integer    lines_read    = 0;
    reg [31:0] lfsr = 32'hace1_0001;
    reg [31:0] got;

    always @(negedge core_clk) begin
        lfsr    = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        rd_take = 1'b0;
        dr_take = 1'b0;

        if (read_pass != 0 && lines_read < N && queued_lines < 2 && lfsr[2:0] != 3'd0) begin
            if (read_pass == 3 ? dr_valid : rd_valid) begin
                got = read_pass == 3 ? {dr_sample_im, dr_sample_re} : {rd_sample_im, rd_sample_re};
                if (read_pass == 3)
                    dr_take = 1'b1;
                else begin
                    rd_take = 1'b1;
                    line_queue[((written_lines + queued_lines) % 3) * N + read_sample] =
                        got ^ {lfsr[15:0], lfsr[31:16]};
                end
                read_sample = read_sample + 1;
                if (read_sample == N) begin
                    read_sample = 0;
                    lines_read  = lines_read + 1;
                    if (read_pass != 3)
                        queued_lines = queued_lines + 1;
                end
            end
        end

        wr_push <= 1'b0;
        wr_sol  <= 1'b0;
        if (queued_lines > 0 && wr_space && lfsr[5:3] != 3'd0) begin
            wr_push   <= 1'b1;
            wr_sol    <= write_sample == 0;
            wr_sample <= line_queue[(written_lines % 3) * N + write_sample];
            write_sample = write_sample + 1;
            if (write_sample == N) begin
                write_sample  = 0;
                written_lines = written_lines + 1;
                queued_lines  = queued_lines - 1;
            end
        end
    end

    task run_pass(input integer pass, input integer slot);
        integer waited;
        begin
            @(posedge core_clk);
            read_sample    = 0;
            lines_read     = 0;
            written_lines  = 0;
            write_sample   = 0;
            queued_lines   = 0;
            core_pair_mode = pass == 2;
            read_pass      = pass;
            if (pass == 3)
                send(4'd2, slot, 26'd0);
            else
                send(4'd1, slot, pass);
            waited = 0;
            while ((lines_read < N || (pass != 3 && written_lines < N)) && waited < 60000) begin
                @(posedge core_clk);
                waited = waited + 1;
            end
            read_pass = 0;
            if (pass == 3)
                wait_message(4'd4, {1'b0, slot[1:0]}, 26'd0, 26'd0);
            else
                wait_message(4'd3, {1'b0, slot[1:0]}, pass, 26'h3);
        end
    endtask

    // =======================================================================
    // Frame source, fed from a list so that frames and passes overlap
    // =======================================================================
    reg [47:0] frames [0:511];
    integer    frames_queued = 0;
    integer    frames_sent   = 0;

    function [15:0] input_word(input [15:0] block, input [11:0] line, input [11:0] column);
        reg [31:0] x;
        begin
            x = {block[3:0], line[9:0], column[9:0], 8'h5b} * 32'h9e37_79b1;
            input_word = x[31:16] ^ x[15:0];
        end
    endfunction

    // {take, block, good, line}
    task queue_frame(input [15:0] take, input [15:0] block, input integer line, input good);
        begin
            frames[frames_queued] = {take, block, 3'd0, good, line[11:0]};
            frames_queued         = frames_queued + 1;
        end
    endtask

    integer    column;
    reg [47:0] current;

    initial begin
        @(negedge link_rst);
        forever begin
            @(posedge link_clk);
            if (frames_sent < frames_queued && staging.slot_free) begin
                current     = frames[frames_sent];
                frame_begin <= 1'b1;
                @(posedge link_clk);
                frame_begin <= 1'b0;
                frame_take  <= current[47:32];
                frame_block <= current[31:16];
                frame_line  <= current[11:0];
                for (column = 0; column < N; column = column + 1) begin
                    sample_valid <= 1'b1;
                    sample_index <= column[LOG2N-1:0];
                    sample_word  <= input_word(current[31:16], current[11:0], column[11:0]);
                    @(posedge link_clk);
                end
                sample_valid <= 1'b0;
                line_end     <= 1'b1;
                line_good    <= current[12];
                @(posedge link_clk);
                line_end  <= 1'b0;
                line_good <= 1'b0;
                if (!current[12])
                    crc_count <= crc_count + 16'd1;
                frames_sent = frames_sent + 1;
                repeat (20) @(posedge link_clk);
            end
        end
    end

    // =======================================================================
    // Sequence
    // =======================================================================
    integer line;

    initial begin
        repeat (10) @(posedge clk);
        rst      = 1'b0;
        core_rst = 1'b0;
        link_rst = 1'b0;

        // Restart handshake, each side announces its reset and answers the other
        send(4'd4, 2'd0, 26'd0);
        wait_message(4'd5, 3'd0, 26'd0, 26'd1);
        send(4'd4, 2'd0, 26'd1);
        wait_message(4'd5, 3'd0, 26'd1, 26'd1);

        send(4'd5, 2'd0, {4'd0, 1'b1, 5'd2, PERIOD});
        send(4'd15, 2'd0, {10'd0, TAKE});
        repeat (20) @(posedge core_clk);

        // Block 7 with a CRC failure, two missing lines, a frame of another
        // take and a repeated line
        for (line = 0; line < N; line = line + 1) begin
            if (line != 20 && line != 21)
                queue_frame(TAKE, 16'd7, line, line != 9);
            if (line == 12)
                queue_frame(16'h9999, 16'd7, 13, 1'b1);
            if (line == 30)
                queue_frame(TAKE, 16'd7, 30, 1'b1);
        end
        wait_message(4'd1, 3'd0, 26'd0, 26'd0);
        wait_message(4'd15, 3'd0, 26'd0, 26'd0);

        // Block 8 closes block 7 and fills slot 1 during pass 1 of block 7
        for (line = 0; line < N; line = line + 1)
            queue_frame(TAKE, 16'd8, line, 1'b1);
        wait_message(4'd2, 3'd0, 26'd0, 26'd0);
        run_pass(1, 0);
        wait_message(4'd2, 3'd1, 26'd0, 26'd0);
        run_pass(2, 0);
        run_pass(3, 0);

        // Slot 0 back, block 9 stops early and closes on the timeout while
        // block 8 goes through pass 1
        send(4'd3, 2'd0, 26'd0);
        for (line = 0; line < 6; line = line + 1)
            queue_frame(TAKE, 16'd9, line, 1'b1);
        queue_frame(TAKE, 16'd9, 8, 1'b1);
        run_pass(1, 1);
        wait_message(4'd2, 3'd0, 26'd0, 26'd0);
        run_pass(1, 0);

        repeat (100) @(posedge clk);
        $finish;
    end

    initial begin
        #3_000_000;
        $display("fault_mem_tb: time-out");
        $finish;
    end

endmodule

`default_nettype wire
