// ---------------------------------------------------------------------------
// link_input_tb.v : input link loopback smoke test
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
`default_nettype none

module link_input_tb;

    localparam LOG2N = 6;
    localparam N     = 1 << LOG2N;
    localparam MAX_LINES = 64;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------
    reg  pll_eclk = 1'b0;
    reg  pll_run  = 1'b1;
    reg  sdram_clk = 1'b0;
    reg  ctrl_clk  = 1'b0;
    reg  board_rst = 1'b1;
    reg  sdram_rst_in = 1'b0;
    reg  link_rst_in  = 1'b0;

    always #2.5 if (pll_run) pll_eclk = ~pll_eclk;
    always #4.0 sdram_clk = ~sdram_clk;
    always #10.0 ctrl_clk = ~ctrl_clk;

    wire tx_eclk, tx_sclk;
    wire tx_rst, sdram_rst, ctrl_rst, link_rst, count_rst;

    lout_clocks tx_clocks (
        .pll_eclk      (pll_eclk),
        .eclk_stop     (1'b0),
        .divider_reset (1'b0),
        .eclk          (tx_eclk),
        .sclk          (tx_sclk)
    );

    rst_sync tx_reset    (.clk(tx_sclk),   .arst(board_rst), .rst(tx_rst));
    rst_sync sdram_reset (.clk(sdram_clk), .arst(board_rst | sdram_rst_in), .rst(sdram_rst));
    rst_sync ctrl_reset  (.clk(ctrl_clk),  .arst(board_rst), .rst(ctrl_rst));

    // ------------------------------------------------------------------------
    // Transmitter and loop
    // ------------------------------------------------------------------------
    reg  [15:0] tx_word  = 16'd0;
    reg         tx_frame = 1'b0;
    wire        lout_clk, lout_frame;
    wire [3:0]  lout_data;
    wire        lin_clk, lin_frame;
    wire [3:0]  lin_data;

    lout_phy transmitter (
        .eclk       (tx_eclk),
        .sclk       (tx_sclk),
        .rst        (tx_rst),
        .word       (tx_word),
        .frame      (tx_frame),
        .lout_clk   (lout_clk),
        .lout_frame (lout_frame),
        .lout_data  (lout_data)
    );

    link_loop loop (
        .tx_clk   (lout_clk),
        .tx_frame (lout_frame),
        .tx_data  (lout_data),
        .rx_clk   (lin_clk),
        .rx_frame (lin_frame),
        .rx_data  (lin_data)
    );

    // ------------------------------------------------------------------------
    // Receiver
    // ------------------------------------------------------------------------
    wire        link_clk;
    wire [3:0]  frame_bits;
    wire [15:0] lane_bits;
    wire        eclk_stop, divider_reset;
    wire        beacon, link_reset_request;
    wire        clock_present, loss_event, return_event;

    lin_phy receiver (
        .lin_clk       (lin_clk),
        .lin_frame     (lin_frame),
        .lin_data      (lin_data),
        .eclk_stop     (eclk_stop),
        .divider_reset (divider_reset),
        .link_clk      (link_clk),
        .frame_bits    (frame_bits),
        .lane_bits     (lane_bits)
    );

    reg [7:0] loss_cycles = 8'd16;
    integer   loss_value;

    lin_monitor #(
        .RETURN_CYCLES (64)
    ) monitor (
        .clk                (ctrl_clk),
        .rst                (ctrl_rst),
        .beacon             (beacon),
        .loss_cycles        (loss_cycles),
        .link_reset_request (link_reset_request),
        .eclk_stop          (eclk_stop),
        .divider_reset      (divider_reset),
        .clock_present      (clock_present),
        .loss_event         (loss_event),
        .return_event       (return_event)
    );

    rst_sync link_reset (
        .clk     (link_clk),
        .arst    (board_rst | link_reset_request | link_rst_in),
        .rst     (link_rst)
    );

    rst_sync count_reset (
        .clk     (link_clk),
        .arst    (board_rst),
        .rst     (count_rst)
    );

    wire             locked, link_held, line_committed, staging_held, link_reset_event;
    wire [1:0]       offset;
    wire [15:0]      crc_errors_gray, dropped_frames_gray, marker_errors_gray;
    wire [1:0]       lines_ready;
    wire [35:0]      ready_line;
    wire [47:0]      ready_take, ready_block;
    reg  [LOG2N-1:0] read_index = {LOG2N{1'b0}};
    wire [95:0]      read_data;
    wire [2:0]       read_parity_error;
    reg              line_release = 1'b0;

    lin_link #(
        .LOG2N (LOG2N)
    ) dut (
        .link_clk            (link_clk),
        .link_rst            (link_rst),
        .count_rst           (count_rst),
        .frame_bits          (frame_bits),
        .lane_bits           (lane_bits),
        .beacon              (beacon),
        .locked              (locked),
        .offset              (offset),
        .link_held           (link_held),
        .line_committed      (line_committed),
        .crc_errors_gray     (crc_errors_gray),
        .dropped_frames_gray (dropped_frames_gray),
        .marker_errors_gray  (marker_errors_gray),
        .sdram_clk           (sdram_clk),
        .sdram_rst           (sdram_rst),
        .lines_ready         (lines_ready),
        .ready_line          (ready_line),
        .ready_take          (ready_take),
        .ready_block         (ready_block),
        .read_index          (read_index),
        .read_data           (read_data),
        .read_parity_error   (read_parity_error),
        .line_release        (line_release),
        .staging_held        (staging_held),
        .link_reset_event    (link_reset_event)
    );

    // ------------------------------------------------------------------------
    // Reference CRC-32/BZIP2, byte at a time
    // ------------------------------------------------------------------------
    function [31:0] crc_byte;
        input [31:0] crc;
        input [7:0]  data;
        integer b;
        begin
            crc_byte = crc ^ {data, 24'd0};
            for (b = 0; b < 8; b = b + 1)
                crc_byte = crc_byte[31] ? ({crc_byte[30:0], 1'b0} ^ 32'h04C11DB7) : {crc_byte[30:0], 1'b0};
        end
    endfunction

    // ------------------------------------------------------------------------
    // Expected lines
    // ------------------------------------------------------------------------
    reg [15:0] expect_take   [0:MAX_LINES-1];
    reg [15:0] expect_block  [0:MAX_LINES-1];
    reg [11:0] expect_line   [0:MAX_LINES-1];
    reg [15:0] expect_sample [0:MAX_LINES*N-1];
    integer    expected = 0;
    integer    received = 0;
    integer    failures = 0;
    integer    crc_drops_sent = 0;
    integer    drops_sent = 0;
    integer    resets_seen = 0;
    integer    fault = 0;
    integer    seed = 1;

    reg [15:0] frame_words [0:N+7];

    // Kinds of frame
    localparam GOOD     = 0;
    localparam BAD_CRC  = 1;
    localparam BAD_LINE = 2;
    localparam CUT      = 3;
    localparam LOST     = 4;
    localparam OVERFLOW = 5;

    task build_frame;
        input [15:0] take;
        input [15:0] block;
        input [15:0] line;
        input integer kind;
        integer i;
        reg [31:0] crc;
        begin
            frame_words[0] = 16'h1ACF;
            frame_words[1] = 16'hFC1D;
            frame_words[2] = take;
            frame_words[3] = block;
            frame_words[4] = line;
            frame_words[5] = 16'd0;
            for (i = 0; i < N; i = i + 1)
                frame_words[6+i] = $random(seed);
            crc = 32'hFFFFFFFF;
            for (i = 2; i < N + 6; i = i + 1) begin
                crc = crc_byte(crc, frame_words[i][15:8]);
                crc = crc_byte(crc, frame_words[i][7:0]);
            end
            crc = ~crc;
            if (kind == BAD_CRC)
                crc = crc ^ 32'h0001_0000;
            frame_words[N+6] = crc[31:16];
            frame_words[N+7] = crc[15:0];

            if (kind == GOOD) begin
                expect_take[expected]  = take;
                expect_block[expected] = block;
                expect_line[expected]  = line[11:0];
                for (i = 0; i < N; i = i + 1)
                    expect_sample[expected*N+i] = frame_words[6+i];
                expected = expected + 1;
            end
        end
    endtask

    task send_idle;
        input integer count;
        integer i;
        begin
            for (i = 0; i < count; i = i + 1) begin
                @(posedge tx_sclk);
                tx_word  <= 16'd0;
                tx_frame <= 1'b0;
            end
        end
    endtask

    // Words go out one per transmitter clock. A cut frame stops after
    // `length` words, a corrupted one has a lane flipped for one bit time.
    task send_frame;
        input integer length;
        input integer flip_word;
        integer i;
        begin
            for (i = 0; i < length; i = i + 1) begin
                @(posedge tx_sclk);
                tx_word  <= frame_words[i];
                tx_frame <= (i == 0);
                if (i == flip_word)
                    fork
                        begin
                            #(10.0 + 2.5 * loop.bit_offset + 0.3);
                            loop.flip = 4'b0100;
                            #2.5;
                            loop.flip = 4'b0000;
                        end
                    join_none
            end
        end
    endtask

    // Wait for the reader to catch up, bounded so that a lost line ends in
    // the result check rather than in the time-out
    task drain;
        begin
            fork : drain_wait
                wait (received == expected);
                #20000;
            join_any
            disable drain_wait;
        end
    endtask

    task frame;
        input [15:0] line;
        input integer kind;
        begin
            build_frame(16'h0007, 16'h0031, line, kind);
            if (kind == BAD_CRC) begin
                crc_drops_sent = crc_drops_sent + 1;
                drops_sent     = drops_sent + 1;
            end
            if (kind == BAD_LINE || kind == CUT || kind == OVERFLOW)
                drops_sent = drops_sent + 1;
            send_frame(kind == CUT ? N / 2 : N + 8, -1);
            send_idle(kind == CUT ? 0 : 20);
        end
    endtask

    // ------------------------------------------------------------------------
    // Reader on the sdram side
    // ------------------------------------------------------------------------
    integer i, k;
    reg [15:0] sample;
    reg [31:0] stored;

    reg link_held_seen = 1'b0;

    always @(posedge sdram_clk)
        if (link_reset_event)
            resets_seen = resets_seen + 1;

    always @(posedge link_clk)
        if (link_held)
            link_held_seen = 1'b1;

    // Commits and good frame ends seen while the staging is held
    integer commits    = 0;
    integer held_goods = 0;

    always @(posedge link_clk) begin
        if (line_committed)
            commits = commits + 1;
        if (dut.line_end && dut.line_good && link_held)
            held_goods = held_goods + 1;
    end

    reg reader_pause = 1'b0;

    initial begin : reader
        forever begin
            @(posedge sdram_clk);
            if (lines_ready != 2'd0 && !reader_pause) begin
                if (received >= expected) begin
                    $display("FAIL: line %0d appeared, none expected", ready_line[11:0]);
                    failures = failures + 1;
                end else begin
                    if (ready_line[11:0] != expect_line[received] ||
                        ready_take[15:0] != expect_take[received] ||
                        ready_block[15:0] != expect_block[received]) begin
                        $display("FAIL: header of line %0d is %0d/%h/%h", received,
                                 ready_line[11:0], ready_take[15:0], ready_block[15:0]);
                        failures = failures + 1;
                    end
                    for (i = 0; i < N + 3; i = i + 1) begin
                        read_index <= i[LOG2N-1:0];
                        @(posedge sdram_clk);
                        if (staging_held) begin
                            $display("FAIL: staging reset while line %0d was read", received);
                            failures = failures + 1;
                        end
                        k = i - 3;
                        if (k >= 0) begin
                            sample = expect_sample[received*N+k];
                            stored = {sample[7], sample[7:0], 7'd0, sample[15], sample[15:8], 7'd0};
                            if (read_data[31:0] !== stored || read_parity_error[0] !== 1'b0) begin
                                if (failures < 10)
                                    $display("FAIL: line %0d sample %0d read %h expected %h, parity error %b",
                                             received, k, read_data[31:0], stored, read_parity_error[0]);
                                failures = failures + 1;
                            end
                        end
                    end
                    received = received + 1;
                end
                line_release <= 1'b1;
                @(posedge sdram_clk);
                line_release <= 1'b0;
                @(posedge sdram_clk);
            end
        end
    end


    // ------------------------------------------------------------------------
    // Upsets in the triplicated state
    // ------------------------------------------------------------------------
    // +upsets=T flips one random bit of one random copy every T ns and the
    // run must still pass. +double=K flips one chosen bit of target K in two
    // copies during line 2, and the run must fail.
    integer upset_period = 0;
    integer double_target = -1;
    integer upsets_done = 0;
    integer upset_seed = 5;
    real    link_edge = 0.0;

    always @(posedge link_clk)
        link_edge = $realtime;

    `define FLIP(path) begin path[place % $bits(path)] = ~path[place % $bits(path)]; end
    `define FLIP_ONE(path) begin path = ~path; end

    task flip;
        input integer target;
        input integer copy;
        input integer place;
        begin
            case (target * 3 + copy)
                 0: `FLIP(dut.staging.copy[0].written.q)
                 1: `FLIP(dut.staging.copy[1].written.q)
                 2: `FLIP(dut.staging.copy[2].written.q)
                 3: `FLIP(dut.staging.copy[0].released.q)
                 4: `FLIP(dut.staging.copy[1].released.q)
                 5: `FLIP(dut.staging.copy[2].released.q)
                 6: `FLIP(dut.staging.copy[0].sync_committed.chain)
                 7: `FLIP(dut.staging.copy[1].sync_committed.chain)
                 8: `FLIP(dut.staging.copy[2].sync_committed.chain)
                 9: `FLIP(dut.staging.copy[0].sync_released.chain)
                10: `FLIP(dut.staging.copy[1].sync_released.chain)
                11: `FLIP(dut.staging.copy[2].sync_released.chain)
                12: `FLIP(dut.staging.write_control.copy[0].bank.q)
                13: `FLIP(dut.staging.write_control.copy[1].bank.q)
                14: `FLIP(dut.staging.write_control.copy[2].bank.q)
                15: `FLIP(dut.staging.read_control.copy[0].bank.q)
                16: `FLIP(dut.staging.read_control.copy[1].bank.q)
                17: `FLIP(dut.staging.read_control.copy[2].bank.q)
                18: `FLIP(dut.staging.map_first.copy[0].bank.q)
                19: `FLIP(dut.staging.map_first.copy[1].bank.q)
                20: `FLIP(dut.staging.map_first.copy[2].bank.q)
                21: `FLIP(dut.staging.map_second.copy[0].bank.q)
                22: `FLIP(dut.staging.map_second.copy[1].bank.q)
                23: `FLIP(dut.staging.map_second.copy[2].bank.q)
                24: `FLIP_ONE(dut.staging.write_fanout.stage[0].held)
                25: `FLIP_ONE(dut.staging.write_fanout.stage[1].held)
                26: `FLIP_ONE(dut.staging.write_fanout.stage[2].held)
                27: `FLIP_ONE(dut.staging.read_fanout.stage[0].held)
                28: `FLIP_ONE(dut.staging.read_fanout.stage[1].held)
                29: `FLIP_ONE(dut.staging.read_fanout.stage[2].held)
                30: `FLIP(dut.counters.copy[0].bank.q)
                31: `FLIP(dut.counters.copy[1].bank.q)
                32: `FLIP(dut.counters.copy[2].bank.q)
                33: `FLIP_ONE(dut.count_fanout.stage[0].held)
                34: `FLIP_ONE(dut.count_fanout.stage[1].held)
                35: `FLIP_ONE(dut.count_fanout.stage[2].held)
                36: `FLIP(dut.deframe.control.copy[0].bank.q)
                37: `FLIP(dut.deframe.control.copy[1].bank.q)
                38: `FLIP(dut.deframe.control.copy[2].bank.q)
                39: `FLIP_ONE(dut.deframe.fanout.stage[0].held)
                40: `FLIP_ONE(dut.deframe.fanout.stage[1].held)
                41: `FLIP_ONE(dut.deframe.fanout.stage[2].held)
                42: `FLIP(dut.align.control.copy[0].bank.q)
                43: `FLIP(dut.align.control.copy[1].bank.q)
                44: `FLIP(dut.align.control.copy[2].bank.q)
                45: `FLIP_ONE(dut.align.fanout.stage[0].held)
                46: `FLIP_ONE(dut.align.fanout.stage[1].held)
                47: `FLIP_ONE(dut.align.fanout.stage[2].held)
                48: `FLIP(monitor.control.copy[0].bank.q)
                49: `FLIP(monitor.control.copy[1].bank.q)
                50: `FLIP(monitor.control.copy[2].bank.q)
                51: `FLIP(monitor.copy[0].sync_beacon.chain)
                52: `FLIP(monitor.copy[1].sync_beacon.chain)
                53: `FLIP(monitor.copy[2].sync_beacon.chain)
                54: `FLIP_ONE(monitor.fanout.stage[0].held)
                55: `FLIP_ONE(monitor.fanout.stage[1].held)
                56: `FLIP_ONE(monitor.fanout.stage[2].held)
                57: `FLIP(dut.staging.view_select[0].select.slots.copy[0].bank.q)
                58: `FLIP(dut.staging.view_select[0].select.slots.copy[1].bank.q)
                59: `FLIP(dut.staging.view_select[0].select.slots.copy[2].bank.q)
                60: `FLIP(dut.staging.write_stage.copy[0].bank.q)
                61: `FLIP(dut.staging.write_stage.copy[1].bank.q)
                62: `FLIP(dut.staging.write_stage.copy[2].bank.q)
                63: `FLIP(dut.staging.view_select[1].select.slots.copy[0].bank.q)
                64: `FLIP(dut.staging.view_select[1].select.slots.copy[1].bank.q)
                65: `FLIP(dut.staging.view_select[1].select.slots.copy[2].bank.q)
                66: `FLIP(dut.staging.view_select[2].select.slots.copy[0].bank.q)
                67: `FLIP(dut.staging.view_select[2].select.slots.copy[1].bank.q)
                68: `FLIP(dut.staging.view_select[2].select.slots.copy[2].bank.q)
                69: `FLIP(dut.publish.copy[0].bank.q)
                70: `FLIP(dut.publish.copy[1].bank.q)
                71: `FLIP(dut.publish.copy[2].bank.q)
                72: `FLIP(dut.deframe.crc_stage.copy[0].bank.q)
                73: `FLIP(dut.deframe.crc_stage.copy[1].bank.q)
                74: `FLIP(dut.deframe.crc_stage.copy[2].bank.q)
                75: `FLIP(dut.deframe.crc_match.copy[0].bank.q)
                76: `FLIP(dut.deframe.crc_match.copy[1].bank.q)
                77: `FLIP(dut.deframe.crc_match.copy[2].bank.q)
                78: `FLIP(dut.event_stage.copy[0].bank.q)
                79: `FLIP(dut.event_stage.copy[1].bank.q)
                80: `FLIP(dut.event_stage.copy[2].bank.q)
                81: `FLIP(dut.staging.copy[0].released_crossing.q)
                82: `FLIP(dut.staging.copy[1].released_crossing.q)
                83: `FLIP(dut.staging.copy[2].released_crossing.q)
                84: `FLIP(monitor.last.copy[0].bank.q)
                85: `FLIP(monitor.last.copy[1].bank.q)
                86: `FLIP(monitor.last.copy[2].bank.q)
                default: ;
            endcase
        end
    endtask

    // Targets on link_clk, which is stopped during a clock loss, when two
    // upsets of one register would meet before its next edge
    function on_link_clock;
        input integer target;
        begin
            on_link_clock = target == 0 || target == 3 || target == 4 || target == 8
                         || (target >= 10 && target <= 15) || target == 20 || (target >= 23 && target <= 26);
        end
    endfunction

    initial begin : upsets
        integer target, copy, place;
        if (!$value$plusargs("upsets=%d", upset_period))
            upset_period = 0;
        if (upset_period > 0)
            forever begin
                #(upset_period + 0.37);
                target = {$random(upset_seed)} % 29;
                copy   = {$random(upset_seed)} % 3;
                place  = {$random(upset_seed)} % 128;
                if (!on_link_clock(target) || $realtime - link_edge < 12.0) begin
                    flip(target, copy, place);
                    upsets_done = upsets_done + 1;
                end
            end
    end

    // Chosen bits: the committed count, own_hold, the binary CRC count,
    // the frame's active flag, the word offset and the link_in reset request
    task double_upset;
        integer place;
        begin
            case (double_target)
                0:  place = 0;
                5:  place = $bits(dut.staging.read_control.copy[0].bank.q) - 2;
                10: place = 32;
                12: place = $bits(dut.deframe.control.copy[0].bank.q) - 1;
                14: place = 2;
                16: place = 5;
                default: place = 0;
            endcase
            $display("double upset of target %0d bit %0d at %0t", double_target, place, $time);
            flip(double_target, 0, place);
            flip(double_target, 1, place);
        end
    endtask

    // link_in reset timed on the commit of a line, which is lost when the
    // reset comes before the edge that takes the commit
    task reset_at_commit;
        input [15:0]  line;
        input integer before_edge;
        begin
            build_frame(16'h0007, 16'h0031, line, before_edge ? LOST : GOOD);
            fork
                send_frame(N + 8, -1);
                begin
                    @(posedge dut.staging.commit);
                    // Half of the 10 ns link_clk period
                    if (before_edge)
                        #5.0;
                    else begin
                        @(posedge link_clk);
                        #0.5;
                    end
                    link_rst_in = 1'b1;
                    #100 link_rst_in = 1'b0;
                end
            join
            wait (!link_rst && !link_held);
            send_idle(20);
        end
    endtask

    // Gray counts of the staging
    // The committed count copies and the released count's crossing copies
    // must move in one bit per clock of their side, except for a clear
    // while the other side holds. The released count must equal the gray
    // code of the read control's line count out of the read side's hold.
    // Upset runs flip single copies, so the watch is off in them.
    wire        watch_on = upset_period == 0 && double_target < 0;
    wire [31:0] watch_errors [0:8];
    wire [31:0] watch_steps  [0:8];
    wire [31:0] watch_clears [0:8];

    `define STAGING_WATCH(index, one_bit, coded, own_clock, far_clock, own_hold, far_hold, word) \
        gray_copy_watch #(.ONE_BIT(one_bit), .CODED(coded)) watch_``index ( \
            .clock       (own_clock), \
            .other_clock (far_clock), \
            .enable      (watch_on), \
            .held        (own_hold), \
            .other_held  (far_hold), \
            .gray        (word), \
            .binary      (dut.staging.read_lines), \
            .errors      (watch_errors[index]), \
            .steps       (watch_steps[index]), \
            .clears      (watch_clears[index]) \
        );

    `STAGING_WATCH(0, 1, 0, link_clk,  sdram_clk, 1'b0,         staging_held, dut.staging.copy[0].written.q)
    `STAGING_WATCH(1, 1, 0, link_clk,  sdram_clk, 1'b0,         staging_held, dut.staging.copy[1].written.q)
    `STAGING_WATCH(2, 1, 0, link_clk,  sdram_clk, 1'b0,         staging_held, dut.staging.copy[2].written.q)
    `STAGING_WATCH(3, 1, 0, sdram_clk, link_clk,  staging_held, link_held,    dut.staging.copy[0].released_crossing.q)
    `STAGING_WATCH(4, 1, 0, sdram_clk, link_clk,  staging_held, link_held,    dut.staging.copy[1].released_crossing.q)
    `STAGING_WATCH(5, 1, 0, sdram_clk, link_clk,  staging_held, link_held,    dut.staging.copy[2].released_crossing.q)
    `STAGING_WATCH(6, 0, 1, sdram_clk, link_clk,  staging_held, link_held,    dut.staging.copy[0].released.q)
    `STAGING_WATCH(7, 0, 1, sdram_clk, link_clk,  staging_held, link_held,    dut.staging.copy[1].released.q)
    `STAGING_WATCH(8, 0, 1, sdram_clk, link_clk,  staging_held, link_held,    dut.staging.copy[2].released.q)

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    integer line_count;
    real    stop_time;
    integer crc_errors, dropped;
    integer crc_before = -1, dropped_before = -1;
    integer dropped_before_hold, commits_before;
    reg [15:0] gray;

    function integer from_gray;
        input [15:0] value;
        integer b;
        reg [15:0] binary;
        begin
            binary[15] = value[15];
            for (b = 14; b >= 0; b = b - 1)
                binary[b] = binary[b+1] ^ value[b];
            from_gray = binary;
        end
    endfunction

    initial begin
        if (!$value$plusargs("offset=%d", loop.bit_offset))
            loop.bit_offset = 0;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("fault=%d", fault))
            fault = 0;
        if (!$value$plusargs("double=%d", double_target))
            double_target = -1;
        if (!$value$plusargs("loss=%d", loss_value))
            loss_value = 16;
        loss_cycles = loss_value[7:0];

        // Reference CRC against the catalogued check value
        begin : check_crc
            reg [31:0] crc;
            reg [71:0] text;
            integer b;
            text = "123456789";
            crc  = 32'hFFFFFFFF;
            for (b = 8; b >= 0; b = b - 1)
                crc = crc_byte(crc, text[8*b +: 8]);
            if (~crc != 32'hFC891918) begin
                $display("FAIL: reference CRC gives %h", ~crc);
                failures = failures + 1;
            end
        end

        #200 board_rst = 1'b0;
        wait (!link_rst && !staging_held);
        send_idle(30);
        resets_seen = 0;

        // Normal lines, then each kind of bad frame
        for (line_count = 0; line_count < 4; line_count = line_count + 1) begin
            if (line_count == 2 && double_target >= 0)
                fork
                    #300 double_upset;
                join_none
            frame(line_count, GOOD);
        end
        frame(4, BAD_CRC);
        frame(5, GOOD);
        frame(N, BAD_LINE);
        frame(16'h1006, BAD_LINE);
        frame(7, CUT);
        frame(8, GOOD);

        // Reader stopped, four lines fill the staging and the fifth finds
        // no free slot. The port shows three of the four.
        reader_pause = 1'b1;
        frame(20, GOOD);
        frame(21, GOOD);
        frame(22, GOOD);
        frame(23, GOOD);
        frame(24, OVERFLOW);
        if (lines_ready != 2'd3) begin
            $display("FAIL: %0d lines held with the reader stopped", lines_ready);
            failures = failures + 1;
        end
        reader_pause = 1'b0;
        drain;
        send_idle(20);

        // Planted faults: 1 flips a bit on the wire in a frame that the
        // testbench still expects to pass, 2 asks the header copy check for
        // a stillness no header can have
        if (fault == 1) begin
            build_frame(16'h0007, 16'h0031, 9, GOOD);
            send_frame(N + 8, 10);
            send_idle(20);
        end

        // Digitizer clock stops in the middle of a frame and returns. The
        // line held in staging before the loss is kept and read after it.
        reader_pause = 1'b1;
        frame(25, GOOD);
        build_frame(16'h0007, 16'h0031, 10, LOST);
        fork
            send_frame(N + 8, -1);
            begin
                repeat (N / 2) @(posedge tx_sclk);
                pll_run = 1'b0;
            end
        join_any
        stop_time = $realtime;
        wait (!clock_present);
        $display("clock monitor: loss found %0.1f ns after the clock stopped, %0d ctrl cycles set",
                 $realtime - stop_time, loss_cycles);
        if ($realtime - stop_time > 60.0 + (loss_cycles + 4) * 20.0 ||
            $realtime - stop_time < (loss_cycles - 4) * 20.0) begin
            $display("FAIL: loss found %0.1f ns after the clock stopped", $realtime - stop_time);
            failures = failures + 1;
        end
        #3000 pll_run = 1'b1;
        stop_time = $realtime;
        wait (!link_rst);
        // 64 steady cycles, 32 restart steps and the synchronizers
        if ($realtime - stop_time > (64 + 32 + 8) * 20.0) begin
            $display("FAIL: link_in running %0.1f ns after the clock returned", $realtime - stop_time);
            failures = failures + 1;
        end
        $display("clock monitor: link_in running %0.1f ns after the clock returned", $realtime - stop_time);
        wait (!link_rst && !staging_held);
        wait (!link_held);
        if (lines_ready != 2'd1) begin
            $display("FAIL: %0d lines held after the link_in reset, 1 expected", lines_ready);
            failures = failures + 1;
        end
        reader_pause = 1'b0;
        send_idle(40);

        for (line_count = 11; line_count < 14; line_count = line_count + 1)
            frame(line_count, GOOD);
        drain;

        // link_in reset in mid-line, clock running: the held line stays,
        // the line cut by the reset is lost, the counts are kept, and a
        // frame sent at once after the hold is received
        reader_pause = 1'b1;
        frame(40, GOOD);
        crc_errors = from_gray(crc_errors_gray);
        dropped    = from_gray(dropped_frames_gray);
        build_frame(16'h0007, 16'h0031, 41, LOST);
        fork
            send_frame(N + 8, -1);
            begin
                repeat (N / 2) @(posedge tx_sclk);
                link_rst_in = 1'b1;
                #100 link_rst_in = 1'b0;
            end
        join
        wait (!link_rst && !link_held);
        if (lines_ready != 2'd1) begin
            $display("FAIL: %0d lines held after the link_in reset in mid-line, 1 expected", lines_ready);
            failures = failures + 1;
        end
        if (from_gray(crc_errors_gray) != crc_errors || from_gray(dropped_frames_gray) != dropped) begin
            $display("FAIL: counters %0d and %0d before the link_in reset, %0d and %0d after it",
                     crc_errors, dropped, from_gray(crc_errors_gray), from_gray(dropped_frames_gray));
            failures = failures + 1;
        end
        reader_pause = 1'b0;
        frame(42, GOOD);
        drain;

        // link_in reset half a cycle before the commit edge drops the line,
        // and one just after that edge keeps it
        reset_at_commit(43, 1);
        reset_at_commit(44, 0);
        frame(45, GOOD);
        drain;

        // sdram reset alone: a held line and the line being received are
        // lost, the link side is held and restarts without a link reset
        reader_pause   = 1'b1;
        link_held_seen = 1'b0;
        frame(30, LOST);
        build_frame(16'h0007, 16'h0031, 31, LOST);
        fork
            send_frame(N + 8, -1);
            begin
                repeat (N / 2) @(posedge tx_sclk);
                sdram_rst_in = 1'b1;
                #100 sdram_rst_in = 1'b0;
            end
        join
        send_idle(20);
        if (!link_held_seen) begin
            $display("FAIL: link side not held by the sdram reset");
            failures = failures + 1;
        end
        wait (!staging_held);

        // Release in the first cycle after the hold, with nothing held
        @(posedge sdram_clk);
        line_release <= 1'b1;
        @(posedge sdram_clk);
        line_release <= 1'b0;
        @(posedge sdram_clk);
        if (lines_ready != 2'd0) begin
            $display("FAIL: %0d lines ready after the sdram reset", lines_ready);
            failures = failures + 1;
        end
        reader_pause = 1'b0;
        wait (!link_held);

        frame(32, GOOD);
        frame(33, GOOD);
        send_idle(400);

        // A good frame that ends while the staging is held for an sdram
        // restart is dropped and counted as a frame without a slot. The
        // sdram reset starts in mid-frame and lasts past the frame's end.
        drain;
        dropped_before_hold = from_gray(dropped_frames_gray);
        commits_before      = commits;
        held_goods          = 0;
        build_frame(16'h0007, 16'h0031, 34, LOST);
        fork
            send_frame(N + 8, -1);
            begin
                repeat (N / 2) @(posedge tx_sclk);
                sdram_rst_in = 1'b1;
            end
        join
        send_idle(20);
        sdram_rst_in = 1'b0;
        wait (!staging_held);
        wait (!link_held);
        send_idle(20);
        dropped = from_gray(dropped_frames_gray);
        $display("held frame: %0d good ends in the hold, dropped %0d to %0d, commits %0d to %0d",
                 held_goods, dropped_before_hold, dropped, commits_before, commits);
        if (held_goods != 1) begin
            $display("FAIL: %0d good frame ends inside the hold, 1 intended", held_goods);
            failures = failures + 1;
        end
        if (dropped != dropped_before_hold + 1 || commits != commits_before) begin
            $display("FAIL: frame ended in the hold, dropped count %0d to %0d, commits %0d to %0d",
                     dropped_before_hold, dropped, commits_before, commits);
            failures = failures + 1;
        end
        frame(35, GOOD);
        drain;
        if (commits != commits_before + 1) begin
            $display("FAIL: %0d commits after the hold, 1 expected", commits - commits_before);
            failures = failures + 1;
        end
        send_idle(400);

        // Results
        crc_errors = from_gray(crc_errors_gray);
        dropped    = from_gray(dropped_frames_gray);
        $display("offset %0d: lines expected %0d received %0d, crc errors %0d, dropped %0d, link resets %0d",
                 loop.bit_offset, expected, received, crc_errors, dropped, resets_seen);
        if (upset_period > 0)
            $display("upsets: %0d single bits flipped, one every %0d ns", upsets_done, upset_period);
        if (watch_on) begin : gray_counts
            integer index, steps, clears, errors;
            steps  = 0;
            clears = 0;
            errors = 0;
            for (index = 0; index < 9; index = index + 1) begin
                steps  = steps + watch_steps[index];
                clears = clears + watch_clears[index];
                errors = errors + watch_errors[index];
            end
            $display("gray counts: %0d one-bit steps, %0d clears while the other side held, %0d errors",
                     steps, clears, errors);
            failures = failures + errors;
            if (steps < 6 * 20 || clears < 3) begin
                $display("FAIL: the gray watch saw too few steps or clears");
                failures = failures + 1;
            end
        end
        if (received != expected) begin
            $display("FAIL: %0d lines expected, %0d received", expected, received);
            failures = failures + 1;
        end
        // Counters keep their counts through the link_in resets, which
        // drop and count nothing here. Since the loss, line 31 was cut by
        // the sdram reset and dropped for want of a slot, and line 34 ended
        // in the hold of the second sdram reset.
        if (crc_errors != crc_before || dropped != dropped_before + 2) begin
            $display("FAIL: counters at the end are %0d and %0d, %0d and %0d expected",
                     crc_errors, dropped, crc_before, dropped_before + 2);
            failures = failures + 1;
        end
        if (resets_seen != 4) begin
            $display("FAIL: %0d link resets seen on the sdram side", resets_seen);
            failures = failures + 1;
        end
        if (failures == 0)
            $display("PASS link_input offset %0d", loop.bit_offset);
        else
            $display("FAIL link_input offset %0d, %0d failures", loop.bit_offset, failures);
        $finish;
    end

    always @(posedge locked)
        $display("aligned at bit offset %0d, %0t", offset, $time);

    // The read side copies a slot header without a synchronizer. The copy
    // is safe only if the header has been still for a few read cycles.
    real header_change [0:3];
    initial begin
        header_change[0] = 0.0;
        header_change[1] = 0.0;
        header_change[2] = 0.0;
        header_change[3] = 0.0;
    end
    always @(dut.staging.line_slot[0].slot_header) header_change[0] = $realtime;
    always @(dut.staging.line_slot[1].slot_header) header_change[1] = $realtime;
    always @(dut.staging.line_slot[2].slot_header) header_change[2] = $realtime;
    always @(dut.staging.line_slot[3].slot_header) header_change[3] = $realtime;

    always @(posedge sdram_clk)
        if (!dut.staging.read_held && dut.staging.copy_now &&
            $realtime - header_change[dut.staging.seen_lines[1:0]] < (fault == 2 ? 1.0e9 : 40.0)) begin
            $display("FAIL: header of slot %0d copied %0.1f ns after it changed",
                     dut.staging.seen_lines[1:0], $realtime - header_change[dut.staging.seen_lines[1:0]]);
            failures = failures + 1;
        end

    // RAM writes against the line counts. The last write of a line must
    // land before the edge that takes its commit, and no write may land in
    // a slot that holds a committed line. The counts are not compared while
    // the read side is in its crossing reset, because it is then empty.
    always @(posedge link_clk) begin : write_order
        integer    s;
        reg  [2:0] held;
        reg  [1:0] from_head;
        if (dut.staging.commit && dut.staging.write_enable[dut.staging.fill_slot]) begin
            $display("FAIL: write to slot %0d pending at its commit", dut.staging.fill_slot);
            failures = failures + 1;
        end
        if (!dut.staging.read_held)
            for (s = 0; s < 4; s = s + 1)
                if (dut.staging.write_enable[s]) begin
                    held      = dut.staging.write_lines - dut.staging.read_lines;
                    from_head = s[1:0] - dut.staging.read_lines[1:0];
                    if ({1'b0, from_head} < held) begin
                        $display("FAIL: write to slot %0d, which holds a committed line", s);
                        failures = failures + 1;
                    end
                end
    end

    // Planted fault 4 raises the write enable of the committing slot at
    // its commit edge
    initial begin
        #1;
        if (fault == 4) begin
            wait (expected == 2);
            @(posedge dut.staging.commit);
            case (dut.staging.fill_slot)
                2'd0:    force dut.staging.write_enable = 4'b0001;
                2'd1:    force dut.staging.write_enable = 4'b0010;
                2'd2:    force dut.staging.write_enable = 4'b0100;
                default: force dut.staging.write_enable = 4'b1000;
            endcase
            @(posedge link_clk);
            #1 release dut.staging.write_enable;
        end
    end

    // Planted fault 5 flips one bit of the held write word at sample 20 of
    // line 1, and the reader must see it flagged
    initial begin
        #1;
        if (fault == 5) begin
            wait (expected == 2 && dut.staging.write_enable != 4'd0 && dut.staging.write_address == 20);
            @(negedge link_clk);
            dut.staging.write_word[3] = ~dut.staging.write_word[3];
            $display("write word upset at %0t", $time);
        end
    end

    // Planted fault 3 flips one bit of the last sample register of
    // position 0 during line 1, and the reader must see it flagged
    initial begin
        #1;
        if (fault == 3) begin
            wait (received == 1 && read_index == 40);
            @(negedge sdram_clk);
            dut.staging.read_out[0].sample[5] = ~dut.staging.read_out[0].sample[5];
            $display("sample register upset at %0t", $time);
        end
    end

    // Planted fault 6 moves one committed count copy by two bits while
    // the read side runs
    initial begin
        #1;
        if (fault == 6) begin
            wait (expected == 3);
            @(negedge link_clk);
            dut.staging.copy[1].written.q = dut.staging.copy[1].written.q ^ 3'b011;
            $display("committed count copy upset at %0t", $time);
        end
    end

    // Counters before the loss
    always @(posedge loss_event) begin
        crc_before     = from_gray(crc_errors_gray);
        dropped_before = from_gray(dropped_frames_gray);
        $display("before the loss: crc errors %0d (sent %0d), dropped %0d (sent %0d)",
                 crc_before, crc_drops_sent, dropped_before, drops_sent);
        if (crc_before != crc_drops_sent + (fault == 1) || dropped_before != drops_sent + (fault == 1)) begin
            $display("FAIL: counters before the loss");
            failures = failures + 1;
        end
    end

    initial begin
        #2_000_000;
        $display("FAIL link_input time-out");
        $finish;
    end

endmodule

// ---------------------------------------------------------------------------
// One gray count copy on its own clock
// ---------------------------------------------------------------------------
module gray_copy_watch #(
    parameter WIDTH   = 3,
    parameter ONE_BIT = 1,
    parameter CODED   = 0
) (
    input  wire             clock,
    input  wire             other_clock,
    input  wire             enable,
    input  wire             held,
    input  wire             other_held,
    input  wire [WIDTH-1:0] gray,
    input  wire [WIDTH-1:0] binary,
    output reg  [31:0]      errors,
    output reg  [31:0]      steps,
    output reg  [31:0]      clears
);

    reg [WIDTH-1:0] last;
    integer         changed;

    initial begin
        errors = 0;
        steps  = 0;
        clears = 0;
        last   = {WIDTH{1'b0}};
    end

    // Icarus 13.0 miscounts $countones of an expression
    function integer ones(input [WIDTH-1:0] value);
        integer bit_index;
        begin
            ones = 0;
            for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1)
                ones = ones + value[bit_index];
        end
    endfunction

    // The code is compared on the values before the edge, those of the
    // cycle that ends. Every change of the copy is judged as it comes.
    always @(posedge clock)
        if (CODED && enable && !held && gray !== (binary ^ (binary >> 1))) begin
            if (errors < 5)
                $display("FAIL: %m gray %b out of the hold, binary %b at %0t", gray, binary, $time);
            errors = errors + 1;
        end

    always @(gray) begin
        changed = ones(gray ^ last);
        if (ONE_BIT && enable && changed == 1)
            steps = steps + 1;
        if (ONE_BIT && enable && changed > 1) begin
            if (!other_held) begin
                if (errors < 5)
                    $display("FAIL: %m gray %b to %b while the other side runs at %0t", last, gray, $time);
                errors = errors + 1;
            end else begin
                clears = clears + 1;
                fork
                    other_side_holds;
                join_none
            end
        end
        last = gray;
    end

    // The other side must hold until both of its synchronizer stages have
    // taken the clear, and one cycle more
    task automatic other_side_holds;
        begin
            repeat (3) begin
                @(posedge other_clock);
                #0.01;
                if (!other_held) begin
                    $display("FAIL: %m the other side left its hold within 3 cycles of a clear, %0t", $time);
                    errors = errors + 1;
                end
            end
        end
    endtask

endmodule

`default_nettype wire
