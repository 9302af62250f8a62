// ---------------------------------------------------------------------------
// ctl_core_tb.sv : sequencer with core glue, table burst and abandon
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
`default_nettype none

module ctl_core_tb;

    localparam LOG2N       = 6;
    localparam TABLE_WORDS = 2601 + (1 << LOG2N);

    // Cycles the seed table stays busy after a word, its longest load
    localparam TABLE_BUSY = 16;

    // Clocks and resets
    reg ctrl_clk  = 1'b0;
    reg core_clk  = 1'b0;
    reg sdram_clk = 1'b0;
    always #10.0  ctrl_clk  = ~ctrl_clk;
    always #5.556 core_clk  = ~core_clk;
    always #4.0   sdram_clk = ~sdram_clk;

    reg arst = 1'b1;

    wire [2:0] core_rst_copy, table_rst_copy;
    wire       ctrl_rst, core_rst, sdram_rst;

    rst_domain core_reset  (.clk(core_clk), .arst({3{arst}}), .rst_copy(core_rst_copy), .rst(core_rst));
    rst_domain table_reset (.clk(core_clk), .arst({3{arst}}), .rst_copy(table_rst_copy), .rst());
    rst_sync   ctrl_reset  (.clk(ctrl_clk), .arst(arst), .rst(ctrl_rst));
    rst_sync   sdram_reset (.clk(sdram_clk), .arst(arst), .rst(sdram_rst));

    integer failures = 0;

    task check(input condition, input [8*72-1:0] what);
        if (!condition) begin
            failures = failures + 1;
            $display("FAIL %0t %0s", $time, what);
        end
    endtask

    // =======================================================================
    // Crossings
    // =======================================================================
    reg         host_valid = 1'b0;
    reg  [31:0] host_data  = 32'd0;
    wire        host_ready, host_held, host_peer;
    wire        at_core_valid, at_core_parity, at_core_take, at_core_held, at_core_peer;
    wire [31:0] at_core_data;

    ctl_msg_fifo to_core (
        .write_clk (ctrl_clk), .write_rst (ctrl_rst), .write_valid (host_valid),
        .write_data (host_data), .write_ready (host_ready), .write_held (host_held),
        .write_peer_reset (host_peer),
        .read_clk (core_clk), .read_rst (core_rst), .read_valid (at_core_valid),
        .read_data (at_core_data), .read_parity_error (at_core_parity), .read_take (at_core_take),
        .read_held (at_core_held), .read_peer_reset (at_core_peer)
    );

    wire        to_ctrl_valid, to_ctrl_ready, to_ctrl_held, to_ctrl_peer;
    wire [31:0] to_ctrl_data;
    wire        at_ctrl_valid, at_ctrl_parity, at_ctrl_held, at_ctrl_peer;
    wire [31:0] at_ctrl_data;

    ctl_msg_fifo to_ctrl (
        .write_clk (core_clk), .write_rst (core_rst), .write_valid (to_ctrl_valid),
        .write_data (to_ctrl_data), .write_ready (to_ctrl_ready), .write_held (to_ctrl_held),
        .write_peer_reset (to_ctrl_peer),
        .read_clk (ctrl_clk), .read_rst (ctrl_rst), .read_valid (at_ctrl_valid),
        .read_data (at_ctrl_data), .read_parity_error (at_ctrl_parity), .read_take (at_ctrl_valid),
        .read_held (at_ctrl_held), .read_peer_reset (at_ctrl_peer)
    );

    wire        to_sdram_valid, to_sdram_ready, to_sdram_held, to_sdram_peer;
    wire [31:0] to_sdram_data;
    wire        at_sdram_valid, at_sdram_parity, at_sdram_held, at_sdram_peer;
    wire [31:0] at_sdram_data;

    ctl_msg_fifo to_sdram (
        .write_clk (core_clk), .write_rst (core_rst), .write_valid (to_sdram_valid),
        .write_data (to_sdram_data), .write_ready (to_sdram_ready), .write_held (to_sdram_held),
        .write_peer_reset (to_sdram_peer),
        .read_clk (sdram_clk), .read_rst (sdram_rst), .read_valid (at_sdram_valid),
        .read_data (at_sdram_data), .read_parity_error (at_sdram_parity),
        .read_take (at_sdram_valid), .read_held (at_sdram_held), .read_peer_reset (at_sdram_peer)
    );

    reg         from_sdram_valid = 1'b0;
    reg  [31:0] from_sdram_data  = 32'd0;
    wire        from_sdram_ready, from_sdram_held, from_sdram_peer;
    wire        in_sdram_valid, in_sdram_parity, in_sdram_take, in_sdram_held, in_sdram_peer;
    wire [31:0] in_sdram_data;

    ctl_msg_fifo from_sdram (
        .write_clk (sdram_clk), .write_rst (sdram_rst), .write_valid (from_sdram_valid),
        .write_data (from_sdram_data), .write_ready (from_sdram_ready),
        .write_held (from_sdram_held), .write_peer_reset (from_sdram_peer),
        .read_clk (core_clk), .read_rst (core_rst), .read_valid (in_sdram_valid),
        .read_data (in_sdram_data), .read_parity_error (in_sdram_parity), .read_take (in_sdram_take),
        .read_held (in_sdram_held), .read_peer_reset (in_sdram_peer)
    );

    // =======================================================================
    // Sequencer and core glue
    // =======================================================================
    wire        pass_start, drain_start, abandon, pass_done_take, drain_done_take;
    wire        output_end_take, table_write, table_ready, close_taken;
    wire        pass_done, pass_parity, pass_saturated, pass_uncorrectable, drain_done;
    wire        output_end, output_end_lost;
    wire [1:0]  pass_number, pass_read_set, pass_write_set, drain_set;
    wire [7:0]  pass_read_max, drain_max;
    wire [4:0]  drain_shift;
    wire [15:0] drain_take, drain_block, output_end_block;
    wire [5:0]  drain_flags, output_end_flags;
    wire [12:0] table_address, close_lines;
    wire [47:0] table_data;

    ctl_sequencer #(.LOG2N(LOG2N)) sequencer (
        .clk                   (core_clk),
        .rst_copy              (core_rst_copy),
        .rst_table_copy        (table_rst_copy),
        .sdram_in_valid        (in_sdram_valid),
        .sdram_in_data         (in_sdram_data),
        .sdram_in_parity_error (in_sdram_parity),
        .sdram_in_held         (in_sdram_held),
        .sdram_in_take         (in_sdram_take),
        .sdram_out_valid       (to_sdram_valid),
        .sdram_out_data        (to_sdram_data),
        .sdram_out_ready       (to_sdram_ready),
        .sdram_out_held        (to_sdram_held),
        .ctrl_in_valid         (at_core_valid),
        .ctrl_in_data          (at_core_data),
        .ctrl_in_parity_error  (at_core_parity),
        .ctrl_in_held          (at_core_held),
        .ctrl_in_peer_reset    (at_core_peer),
        .ctrl_in_take          (at_core_take),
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
        .pass_write_max        (8'd3),
        .pass_parity           (pass_parity),
        .pass_saturated        (pass_saturated),
        .pass_uncorrectable    (pass_uncorrectable),
        .pass_done_take        (pass_done_take),
        .drain_start           (drain_start),
        .drain_set             (drain_set),
        .drain_max             (drain_max),
        .drain_shift           (drain_shift),
        .drain_take            (drain_take),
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

    reg         pass_end = 1'b0;

    // Pass 3 engine, modelled: busy from its start until the test ends it
    reg         drain_busy_model = 1'b0;
    reg         drain_end        = 1'b0;

    always @(posedge core_clk)
        if (drain_start)
            drain_busy_model <= 1'b1;
        else if (drain_end)
            drain_busy_model <= 1'b0;

    wire        engine_write;
    wire [12:0] engine_address;
    wire [47:0] engine_data;
    reg         engine_ready = 1'b1;

    /* verilator lint_off PINCONNECTEMPTY */
    top_core_glue #(.LOG2N(LOG2N)) glue (
        .clk                       (core_clk),
        .rst                       (core_rst),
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
        .pass_busy                 (1'b1),
        .pass_end                  (pass_end),
        .pass_two                  (1'b0),
        .pass_saturations          ({(2 * LOG2N + 2){1'b0}}),
        .pass_parity_lines         ({(LOG2N + 1){1'b0}}),
        .pass_phase_late           (1'b0),
        .pass_secded_corrected     (1'b0),
        .pass_secded_uncorrectable (1'b0),
        .engine_table_ready        (engine_ready),
        .engine_table_write        (engine_write),
        .engine_table_address      (engine_address),
        .engine_table_data         (engine_data),
        .drain_busy                (drain_busy_model),
        .drain_written             (drain_end),
        .drain_sent                (drain_end),
        .drain_abandoned           (1'b0),
        .drain_saturations         ({(2 * LOG2N + 1){1'b0}}),
        .drain_parity_lines        ({(LOG2N + 1){1'b0}}),
        .drain_table_corrected     (1'b0),
        .drain_table_error         (1'b0),
        .drain_take                (1'b0),
        .drain_valid               (1'b0),
        .drain_take_out            (),
        .lines_missing             (),
        .saturations_pass1         (),
        .saturations_pass2         (),
        .saturations_pass3         (),
        .parity_lines              (),
        .corrected                 (),
        .uncorrectable             ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // =======================================================================
    // Seed table, modelled
    // =======================================================================
    // Ready falls for TABLE_BUSY cycles after each word it takes
    function [47:0] word_of(input integer index);
        word_of = {index[15:0] ^ 16'hA5C3, 16'h0F0F + index[15:0], ~index[15:0]};
    endfunction

    integer table_stored = 0;
    integer table_wrong  = 0;
    integer busy_left    = 0;

    always @(posedge core_clk) begin
        if (engine_write && engine_ready) begin
            if (engine_address !== table_stored[12:0] || engine_data !== word_of(table_stored)) begin
                if (table_wrong < 4)
                    $display("     table word %0d: address %0d data %012X", table_stored,
                             engine_address, engine_data);
                table_wrong <= table_wrong + 1;
            end
            table_stored <= table_stored + 1;
            busy_left    <= TABLE_BUSY;
            engine_ready <= 1'b0;
        end else if (busy_left > 1) begin
            busy_left <= busy_left - 1;
        end else begin
            busy_left    <= 0;
            engine_ready <= 1'b1;
        end
    end

    // =======================================================================
    // Upsets in the held table word
    // =======================================================================
    // While the burst runs, one bit of one copy of the word that core_glue
    // holds is flipped every 37 core cycles, between edges. With +bad the
    // same bit of two copies is flipped, which the vote cannot mask, so the
    // burst check must fail.
    reg     upsets_on   = 1'b0;
    integer upsets      = 0;
    integer upset_cycle = 0;
    integer upset_copy;
    integer upset_bit;
    integer seed        = 7;

    // Bits 63 to 61 are the flags {ready, staged, writing}, the rest the word
    task flip_glue(input integer copy, input integer position);
        case (copy)
            0: if (position >= 61)
                   glue.kept_copy[0].flags.value[position - 61] = ~glue.kept_copy[0].flags.value[position - 61];
               else
                   glue.kept_copy[0].word[position] = ~glue.kept_copy[0].word[position];
            1: if (position >= 61)
                   glue.kept_copy[1].flags.value[position - 61] = ~glue.kept_copy[1].flags.value[position - 61];
               else
                   glue.kept_copy[1].word[position] = ~glue.kept_copy[1].word[position];
            default:
               if (position >= 61)
                   glue.kept_copy[2].flags.value[position - 61] = ~glue.kept_copy[2].flags.value[position - 61];
               else
                   glue.kept_copy[2].word[position] = ~glue.kept_copy[2].word[position];
        endcase
    endtask

    always @(negedge core_clk)
        if (upsets_on && ++upset_cycle % 37 == 0) begin
            upset_copy = $unsigned($random(seed)) % 3;
            upset_bit  = $unsigned($random(seed)) % 64;
            flip_glue(upset_copy, upset_bit);
            if ($test$plusargs("bad"))
                flip_glue((upset_copy + 1) % 3, upset_bit);
            upsets = upsets + 1;
        end

    // =======================================================================
    // Register file side, modelled
    // =======================================================================
    localparam [3:0] STATUS = 4'd1, BLOCK_END = 4'd2, REFUSED = 4'd3, ERROR = 4'd4;

    integer    errors    = 0;
    integer    refusals  = 0;
    integer    block_ends = 0;
    integer    lost_ends = 0;
    reg [31:0] last_status = 32'd0;

    always @(posedge ctrl_clk)
        if (at_ctrl_valid && !at_ctrl_parity)
            case (at_ctrl_data[31:28])
                STATUS:    last_status <= at_ctrl_data;
                BLOCK_END: begin
                    block_ends <= block_ends + 1;
                    if (at_ctrl_data[22])
                        lost_ends <= lost_ends + 1;
                end
                REFUSED:   refusals <= refusals + at_ctrl_data[1:0];
                ERROR:     errors   <= errors + at_ctrl_data[1:0];
                default:   errors   <= errors + 1;
            endcase

    // Valid stays high from one message to the next, so the crossing takes
    // a message at every edge where its ready is high
    task send_ctrl(input [31:0] message);
        begin
            host_valid <= 1'b1;
            host_data  <= message;
            @(posedge ctrl_clk);
            while (!host_ready)
                @(posedge ctrl_clk);
            host_valid <= 1'b0;
        end
    endtask

    // =======================================================================
    // The sdram side, modelled
    // =======================================================================
    localparam [3:0] SLOT_OPEN = 4'd1, SLOT_CLOSE = 4'd2, RESET_SEEN = 4'd5, CONTINUATION = 4'd15;
    localparam [3:0] WRITES_DONE = 4'd3;
    localparam [3:0] START_PASS = 4'd1, START_DRAIN = 4'd2, SLOT_FREE = 4'd3, RESET_NOTE = 4'd4;

    task send_sdram(input [3:0] kind, input [1:0] slot, input [25:0] payload);
        begin
            @(posedge sdram_clk);
            while (!from_sdram_ready)
                @(posedge sdram_clk);
            from_sdram_valid <= 1'b1;
            from_sdram_data  <= {kind, slot, payload};
            @(posedge sdram_clk);
            from_sdram_valid <= 1'b0;
        end
    endtask

    reg [31:0] sdram_log [0:1023];
    integer    sdram_count   = 0;
    integer    sdram_checked = 0;

    always @(posedge sdram_clk)
        if (at_sdram_valid) begin
            sdram_log[sdram_count % 1024] <= at_sdram_data;
            sdram_count                   <= sdram_count + 1;
        end

    // Waits for a message of one kind, skipping settings and the rest
    task wait_sdram(input [3:0] kind, input [25:0] payload, input [8*40-1:0] what);
        integer waited;
        reg     found;
        begin
            waited = 0;
            found  = 1'b0;
            while (!found && waited < 20000) begin
                if (sdram_checked < sdram_count) begin
                    found = sdram_log[sdram_checked % 1024][31:28] == kind &&
                            sdram_log[sdram_checked % 1024][25:0] == payload;
                    sdram_checked = sdram_checked + 1;
                end else begin
                    @(posedge sdram_clk);
                    waited = waited + 1;
                end
            end
            check(found, {"no message: ", what});
        end
    endtask

    // =======================================================================
    // Abandon watch
    // =======================================================================
    // When the copies return to LINK_RUN after an abandon, every report that
    // the abandon drops must already be cleared in core_glue
    wire [2:0] link_state  = sequencer.lane[0].sequencer.link_state;
    reg  [2:0] link_before = 3'd0;
    integer    stale_reports = 0;

    always @(posedge core_clk) begin
        link_before <= link_state;
        if (link_before == 3'd4 && link_state == 3'd2 && (pass_done || drain_done || output_end))
            stale_reports <= stale_reports + 1;
    end

    // =======================================================================
    // Sequence
    // =======================================================================
    integer    index;
    reg [47:0] word;
    integer    trial;
    integer    sent_before;
    integer    starts_before;

    initial begin
        #200;
        arst = 1'b0;
        repeat (40) @(posedge ctrl_clk);

        // Crossing restart with the sdram side
        wait_sdram(RESET_NOTE, 26'd0, "core announces its reset");
        send_sdram(RESET_SEEN, 2'd0, 26'd0);
        wait_sdram(RESET_NOTE, 26'd1, "core answers the sdram reset");
        send_sdram(RESET_SEEN, 2'd0, 26'd1);

        // -------------------------------------------------------------------
        // Whole take table as one burst through the crossing
        // -------------------------------------------------------------------
        // The messages are written as fast as the crossing takes them, which
        // is faster than the seed table stores words. Every word must arrive
        // in order, and the commit must be accepted.
        send_ctrl({4'd1, 2'd0, 26'd0});
        upsets_on = 1'b1;
        for (index = 0; index < TABLE_WORDS; index = index + 1) begin
            word = word_of(index);
            send_ctrl({4'd2, 2'd0, 13'd0, index[12:0]});
            send_ctrl({4'd15, 2'd0, 10'd0, word[47:32]});
            send_ctrl({4'd15, 2'd0, 10'd0, word[31:16]});
            send_ctrl({4'd15, 2'd0, 10'd0, word[15:0]});
        end
        send_ctrl({4'd3, 2'd0, 13'd0, TABLE_WORDS[12:0]});
        repeat (2000) @(posedge core_clk);
        upsets_on = 1'b0;
        @(posedge core_clk);

        $display("     table burst: %0d of %0d words stored, %0d wrong, %0d refused, %0d upsets",
                 table_stored, TABLE_WORDS, table_wrong, refusals, upsets);
        check(table_stored == TABLE_WORDS, "every table word of the burst stored");
        check(table_wrong == 0, "table words stored in order with their data");
        check(refusals == 0, "no table message refused");
        check(last_status[12] === 1'b1, "TABLE_VALID after the burst");

        // -------------------------------------------------------------------
        // Abandon with the sdram side's answer already waiting
        // -------------------------------------------------------------------
        // A block is in pass 1 when RESET_SEEN arrives from the sdram side.
        // The pass engine reports done during the abandon scan, so core_glue
        // holds the report until the registered abandon clears it. The
        // arrival moves by one sdram cycle per trial to meet every phase.
        for (trial = 0; trial < 36; trial = trial + 1) begin
            send_sdram(SLOT_OPEN, 2'd0, {5'd0, 5'd2, 16'd7});
            send_sdram(CONTINUATION, 2'd0, trial);
            send_sdram(SLOT_CLOSE, 2'd0, {13'd64, 9'd0, 4'd0});
            wait_sdram(START_PASS, 26'd1, "pass 1 starts");
            repeat (trial) @(posedge sdram_clk);
            send_sdram(RESET_SEEN, 2'd0, 26'd0);

            while (link_state != 3'd3)
                @(posedge core_clk);
            @(posedge core_clk);
            pass_end <= 1'b1;
            @(posedge core_clk);
            pass_end <= 1'b0;

            wait_sdram(RESET_NOTE, 26'd1, "core answers RESET_SEEN");
            repeat (100) @(posedge core_clk);
        end

        repeat (200) @(posedge ctrl_clk);
        $display("     abandon trials: %0d, reports seen after the abandon %0d, sequence errors %0d, block ends %0d (%0d lost)",
                 trial, stale_reports, errors, block_ends, lost_ends);
        check(stale_reports == 0, "no report left in core_glue when the copies run again");
        check(errors == 0, "no sequence error from an abandoned pass");
        check(block_ends == 36 && lost_ends == 36, "one lost BLOCK_END per abandoned block");

        // -------------------------------------------------------------------
        // Abandon of a block in pass 3
        // -------------------------------------------------------------------
        // The block runs both passes and starts its drain. The pass 3 engine
        // writes and sends its last line during the abandon scan, so
        // core_glue holds the output end and the drain report until the
        // registered abandon clears them. Only the scan's lost BLOCK_END
        // may reach the register file.
        sent_before = block_ends;
        for (trial = 0; trial < 30; trial = trial + 1) begin
            send_sdram(SLOT_OPEN, 2'd0, {5'd0, 5'd2, 16'd7});
            send_sdram(CONTINUATION, 2'd0, 26'd100 + trial);
            send_sdram(SLOT_CLOSE, 2'd0, {13'd64, 9'd0, 4'd0});
            wait_sdram(START_PASS, 26'd1, "pass 1 starts before a drain");
            @(posedge core_clk);
            pass_end <= 1'b1;
            @(posedge core_clk);
            pass_end <= 1'b0;
            send_sdram(WRITES_DONE, 2'd0, 26'd1);
            wait_sdram(START_PASS, 26'd2, "pass 2 starts before a drain");
            @(posedge core_clk);
            pass_end <= 1'b1;
            @(posedge core_clk);
            pass_end <= 1'b0;
            send_sdram(WRITES_DONE, 2'd0, 26'd2);
            wait_sdram(START_DRAIN, 26'd0, "drain starts");
            repeat (trial) @(posedge sdram_clk);
            send_sdram(RESET_SEEN, 2'd0, 26'd0);

            while (link_state != 3'd3)
                @(posedge core_clk);
            @(posedge core_clk);
            drain_end <= 1'b1;
            @(posedge core_clk);
            drain_end <= 1'b0;

            wait_sdram(RESET_NOTE, 26'd1, "core answers RESET_SEEN in pass 3");
            repeat (100) @(posedge core_clk);
        end

        repeat (200) @(posedge ctrl_clk);
        $display("     pass 3 abandon trials: %0d, reports seen after the abandon %0d, sequence errors %0d, block ends %0d (%0d lost)",
                 trial, stale_reports, errors, block_ends - sent_before, lost_ends - 36);
        check(stale_reports == 0, "no pass 3 report left in core_glue when the copies run again");
        check(errors == 0, "no sequence error from an abandoned drain");
        check(block_ends == sent_before + 30 && lost_ends == 66,
              "one lost BLOCK_END per block abandoned in pass 3");
        // -------------------------------------------------------------------
        // A slot that opens after a table load began
        // -------------------------------------------------------------------
        // TABLE_BEGIN clears TABLE_VALID before SLOT_OPEN arrives, as when
        // ingest opens the slot before the withdrawal reaches it. The block
        // must not be processed: it is freed at its close and reported lost.
        send_ctrl({4'd1, 2'd0, 26'd0});
        repeat (200) @(posedge core_clk);
        check(last_status[12] === 1'b0, "TABLE_VALID cleared by TABLE_BEGIN");
        sent_before = block_ends;
        starts_before = sdram_count;
        send_sdram(SLOT_OPEN, 2'd0, {5'd0, 5'd2, 16'd7});
        send_sdram(CONTINUATION, 2'd0, 26'd99);
        send_sdram(SLOT_CLOSE, 2'd0, {13'd64, 9'd0, 4'd0});
        wait_sdram(SLOT_FREE, 26'd0, "slot freed after a load began");
        repeat (200) @(posedge ctrl_clk);
        check(block_ends == sent_before + 1 && lost_ends == 67, "block opened during the load lost");
        begin : no_start
            integer message;
            for (message = starts_before; message < sdram_count; message = message + 1)
                check(sdram_log[message % 1024][31:28] != START_PASS,
                      "no pass for a block opened during the load");
        end
        check(errors == 0, "no sequence error from the rejected block");

        check(sequencer.lane[0].sequencer.state == sequencer.lane[1].sequencer.state &&
              sequencer.lane[1].sequencer.state == sequencer.lane[2].sequencer.state,
              "sequencer copies agree");
        check(glue.kept_copy[0].flags.q == glue.kept_copy[1].flags.q &&
              glue.kept_copy[1].flags.q == glue.kept_copy[2].flags.q,
              "core_glue flag copies agree");

        if (failures == 0)
            $display("PASS ctl_core");
        else
            $display("FAIL ctl_core: %0d checks failed", failures);
        $finish;
    end

    initial begin
        #20_000_000;
        $display("FAIL ctl_core: time-out");
        $finish;
    end

endmodule

`default_nettype wire
