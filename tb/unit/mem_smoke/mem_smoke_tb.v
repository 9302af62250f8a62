// ---------------------------------------------------------------------------
// mem_smoke_tb.v : memory movers with controller and devices
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
`default_nettype none

module mem_smoke_tb;

    parameter LOG2N = 6;

    localparam N        = 1 << LOG2N;
    localparam PAIRS    = N / 2;
    localparam TAKE     = 16'h1234;
    localparam PERIOD   = 16'd100;
    localparam [31:0] KEY_1 = 32'h5a0f_c3a5;
    localparam [31:0] KEY_2 = 32'h0ff0_9669;

    // =======================================================================
    // Clocks and resets
    // =======================================================================
    reg clk        = 1'b0;
    reg clk_forward_a = 1'b0;
    reg clk_forward_b = 1'b0;
    reg core_clk   = 1'b0;
    reg link_clk   = 1'b0;
    reg rst        = 1'b1;
    reg core_rst   = 1'b1;
    reg link_rst   = 1'b1;

    always #4.0 clk = ~clk;
    always #5.55 core_clk = ~core_clk;
    always #5.0 link_clk = ~link_clk;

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
        .clk                    (clk),
        .clk_read_a             (clk),
        .clk_read_b             (clk),
        .rst_copy               ({3{rst}}),
        .ingest_request         (ingest_request),
        .ingest_walk_slot       (ingest_walk_slot),
        .ingest_walk_range      (ingest_walk_range),
        .ingest_walk_index      (ingest_walk_index),
        .ingest_flush           (ingest_flush),
        .ingest_accept          (ingest_accept),
        .ingest_idle            (ingest_idle),
        .ingest_done            (ingest_done),
        .ingest_push            (ingest_push),
        .ingest_word            (ingest_word),
        .ingest_credit          (ingest_credit),
        .ingest_word_error      (ingest_word_error),
        .drain_request          (drain_request),
        .drain_walk_slot        (drain_walk_slot),
        .drain_walk_range       (drain_walk_range),
        .drain_walk_index       (drain_walk_index),
        .drain_flush            (drain_flush),
        .drain_accept           (drain_accept),
        .drain_idle             (drain_idle),
        .drain_done             (drain_done),
        .drain_credit           (drain_credit),
        .drain_data             (drain_data),
        .drain_valid            (drain_valid),
        .pass_read_request      (pass_read_request),
        .pass_read_walk_slot    (pass_read_walk_slot),
        .pass_read_walk_range   (pass_read_walk_range),
        .pass_read_walk_index   (pass_read_walk_index),
        .pass_read_flush        (pass_read_flush),
        .pass_read_accept       (pass_read_accept),
        .pass_read_idle         (pass_read_idle),
        .pass_read_done         (pass_read_done),
        .pass_read_credit       (pass_read_credit),
        .pass_read_data         (pass_read_data),
        .pass_read_valid        (pass_read_valid),
        .pass_write_request     (pass_write_request),
        .pass_write_walk_slot   (pass_write_walk_slot),
        .pass_write_walk_range  (pass_write_walk_range),
        .pass_write_walk_index  (pass_write_walk_index),
        .pass_write_flush       (pass_write_flush),
        .pass_write_accept      (pass_write_accept),
        .pass_write_idle        (pass_write_idle),
        .pass_write_done        (pass_write_done),
        .pass_write_push        (pass_write_push),
        .pass_write_word        (pass_write_word),
        .pass_write_credit      (pass_write_credit),
        .pass_write_word_error  (pass_write_word_error),
        .sd_clk_a               (),
        .sd_clk_b               (),
        .sd_cke                 (sd_cke),
        .sd_cs_n                (sd_cs_n),
        .sd_ras_n               (sd_ras_n),
        .sd_cas_n               (sd_cas_n),
        .sd_we_n                (sd_we_n),
        .sd_ba                  (sd_ba),
        .sd_a                   (sd_a),
        .sd_dq_a                (sd_dq_a),
        .sd_dq_b                (sd_dq_b)
    );

    // Channel B clock arrives later on the board
    wire device_clk_b;

    assign sd_clk_a = clk_forward_a;
    assign sd_clk_b = clk_forward_b;
    assign #(1.0) device_clk_b = sd_clk_b;

    // Two x16 devices per channel, with the power-up wait of the short start
    sdr_sdram #(.T_INIT(1000.0)) device_a0 (
        .clk (sd_clk_a), .cke (sd_cke), .cs_n (sd_cs_n), .ras_n (sd_ras_n), .cas_n (sd_cas_n),
        .we_n (sd_we_n), .ba (sd_ba), .a (sd_a), .dqm (2'b00), .dq (sd_dq_a[15:0])
    );

    sdr_sdram #(.T_INIT(1000.0)) device_a1 (
        .clk (sd_clk_a), .cke (sd_cke), .cs_n (sd_cs_n), .ras_n (sd_ras_n), .cas_n (sd_cas_n),
        .we_n (sd_we_n), .ba (sd_ba), .a (sd_a), .dqm (2'b00), .dq (sd_dq_a[31:16])
    );

    sdr_sdram #(.T_INIT(1000.0)) device_b0 (
        .clk (device_clk_b), .cke (sd_cke), .cs_n (sd_cs_n), .ras_n (sd_ras_n), .cas_n (sd_cas_n),
        .we_n (sd_we_n), .ba (sd_ba), .a (sd_a), .dqm (2'b00), .dq (sd_dq_b[15:0])
    );

    sdr_sdram #(.T_INIT(1000.0)) device_b1 (
        .clk (device_clk_b), .cke (sd_cke), .cs_n (sd_cs_n), .ras_n (sd_ras_n), .cas_n (sd_cas_n),
        .we_n (sd_we_n), .ba (sd_ba), .a (sd_a), .dqm (2'b00), .dq (sd_dq_b[31:16])
    );

    // =======================================================================
    // Input staging, written here as the deframer would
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
    wire        up_valid, up_ready, up_take, up_parity_error;
    wire [31:0] up_data;
    wire        down_valid, down_ready, down_parity_error, down_take;
    wire [31:0] down_data;
    wire        mover_out_valid, mover_out_ready, mover_in_take;
    wire [31:0] mover_out_data;
    reg         send_valid = 1'b0;
    reg  [31:0] send_data  = 32'd0;
    reg         receive_take;

    ctl_msg_fifo #(.INPUT_STAGE(1)) to_core (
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

    ctl_msg_fifo #(.INPUT_STAGE(1)) to_sdram (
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

    assign down_ready = 1'b1;

    // =======================================================================
    // Movers
    // =======================================================================
    reg         core_pair_mode = 1'b0;
    wire        rd_valid, rd_line_ready, rd_sol, rd_missing, rd_parity_error;
    wire [11:0] rd_line_index;
    wire [15:0] rd_sample_re, rd_sample_im;
    reg         rd_take;
    reg         wr_push = 1'b0;
    reg         wr_sol  = 1'b0;
    reg  [31:0] wr_sample = 32'd0;
    wire        wr_space, wr_error;
    wire        dr_valid, dr_line_ready, dr_sol, dr_parity_error;
    wire [11:0] dr_line_index;
    wire [15:0] dr_sample_re, dr_sample_im;
    reg         dr_take;
    wire        frame_dropped, block_lost, ingest_parity_error, pass_parity_error;
    wire        presence_corrected, presence_uncorrectable, message_error;

    mem_movers #(
        .LOG2N (LOG2N)
    ) dut (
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
    // Upsets of the strobes, buffer holds and pass message registers
    // =======================================================================
    // With +upset=1 one copy of one register is inverted for a cycle every
    // 1,009 cycles, in turn over the nine registers and their three copies,
    // and the run must pass. With +upset=2 two copies of the same register
    // are inverted at once, which the vote cannot mask, and the run must
    // fail. The registers are the four strobes, the sdram-side holds of the
    // three buffers, the valid flag of the pass copies' messages and the
    // ready and valid of the input stage of the queue to the core.
    integer upset;
    integer upset_cycle;
    integer upset_count;

    task invert;
        input integer strobe;
        input integer copy;
        case (3 * strobe + copy)
            0:  dut.ingest.copy[0].push_strobe = !dut.ingest.copy[0].push_strobe;
            1:  dut.ingest.copy[1].push_strobe = !dut.ingest.copy[1].push_strobe;
            2:  dut.ingest.copy[2].push_strobe = !dut.ingest.copy[2].push_strobe;
            3:  dut.pass.copy[0].push_strobe   = !dut.pass.copy[0].push_strobe;
            4:  dut.pass.copy[1].push_strobe   = !dut.pass.copy[1].push_strobe;
            5:  dut.pass.copy[2].push_strobe   = !dut.pass.copy[2].push_strobe;
            6:  dut.pass.copy[0].credit_pulse  = !dut.pass.copy[0].credit_pulse;
            7:  dut.pass.copy[1].credit_pulse  = !dut.pass.copy[1].credit_pulse;
            8:  dut.pass.copy[2].credit_pulse  = !dut.pass.copy[2].credit_pulse;
            9:  dut.drain.copy[0].credit_pulse = !dut.drain.copy[0].credit_pulse;
            10: dut.drain.copy[1].credit_pulse = !dut.drain.copy[1].credit_pulse;
            11: dut.drain.copy[2].credit_pulse = !dut.drain.copy[2].credit_pulse;
            12: dut.pass.read_buffer.hold_copy[0].sdram_register.value
                    = ~dut.pass.read_buffer.hold_copy[0].sdram_register.value;
            13: dut.pass.read_buffer.hold_copy[1].sdram_register.value
                    = ~dut.pass.read_buffer.hold_copy[1].sdram_register.value;
            14: dut.pass.read_buffer.hold_copy[2].sdram_register.value
                    = ~dut.pass.read_buffer.hold_copy[2].sdram_register.value;
            15: dut.pass.write_buffer.hold_copy[0].sdram_register.value
                    = ~dut.pass.write_buffer.hold_copy[0].sdram_register.value;
            16: dut.pass.write_buffer.hold_copy[1].sdram_register.value
                    = ~dut.pass.write_buffer.hold_copy[1].sdram_register.value;
            17: dut.pass.write_buffer.hold_copy[2].sdram_register.value
                    = ~dut.pass.write_buffer.hold_copy[2].sdram_register.value;
            18: dut.drain.read_buffer.hold_copy[0].sdram_register.value
                    = ~dut.drain.read_buffer.hold_copy[0].sdram_register.value;
            19: dut.drain.read_buffer.hold_copy[1].sdram_register.value
                    = ~dut.drain.read_buffer.hold_copy[1].sdram_register.value;
            20: dut.drain.read_buffer.hold_copy[2].sdram_register.value
                    = ~dut.drain.read_buffer.hold_copy[2].sdram_register.value;
            21: dut.pass.message_copy[0].register.value[8]
                    = !dut.pass.message_copy[0].register.value[8];
            22: dut.pass.message_copy[1].register.value[8]
                    = !dut.pass.message_copy[1].register.value[8];
            23: dut.pass.message_copy[2].register.value[8]
                    = !dut.pass.message_copy[2].register.value[8];
            24: to_core.input_stage.stage_copy[0].register.value
                    = ~to_core.input_stage.stage_copy[0].register.value;
            25: to_core.input_stage.stage_copy[1].register.value
                    = ~to_core.input_stage.stage_copy[1].register.value;
            26: to_core.input_stage.stage_copy[2].register.value
                    = ~to_core.input_stage.stage_copy[2].register.value;
            default: ;
        endcase
    endtask

    // Inverted between edges, so the receivers take the wrong value once
    always @(negedge clk) begin
        if (rst || upset == 0) begin
            upset_cycle = 0;
            upset_count = 0;
        end else begin
            upset_cycle = upset_cycle + 1;
            if (upset_cycle == 1009) begin
                upset_cycle = 0;
                invert((upset_count / 3) % 9, upset_count % 3);
                if (upset == 2)
                    invert((upset_count / 3) % 9, (upset_count + 1) % 3);
                upset_count = upset_count + 1;
            end
        end
    end

    // =======================================================================
    // Expected slot contents, range line r, sample c, stored format
    // =======================================================================
    reg [31:0] expected [0:4*N*N-1];
    reg        present  [0:4*N-1];
    integer    errors;
    integer    fault;
    integer    repeats;

    function [15:0] input_word;
        input [15:0] block;
        input [11:0] line;
        input [11:0] column;
        reg   [31:0] x;
        begin
            x = {block[3:0], line[9:0], column[9:0], 8'h5b} * 32'h9e37_79b1;
            input_word = x[31:16] ^ x[15:0];
        end
    endfunction

    function [31:0] stored;
        input [15:0] word;
        begin
            stored = {word[7], word[7:0], 7'd0, word[15], word[15:8], 7'd0};
        end
    endfunction

    // =======================================================================
    // Sequencer side of the messages
    // =======================================================================
    reg [31:0] inbox [0:63];
    reg        used  [0:63];
    integer    inbox_count;
    integer    inbox_used;

    // Decisions are made on the falling edge, so every handshake is stable
    // at the rising edge that takes it.
    always @(negedge core_clk) begin
        receive_take = 1'b0;
        if (!core_rst && up_valid) begin
            receive_take = 1'b1;
            if (up_parity_error) begin
                errors = errors + 1;
                $display("%t ERROR: message parity", $realtime);
            end
            if (inbox_count > 0 && inbox[inbox_count - 1][31:28] == 4'd1 && up_data[31:28] != 4'd15) begin
                errors = errors + 1;
                $display("%t ERROR: SLOT_OPEN without its block number", $realtime);
            end
            inbox[inbox_count] = up_data;
            used[inbox_count]  = 1'b0;
            inbox_count = inbox_count + 1;
            $display("%t message from sdram: type %0d slot %0d payload %h", $realtime,
                     up_data[31:28], up_data[27:26], up_data[25:0]);
        end
    end

    task send;
        input [3:0]  kind;
        input [1:0]  slot;
        input [25:0] payload;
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

    // Messages of different movers may come in any order, so the first
    // unused message of the type and slot is taken.
    task expect_message;
        input [3:0]  kind;
        input [1:0]  slot;
        input [25:0] payload;
        input [25:0] mask;
        integer      waited;
        integer      found;
        integer      m;
        begin
            waited = 0;
            found  = -1;
            while (found < 0 && waited < 100000) begin
                for (m = inbox_count - 1; m >= 0; m = m - 1)
                    if (!used[m] && inbox[m][31:28] == kind && inbox[m][27:26] == slot)
                        found = m;
                if (found < 0) begin
                    @(posedge core_clk);
                    waited = waited + 1;
                end
            end
            if (found < 0) begin
                errors = errors + 1;
                $display("%t ERROR: no message of type %0d slot %0d", $realtime, kind, slot);
            end else begin
                used[found] = 1'b1;
                inbox_used  = inbox_used + 1;
                if ((inbox[found][25:0] & mask) !== (payload & mask)) begin
                    errors = errors + 1;
                    $display("%t ERROR: message %h, expected type %0d slot %0d payload %h", $realtime,
                             inbox[found], kind, slot, payload & mask);
                end
            end
        end
    endtask

    // =======================================================================
    // Core model, reads lines, returns them changed by a key
    // =======================================================================
    // Pass 1 and 3 lines are azimuth lines (column c, sample r). Pass 2 lines
    // are range lines (line r, sample c). Lines queue for write-back.
    reg [31:0] line_queue [0:3*N-1];
    reg [11:0] queue_line [0:2];
    integer    queued_lines;
    integer    read_pass;
    integer    read_slot;
    integer    read_line;
    integer    read_sample;
    integer    write_line_slot;
    integer    write_sample;
    integer    written_lines;
    integer    lines_read;
    reg [31:0] lfsr;
    reg [31:0] got;
    reg [31:0] want;
    reg        want_missing;
    integer    row;
    integer    col;

    function integer location;
        input integer slot;
        input integer r;
        input integer c;
        begin
            location = (slot * N + r) * N + c;
        end
    endfunction

    always @(negedge core_clk) begin
        lfsr    = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        rd_take = 1'b0;
        dr_take = 1'b0;

        // Read side, with stalls
        if (read_pass != 0 && lines_read < N && queued_lines < 2 && lfsr[2:0] != 3'd0) begin
            if (read_pass == 3 ? dr_valid : rd_valid) begin
                got = read_pass == 3 ? {dr_sample_im, dr_sample_re} : {rd_sample_im, rd_sample_re};
                if (read_pass == 2) begin
                    row = read_line;
                    col = read_sample;
                end else begin
                    row = read_sample;
                    col = read_line;
                end
                want_missing = read_pass == 1 && !present[read_slot * N + row];
                want = want_missing ? 32'd0 : expected[location(read_slot, row, col)];
                if ((read_pass == 3 ? dr_line_index : rd_line_index) !== read_line
                    || (read_pass == 3 ? dr_sol : rd_sol) !== (read_sample == 0)) begin
                    errors = errors + 1;
                    $display("%t ERROR: pass %0d line %0d sample %0d came as line %0d sol %b", $realtime,
                             read_pass, read_line, read_sample, read_pass == 3 ? dr_line_index : rd_line_index,
                             read_pass == 3 ? dr_sol : rd_sol);
                end
                if (got !== want || (read_pass != 3 && rd_missing !== want_missing)
                    || (read_pass == 3 ? dr_parity_error : rd_parity_error) !== 1'b0) begin
                    errors = errors + 1;
                    if (errors < 20)
                        $display("%t ERROR: pass %0d line %0d sample %0d read %h missing %b, expected %h missing %b",
                                 $realtime, read_pass, read_line, read_sample, got,
                                 read_pass == 3 ? 1'b0 : rd_missing, want, want_missing);
                end
                if (read_pass == 3)
                    dr_take = 1'b1;
                else
                    rd_take = 1'b1;
                if (read_pass != 3) begin
                    line_queue[((written_lines + queued_lines) % 3) * N + read_sample] =
                        got ^ (read_pass == 1 ? KEY_1 : KEY_2);
                    queue_line[(written_lines + queued_lines) % 3] = read_line;
                end
                read_sample = read_sample + 1;
                if (read_sample == N) begin
                    read_sample = 0;
                    read_line   = read_line + 1;
                    lines_read  = lines_read + 1;
                    if (read_pass != 3)
                        queued_lines = queued_lines + 1;
                end
            end
        end

        // Write side, with stalls
        wr_push <= 1'b0;
        wr_sol  <= 1'b0;
        if (queued_lines > 0 && wr_space && lfsr[5:3] != 3'd0) begin
            wr_push   <= 1'b1;
            wr_sol    <= write_sample == 0;
            wr_sample <= line_queue[(written_lines % 3) * N + write_sample];
            row = read_pass == 2 ? queue_line[written_lines % 3] : write_sample;
            col = read_pass == 2 ? write_sample : queue_line[written_lines % 3];
            expected[location(read_slot, row, col)] = line_queue[(written_lines % 3) * N + write_sample];
            write_sample = write_sample + 1;
            if (write_sample == N) begin
                write_sample  = 0;
                written_lines = written_lines + 1;
                queued_lines  = queued_lines - 1;
            end
        end
    end

    task run_pass;
        input integer pass;
        input integer slot;
        integer waited;
        begin
            @(posedge core_clk);
            read_slot      = slot;
            read_line      = 0;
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
            if (waited >= 60000) begin
                errors = errors + 1;
                $display("%t ERROR: pass %0d stalled after %0d lines read, %0d written", $realtime,
                         pass, lines_read, written_lines);
            end
            read_pass = 0;
            if (pass == 3)
                expect_message(4'd4, slot, 26'd0, 26'd0);
            else
                expect_message(4'd3, slot, pass, 26'h3);
            $display("%t pass %0d of slot %0d done", $realtime, pass, slot);
        end
    endtask

    // =======================================================================
    // Input frames
    // =======================================================================
    task frame;
        input [15:0] take;
        input [15:0] block;
        input integer line;
        input        good;
        input        record;
        integer      c;
        integer      slot;
        begin
            @(posedge link_clk);
            while (!staging.slot_free)
                @(posedge link_clk);
            frame_begin <= 1'b1;
            @(posedge link_clk);
            frame_begin <= 1'b0;
            frame_take  <= take;
            frame_block <= block;
            frame_line  <= line;
            for (c = 0; c < N; c = c + 1) begin
                sample_valid <= 1'b1;
                sample_index <= c;
                sample_word  <= input_word(block, line, c);
                @(posedge link_clk);
            end
            sample_valid <= 1'b0;
            line_end     <= 1'b1;
            line_good    <= good;
            @(posedge link_clk);
            line_end  <= 1'b0;
            line_good <= 1'b0;
            if (!good)
                crc_count <= crc_count + 16'd1;
            if (record) begin
                slot = block == 16'd8 ? 1 : 0;
                present[slot * N + line] = 1'b1;
                for (c = 0; c < N; c = c + 1)
                    expected[location(slot, line, c)] = stored(input_word(block, line, c)
                        ^ ((fault == 1 && line == 3 && c == 5) ? 16'h0100 : 16'h0000));
            end
            repeat (20) @(posedge link_clk);
        end
    endtask

    // =======================================================================
    // Event counts and the end
    // =======================================================================
    integer dropped_count;
    integer lost_count;

    always @(posedge clk) begin
        if (frame_dropped)
            dropped_count = dropped_count + 1;
        if (block_lost)
            lost_count = lost_count + 1;
        if (ingest_parity_error || pass_parity_error || presence_uncorrectable || message_error) begin
            errors = errors + 1;
            $display("%t ERROR: event ingest parity %b pass parity %b presence %b message %b", $realtime,
                     ingest_parity_error, pass_parity_error, presence_uncorrectable, message_error);
        end
    end

    always @(posedge core_clk)
        if (wr_error) begin
            errors = errors + 1;
            $display("%t ERROR: write buffer push error", $realtime);
        end

    integer line;
    integer k;
    integer waited_reset;
    reg     seen_greeting;
    reg     seen_answer;

    initial begin
        errors        = 0;
        inbox_count   = 0;
        inbox_used    = 0;
        read_pass     = 0;
        queued_lines  = 0;
        written_lines = 0;
        lines_read    = 0;
        write_sample  = 0;
        dropped_count = 0;
        lost_count    = 0;
        lfsr          = 32'hace1_0001;
        rd_take       = 1'b0;
        dr_take       = 1'b0;
        receive_take  = 1'b0;
        if (!$value$plusargs("fault=%d", fault))
            fault = 0;
        if (!$value$plusargs("repeats=%d", repeats))
            repeats = 0;
        if (!$value$plusargs("upset=%d", upset))
            upset = 0;
        for (k = 0; k < 4 * N; k = k + 1)
            present[k] = 1'b0;

        repeat (10) @(posedge clk);
        rst      = 1'b0;
        core_rst = 1'b0;
        link_rst = 1'b0;

        // Restart handshake, each side announces its reset and answers the other
        send(4'd4, 2'd0, 26'd0);
        seen_greeting = 1'b0;
        seen_answer   = 1'b0;
        waited_reset  = 0;
        while (!(seen_greeting && seen_answer) && waited_reset < 20000) begin
            @(posedge core_clk);
            waited_reset = waited_reset + 1;
            for (k = 0; k < inbox_count; k = k + 1)
                if (!used[k]) begin
                    used[k]    = 1'b1;
                    inbox_used = inbox_used + 1;
                    if (inbox[k] == {4'd5, 28'd0}) begin
                        seen_greeting = 1'b1;
                        send(4'd4, 2'd0, 26'd1);
                    end else if (inbox[k] == {4'd5, 28'd1})
                        seen_answer = 1'b1;
                    else begin
                        errors = errors + 1;
                        $display("ERROR: unexpected message %h during restart", inbox[k]);
                    end
                end
        end
        if (!(seen_greeting && seen_answer)) begin
            errors = errors + 1;
            $display("ERROR: restart handshake incomplete");
        end

        // Settings snapshot: enable, shift 2, line period, then the take
        send(4'd5, 2'd0, {4'd0, 1'b1, 5'd2, PERIOD});
        send(4'd15, 2'd0, {10'd0, TAKE});
        repeat (20) @(posedge core_clk);

        // Block 7: line 9 fails its CRC, lines 20 and 21 never come, a frame of
        // another take and a repeated line are dropped
        for (line = 0; line < N; line = line + 1) begin
            if (line == 9)
                frame(TAKE, 16'd7, line, 1'b0, 1'b0);
            else if (line == 20 || line == 21)
                ;
            else
                frame(TAKE, 16'd7, line, 1'b1, !(fault == 2 && line == 40));
            if (line == 12)
                frame(16'h9999, 16'd7, 13, 1'b1, 1'b0);
            if (line == 30)
                frame(TAKE, 16'd7, 30, 1'b1, 1'b0);

            // Two repeats between the lines of pair 5 put line 11 in the
            // fourth staging line
            if (line == 10 && repeats != 0) begin
                frame(TAKE, 16'd7, 8, 1'b1, 1'b0);
                frame(TAKE, 16'd7, 7, 1'b1, 1'b0);
            end
        end
        expect_message(4'd1, 2'd0, {5'd0, 5'd2, TAKE}, 26'h3ffffff);
        expect_message(4'd15, 2'd0, 26'd7, 26'h3ffffff);

        // Block 8 closes block 7 with its first frame and fills slot 1 while
        // block 7 goes through its passes
        fork
            for (line = 0; line < N; line = line + 1)
                frame(TAKE, 16'd8, line, 1'b1, 1'b1);
            begin
                expect_message(4'd2, 2'd0, {13'd61, 8'd0, 5'b00101}, 26'h3ffffff);
                expect_message(4'd1, 2'd1, {5'd0, 5'd2, TAKE}, 26'h3ffffff);
                expect_message(4'd15, 2'd1, 26'd8, 26'h3ffffff);
                run_pass(1, 0);
            end
        join
        expect_message(4'd2, 2'd1, {13'd64, 8'd0, 5'b00000}, 26'h3ffffff);
        run_pass(2, 0);
        run_pass(3, 0);

        // Slot 0 comes back. Block 9 takes it and stops after line 8, whose
        // partner never comes, so the timeout places line 8 alone and closes
        // the slot, while block 8 goes through pass 1.
        send(4'd3, 2'd0, 26'd0);
        for (k = 0; k < N; k = k + 1)
            present[k] = 1'b0;
        fork
            begin
                for (line = 0; line < 6; line = line + 1)
                    frame(TAKE, 16'd9, line, 1'b1, 1'b1);
                frame(TAKE, 16'd9, 8, 1'b1, 1'b1);
            end
            run_pass(1, 1);
        join
        expect_message(4'd1, 2'd0, {5'd0, 5'd2, TAKE}, 26'h3ffffff);
        expect_message(4'd15, 2'd0, 26'd9, 26'h3ffffff);
        expect_message(4'd2, 2'd0, {13'd7, 8'd0, 5'b00001}, 26'h3ffffff);
        run_pass(1, 0);

        repeat (100) @(posedge clk);
        if (dropped_count != (repeats != 0 ? 4 : 2) || lost_count != 0) begin
            errors = errors + 1;
            $display("ERROR: %0d frames dropped, %0d blocks lost, expected %0d and 0", dropped_count, lost_count,
                     repeats != 0 ? 4 : 2);
        end
        if (inbox_used != inbox_count) begin
            errors = errors + 1;
            $display("ERROR: %0d messages left over", inbox_count - inbox_used);
        end
        errors = errors + device_a0.errors + device_a1.errors + device_b0.errors + device_b1.errors;
        if (upset != 0)
            $display("%0d register upsets", upset_count);
        if (errors == 0)
            $display("mem_smoke: 1 passed, 0 failed");
        else
            $display("mem_smoke: 0 passed, 1 failed (%0d errors)", errors);
        $finish;
    end

    initial begin
        #20_000_000;
        $display("mem_smoke: 0 passed, 1 failed (time-out)");
        $finish;
    end

    // A run with two copies upset may stall, so it stops at three times the
    // length of a clean run
    initial begin
        #1_000_000;
        if (upset == 2) begin
            $display("mem_smoke: 0 passed, 1 failed (time-out)");
            $finish;
        end
    end

endmodule

`default_nettype wire
