// ---------------------------------------------------------------------------
// ctl_smoke_tb.sv : control plane smoke test
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
`default_nettype none

module ctl_smoke_tb;

    localparam LOG2N       = 6;
    localparam TABLE_WORDS = 2601 + (1 << LOG2N);

    // Clocks and resets
    reg ctrl_clk  = 1'b0;
    reg core_clk  = 1'b0;
    reg sdram_clk = 1'b0;
    always #10.0  ctrl_clk  = ~ctrl_clk;
    always #5.556 core_clk  = ~core_clk;
    always #4.0   sdram_clk = ~sdram_clk;

    reg ctrl_arst  = 1'b1;
    reg core_arst  = 1'b1;
    reg sdram_arst = 1'b1;

    wire [2:0] ctrl_rst_copy, core_rst_copy;
    wire       ctrl_rst, core_rst, sdram_rst;

    rst_domain ctrl_reset (.clk(ctrl_clk), .arst({3{ctrl_arst}}), .rst_copy(ctrl_rst_copy), .rst(ctrl_rst));
    rst_domain core_reset (.clk(core_clk), .arst({3{core_arst}}), .rst_copy(core_rst_copy), .rst(core_rst));

    // Board reset on the core clock, for the take table's valid flag
    reg        board_arst = 1'b1;
    wire [2:0] table_rst_copy;
    rst_domain table_reset (.clk(core_clk), .arst({3{board_arst}}), .rst_copy(table_rst_copy), .rst());
    rst_sync   sdram_reset (.clk(sdram_clk), .arst(sdram_arst), .rst(sdram_rst));

    integer failures = 0;
    integer bad      = 0;

    task check(input condition, input [8*72-1:0] what);
        if (!condition) begin
            failures = failures + 1;
            $display("FAIL %0t %0s", $time, what);
        end
    endtask

    // =======================================================================
    // Design
    // =======================================================================
    wire spi_sck, spi_cs_n, spi_mosi, spi_miso, irq, fault;

    spi_master #(.HALF_PERIOD(200.0), .CS_GAP(400.0)) host (
        .spi_sck  (spi_sck),
        .spi_cs_n (spi_cs_n),
        .spi_mosi (spi_mosi),
        .spi_miso (spi_miso)
    );

    // Register file to sequencer
    wire        to_core_valid, to_core_ready, to_core_held, to_core_write_peer;
    wire [31:0] to_core_data;
    wire        at_core_valid, at_core_parity, at_core_take, at_core_held, at_core_peer;
    wire [31:0] at_core_data;

    ctl_msg_fifo to_core (
        .write_clk (ctrl_clk), .write_rst (ctrl_rst), .write_valid (to_core_valid),
        .write_data (to_core_data), .write_ready (to_core_ready), .write_held (to_core_held),
        .write_peer_reset (to_core_write_peer),
        .read_clk (core_clk), .read_rst (core_rst), .read_valid (at_core_valid),
        .read_data (at_core_data), .read_parity_error (at_core_parity), .read_take (at_core_take),
        .read_held (at_core_held), .read_peer_reset (at_core_peer)
    );

    // Sequencer to register file
    wire        to_ctrl_valid, to_ctrl_ready, to_ctrl_held, to_ctrl_write_peer;
    wire [31:0] to_ctrl_data;
    wire        at_ctrl_valid, at_ctrl_parity, at_ctrl_take, at_ctrl_held, at_ctrl_peer;
    wire [31:0] at_ctrl_data;

    ctl_msg_fifo to_ctrl (
        .write_clk (core_clk), .write_rst (core_rst), .write_valid (to_ctrl_valid),
        .write_data (to_ctrl_data), .write_ready (to_ctrl_ready), .write_held (to_ctrl_held),
        .write_peer_reset (to_ctrl_write_peer),
        .read_clk (ctrl_clk), .read_rst (ctrl_rst), .read_valid (at_ctrl_valid),
        .read_data (at_ctrl_data), .read_parity_error (at_ctrl_parity), .read_take (at_ctrl_take),
        .read_held (at_ctrl_held), .read_peer_reset (at_ctrl_peer)
    );

    // Sequencer to the sdram side, whose reader can be stalled
    reg         sdram_stall = 1'b0;
    wire        to_sdram_valid, to_sdram_ready, to_sdram_held, to_sdram_write_peer;
    wire [31:0] to_sdram_data;
    wire        at_sdram_valid, at_sdram_parity, at_sdram_held, at_sdram_peer;
    wire [31:0] at_sdram_data;

    ctl_msg_fifo to_sdram (
        .write_clk (core_clk), .write_rst (core_rst), .write_valid (to_sdram_valid),
        .write_data (to_sdram_data), .write_ready (to_sdram_ready), .write_held (to_sdram_held),
        .write_peer_reset (to_sdram_write_peer),
        .read_clk (sdram_clk), .read_rst (sdram_rst), .read_valid (at_sdram_valid),
        .read_data (at_sdram_data), .read_parity_error (at_sdram_parity),
        .read_take (at_sdram_valid & ~sdram_stall),
        .read_held (at_sdram_held), .read_peer_reset (at_sdram_peer)
    );

    // The sdram side to the sequencer
    reg         from_sdram_valid = 1'b0;
    reg  [31:0] from_sdram_data  = 32'd0;
    wire        from_sdram_ready, from_sdram_held, from_sdram_write_peer;
    wire        in_sdram_valid, in_sdram_parity, in_sdram_take, in_sdram_held, in_sdram_peer;
    wire [31:0] in_sdram_data;

    ctl_msg_fifo from_sdram (
        .write_clk (sdram_clk), .write_rst (sdram_rst), .write_valid (from_sdram_valid),
        .write_data (from_sdram_data), .write_ready (from_sdram_ready),
        .write_held (from_sdram_held), .write_peer_reset (from_sdram_write_peer),
        .read_clk (core_clk), .read_rst (core_rst), .read_valid (in_sdram_valid),
        .read_data (in_sdram_data), .read_parity_error (in_sdram_parity), .read_take (in_sdram_take),
        .read_held (in_sdram_held), .read_peer_reset (in_sdram_peer)
    );

    // Counter events of one outside source, frames received, answered a
    // cycle after the select as top_counters answers
    wire [3:0] count_select;
    integer    frames_pending = 0;
    wire [7:0] frames_taken = count_select == 4'd0 ?
                              (frames_pending > 255 ? 8'd255 : frames_pending[7:0]) : 8'd0;
    reg  [7:0] count_delta = 8'd0;
    always @(posedge ctrl_clk) begin
        frames_pending <= frames_pending - frames_taken;
        count_delta    <= frames_taken;
    end

    reg        link_loss_event = 1'b0;
    wire [7:0] clock_loss_timeout;

    ctl_regfile #(.LOG2N(LOG2N)) registers (
        .clk                 (ctrl_clk),
        .rst_copy            (ctrl_rst_copy),
        .spi_sck             (spi_sck),
        .spi_cs_n            (spi_cs_n),
        .spi_mosi            (spi_mosi),
        .spi_miso            (spi_miso),
        .irq                 (irq),
        .fault               (fault),
        .count_select        (count_select),
        .count_delta         (count_delta),
        .link_loss_event     (link_loss_event),
        .link_clock_present  (1'b1),
        .clock_loss_timeout  (clock_loss_timeout),
        .core_valid          (to_core_valid),
        .core_data           (to_core_data),
        .core_ready          (to_core_ready),
        .core_held           (to_core_held),
        .core_peer_reset     (to_core_write_peer),
        .status_valid        (at_ctrl_valid),
        .status_data         (at_ctrl_data),
        .status_parity_error (at_ctrl_parity),
        .status_take         (at_ctrl_take),
        .status_peer_reset   (at_ctrl_peer)
    );

    // Pass engines, modelled
    wire        pass_start, drain_start, abandon, pass_done_take, drain_done_take;
    wire        output_end_take, table_write;
    wire [1:0]  pass_number, pass_read_set, pass_write_set, drain_set;
    wire [7:0]  pass_read_max, drain_max;
    wire [4:0]  drain_shift;
    wire [15:0] drain_take, drain_block;
    wire [5:0]  drain_flags;
    wire [12:0] table_address;
    wire [47:0] table_data;

    reg         pass_done          = 1'b0;
    reg  [7:0]  pass_write_max     = 8'd0;
    reg         pass_parity        = 1'b0;
    reg         pass_saturated     = 1'b0;
    reg         pass_uncorrectable = 1'b0;
    reg         drain_done         = 1'b0;
    reg         output_end         = 1'b0;
    reg         output_end_lost    = 1'b0;
    reg  [15:0] output_end_block   = 16'd0;
    reg  [5:0]  output_end_flags   = 6'd0;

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
        .pass_write_max        (pass_write_max),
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
        .table_write           (table_write),
        .table_address         (table_address),
        .table_data            (table_data),
        .table_ready           (1'b1)
    );

    wire [1:0]  scrub_request;
    wire [11:0] scrub_address;

    ctl_scrub #(.RAMS(2), .ADDRESS_WIDTH(12), .PERIOD_LOG2(6),
                .DEPTHS({16'd2048, TABLE_WORDS[15:0]})) scrub (
        .clk           (core_clk),
        .rst_copy      (core_rst_copy),
        .scrub_request (scrub_request),
        .scrub_address (scrub_address)
    );

    // =======================================================================
    // The sdram side, modelled
    // =======================================================================
    localparam [3:0] SLOT_OPEN = 4'd1, SLOT_CLOSE = 4'd2, WRITES_DONE = 4'd3, DRAIN_DONE = 4'd4,
                     RESET_SEEN = 4'd5, CONTINUATION = 4'd15;
    localparam [3:0] START_PASS = 4'd1, START_DRAIN = 4'd2, SLOT_FREE = 4'd3, RESET_NOTE = 4'd4,
                     SETTINGS = 4'd5;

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

    reg [31:0] sdram_log [0:255];
    integer    sdram_count   = 0;
    integer    sdram_checked = 0;

    always @(posedge sdram_clk)
        if (at_sdram_valid && !sdram_stall) begin
            sdram_log[sdram_count] <= at_sdram_data;
            sdram_count            <= sdram_count + 1;
        end

    task expect_sdram(input [3:0] kind, input [1:0] slot, input [25:0] payload,
                      input [8*40-1:0] what);
        integer waited;
        begin
            waited = 0;
            while (sdram_checked >= sdram_count && waited < 40000) begin
                @(posedge sdram_clk);
                waited = waited + 1;
            end
            if (sdram_checked >= sdram_count) begin
                check(1'b0, {"no message: ", what});
            end else begin
                if (sdram_log[sdram_checked] !== {kind, slot, payload})
                    $display("     got %08X, expected %08X", sdram_log[sdram_checked],
                             {kind, slot, payload});
                check(sdram_log[sdram_checked] === {kind, slot, payload}, {"message: ", what});
                sdram_checked = sdram_checked + 1;
            end
        end
    endtask

    // Settings are sent again after every change, so a test skips those
    // that earlier writes caused before it looks for its own
    task skip_sdram;
        begin
            repeat (2000) @(posedge sdram_clk);
            sdram_checked = sdram_count;
        end
    endtask

    task expect_sdram_quiet(input [8*40-1:0] what);
        begin
            repeat (2000) @(posedge sdram_clk);
            check(sdram_checked == sdram_count, {"unexpected message: ", what});
            sdram_checked = sdram_count;
        end
    endtask

    // =======================================================================
    // Engines, modelled
    // =======================================================================
    integer    pass_starts  = 0;
    integer    drain_starts = 0;
    integer    abandons     = 0;
    reg [1:0]  seen_number, seen_read_set, seen_write_set, seen_drain_set;
    reg [7:0]  seen_read_max, seen_drain_max;
    reg [4:0]  seen_shift;
    reg [15:0] seen_take, seen_block;
    reg [5:0]  seen_flags;

    always @(posedge core_clk) begin
        if (pass_start) begin
            pass_starts    <= pass_starts + 1;
            seen_number    <= pass_number;
            seen_read_set  <= pass_read_set;
            seen_write_set <= pass_write_set;
            seen_read_max  <= pass_read_max;
        end
        if (drain_start) begin
            drain_starts   <= drain_starts + 1;
            seen_drain_set <= drain_set;
            seen_drain_max <= drain_max;
            seen_shift     <= drain_shift;
            seen_take      <= drain_take;
            seen_block     <= drain_block;
            seen_flags     <= drain_flags;
        end
        if (abandon)
            abandons <= abandons + 1;
        if (pass_done_take)
            pass_done <= 1'b0;
        if (drain_done_take)
            drain_done <= 1'b0;
        if (output_end_take)
            output_end <= 1'b0;
    end

    task finish_pass(input [7:0] maximum, input parity);
        begin
            @(posedge core_clk);
            pass_write_max <= maximum;
            pass_parity    <= parity;
            pass_done      <= 1'b1;
            @(posedge core_clk);
            while (pass_done)
                @(posedge core_clk);
        end
    endtask

    // Take-table writes at the core
    integer    table_writes = 0;
    reg [12:0] last_table_address;
    reg [47:0] last_table_data;

    always @(posedge core_clk)
        if (table_write) begin
            table_writes       <= table_writes + 1;
            last_table_address <= table_address;
            last_table_data    <= table_data;
        end

    // =======================================================================
    // Handshake monitors
    // =======================================================================
    // The sequencer's takes and writes leave registered. A write must never
    // meet a queue that cannot take it, and a take never an empty head,
    // unless the crossing is held and drops the transfer by design.
    integer dropped_writes = 0;
    integer empty_takes    = 0;

    always @(posedge core_clk) begin
        if ((to_sdram_valid && !to_sdram_ready && !to_sdram_held) ||
            (to_ctrl_valid && !to_ctrl_ready && !to_ctrl_held))
            dropped_writes <= dropped_writes + 1;
        if ((in_sdram_take && !in_sdram_valid && !in_sdram_held) ||
            (at_core_take && !at_core_valid && !at_core_held))
            empty_takes <= empty_takes + 1;
    end

    // =======================================================================
    // Register access
    // =======================================================================
    reg [31:0] value;

    task read_expect(input [15:0] address, input [31:0] expected, input [8*40-1:0] what);
        begin
            host.read(address, value);
            if (value !== expected)
                $display("     read %04X = %08X, expected %08X", address, value, expected);
            check(value === expected, what);
        end
    endtask

    task read_mask(input [15:0] address, input [31:0] mask, input [31:0] expected,
                   input [8*40-1:0] what);
        begin
            host.read(address, value);
            if ((value & mask) !== expected)
                $display("     read %04X = %08X, expected %08X under %08X", address, value,
                         expected, mask);
            check((value & mask) === expected, what);
        end
    endtask

    task wait_core(input integer cycles);
        repeat (cycles) @(posedge core_clk);
    endtask

    // Transaction cut by the end of a ctrl reset
    // spi_cs_n falls while ctrl is in reset, the reset ends after the given
    // number of bits, and the port must then ignore the rest of the
    // transaction. From the end of the reset to the rise of spi_cs_n every
    // request of the three port copies and every high spi_miso is counted.
    reg        cut_open     = 1'b0;
    integer    cut_requests = 0;
    integer    cut_miso     = 0;
    reg [63:0] cut_incoming;

    always @(posedge ctrl_clk)
        if (cut_open) begin
            if (registers.lane[0].write_request || registers.lane[0].read_request ||
                registers.lane[1].write_request || registers.lane[1].read_request ||
                registers.lane[2].write_request || registers.lane[2].read_request)
                cut_requests = cut_requests + 1;
            if (spi_miso)
                cut_miso = cut_miso + 1;
        end

    task cut_by_reset(input [63:0] outgoing, input integer count, input integer bits_in_reset);
        begin
            cut_requests = 0;
            cut_miso     = 0;
            ctrl_arst    = 1'b1;
            repeat (10) @(posedge ctrl_clk);
            fork
                host.transfer(outgoing, count, cut_incoming);
                begin
                    repeat (bits_in_reset) @(negedge spi_sck);
                    #20;
                    ctrl_arst = 1'b0;
                    @(negedge ctrl_rst);
                    cut_open = 1'b1;
                    @(posedge spi_cs_n);
                    cut_open = 1'b0;
                end
            join
            if (cut_requests != 0 || cut_miso != 0)
                $display("     %0d cycles with a port request, %0d with spi_miso high, read %08X",
                         cut_requests, cut_miso, cut_incoming[31:0]);
        end
    endtask

    // Copies agree
    function sequencer_copies_agree(input dummy);
        sequencer_copies_agree =
            sequencer.lane[0].sequencer.state == sequencer.lane[1].sequencer.state &&
            sequencer.lane[1].sequencer.state == sequencer.lane[2].sequencer.state &&
            sequencer.lane[0].sequencer.ring  == sequencer.lane[1].sequencer.ring &&
            sequencer.lane[1].sequencer.ring  == sequencer.lane[2].sequencer.ring;
    endfunction

    function registers_agree(input dummy);
        registers_agree =
            registers.lane[0].registers.state    == registers.lane[1].registers.state &&
            registers.lane[1].registers.state    == registers.lane[2].registers.state &&
            registers.lane[0].registers.counters == registers.lane[1].registers.counters &&
            registers.lane[1].registers.counters == registers.lane[2].registers.counters &&
            registers.lane[0].registers.entries  == registers.lane[1].registers.entries &&
            registers.lane[1].registers.entries  == registers.lane[2].registers.entries;
    endfunction

    // =======================================================================
    // Sequence
    // =======================================================================
    // Sequencer state bit of TABLE_VALID, counted from the least significant
    // end of the packed state
    localparam TABLE_VALID_BIT = 24;

    initial begin
        if ($test$plusargs("bad"))
            bad = 1;

        #200;
        ctrl_arst  = 1'b0;
        core_arst  = 1'b0;
        sdram_arst = 1'b0;
        board_arst = 1'b0;
        repeat (40) @(posedge ctrl_clk);

        // -------------------------------------------------------------------
        // Crossing restart with the sdram side
        // -------------------------------------------------------------------
        expect_sdram(RESET_NOTE, 2'd0, 26'd0, "core announces its reset");
        send_sdram(RESET_SEEN, 2'd0, 26'd0);
        expect_sdram(RESET_NOTE, 2'd0, 26'd1, "core answers the sdram reset");
        send_sdram(RESET_SEEN, 2'd0, 26'd1);
        expect_sdram(SETTINGS, 2'd0, {4'd0, 1'b0, 5'd2, 16'd21362}, "default settings");
        expect_sdram(CONTINUATION, 2'd0, 26'd0, "default take");

        // -------------------------------------------------------------------
        // Register access
        // -------------------------------------------------------------------
        read_expect(16'h0000, {16'h4353, 8'd6, 8'h01}, "ID");
        read_expect(16'h0010, 32'd2, "OUTPUT_SHIFT default");
        read_expect(16'h0012, 32'd21362, "LINE_PERIOD default");
        read_expect(16'h0013, 32'd16, "CLOCK_LOSS_TIMEOUT default");
        read_mask(16'h0002, 32'h0000_0003, 32'h0000_0001, "STATUS idle, no table");

        host.write(16'h0010, 32'd5);
        host.write(16'h0011, 32'h0000_1234);
        host.write(16'h0012, 32'd30000);
        read_expect(16'h0010, 32'd5, "OUTPUT_SHIFT written");
        read_expect(16'h0011, 32'h1234, "TAKE_EXPECTED written");
        read_expect(16'h0012, 32'd30000, "LINE_PERIOD written");

        // Out of range: -16 for the shift, 100 for the period
        host.write(16'h0010, 32'h10);
        host.write(16'h0012, 32'd100);
        read_expect(16'h0010, 32'd5, "OUTPUT_SHIFT kept after a refused write");
        read_expect(16'h0012, 32'd30000, "LINE_PERIOD kept after a refused write");
        read_expect(16'h004D, 32'd2, "REFUSED_WRITES counts two");
        read_mask(16'h0061, 32'h10, 32'h10, "INT_STATUS.REFUSED");
        check(irq === 1'b0, "irq low while disabled");
        host.write(16'h0060, 32'h10);
        #1000;
        check(irq === 1'b1, "irq follows INT_ENABLE");
        host.write(16'h0061, 32'h10);
        #1000;
        check(irq === 1'b0, "irq clears with INT_STATUS");

        // A write cut short is discarded
        host.write_cut(16'h0010, 32'd7, 50);
        read_expect(16'h0010, 32'd5, "cut write discarded");

        // Frames counted from an outside source
        frames_pending = 5;
        read_expect(16'h0040, 32'd5, "FRAMES_RECEIVED");

        // -------------------------------------------------------------------
        // Take table while idle
        // -------------------------------------------------------------------
        host.write(16'h0020, 32'd0);
        host.write(16'h0021, 32'hCAFE_0001);
        host.write(16'h0022, 32'h0000_BEE1);
        host.write(16'h0021, 32'hCAFE_0002);
        host.write(16'h0022, 32'h0000_BEE2);
        wait_core(200);
        check(table_writes == 2, "two table words written");
        check(last_table_address == 13'd1 && last_table_data == 48'hBEE2_CAFE_0002,
              "table word address and data");
        read_expect(16'h0020, 32'd2, "TABLE_ADDRESS moved on");

        // Commit before the end is refused
        host.write(16'h0023, 32'd1);
        read_expect(16'h004D, 32'd3, "early commit refused");
        read_mask(16'h0002, 32'h2, 32'h0, "TABLE_VALID clear");

        // The rest of the table is skipped in this test. The address entry of
        // every copy is moved to the end, as 2,663 more stores would.
        @(negedge ctrl_clk);
        while (registers.lane[0].registers.entry_position != 3'd3)
            @(negedge ctrl_clk);
        registers.lane[0].registers.entries[12:0] = TABLE_WORDS;
        registers.lane[1].registers.entries[12:0] = TABLE_WORDS;
        registers.lane[2].registers.entries[12:0] = TABLE_WORDS;
        @(posedge ctrl_clk);
        read_expect(16'h0020, TABLE_WORDS, "TABLE_ADDRESS at the end");
        host.write(16'h0023, 32'd1);
        wait_core(200);
        read_mask(16'h0002, 32'h3, 32'h3, "TABLE_VALID after the commit");
        read_expect(16'h004D, 32'd3, "commit accepted");

        // The engine is enabled
        skip_sdram;
        host.write(16'h0001, 32'd1);
        expect_sdram(SETTINGS, 2'd0, {4'd0, 1'b1, 5'd5, 16'd30000}, "settings with enable");
        expect_sdram(CONTINUATION, 2'd0, 26'h1234, "take expected");

        // -------------------------------------------------------------------
        // A full queue to the sdram side
        // -------------------------------------------------------------------
        // Four settings pairs fill the eight words of the queue while its
        // reader stalls, and the fifth waits for room. All five arrive in
        // order once the reader runs again.
        @(negedge sdram_clk);
        sdram_stall = 1'b1;
        host.write(16'h0011, 32'h0000_1001);
        host.write(16'h0011, 32'h0000_1002);
        host.write(16'h0011, 32'h0000_1003);
        host.write(16'h0011, 32'h0000_1004);
        host.write(16'h0011, 32'h0000_1234);
        wait_core(200);
        check(!to_sdram_ready, "sdram queue full while its reader stalls");
        @(negedge sdram_clk);
        sdram_stall = 1'b0;
        expect_sdram(SETTINGS, 2'd0, {4'd0, 1'b1, 5'd5, 16'd30000}, "first queued settings");
        expect_sdram(CONTINUATION, 2'd0, 26'h1001, "first queued take");
        expect_sdram(SETTINGS, 2'd0, {4'd0, 1'b1, 5'd5, 16'd30000}, "second queued settings");
        expect_sdram(CONTINUATION, 2'd0, 26'h1002, "second queued take");
        expect_sdram(SETTINGS, 2'd0, {4'd0, 1'b1, 5'd5, 16'd30000}, "third queued settings");
        expect_sdram(CONTINUATION, 2'd0, 26'h1003, "third queued take");
        expect_sdram(SETTINGS, 2'd0, {4'd0, 1'b1, 5'd5, 16'd30000}, "fourth queued settings");
        expect_sdram(CONTINUATION, 2'd0, 26'h1004, "fourth queued take");
        expect_sdram(SETTINGS, 2'd0, {4'd0, 1'b1, 5'd5, 16'd30000}, "settings sent after the stall");
        expect_sdram(CONTINUATION, 2'd0, 26'h1234, "take sent after the stall");
        expect_sdram_quiet("nothing more after the stall");

        // -------------------------------------------------------------------
        // A block through its slot states
        // -------------------------------------------------------------------
        send_sdram(SLOT_OPEN, 2'd0, {5'd0, 5'd5, 16'h1234});
        send_sdram(CONTINUATION, 2'd0, 26'd7);
        wait_core(100);
        read_mask(16'h0002, 32'h000F_FF01, 32'h0000_0100, "slot 0 INGEST, not idle");

        // A table load and a block setting while the slot is owned
        host.write(16'h0020, 32'd0);
        host.write(16'h0022, 32'h0000_0001);
        host.write(16'h0023, 32'd1);
        read_expect(16'h004D, 32'd6, "window writes refused while owned");
        read_mask(16'h0002, 32'h0A, 32'h02, "TABLE_VALID kept, no late setting yet");
        check(table_writes == 2, "no table write while owned");
        skip_sdram;
        host.write(16'h0011, 32'h0000_4321);
        read_mask(16'h0002, 32'h08, 32'h08, "LATE_SETTINGS");
        expect_sdram(SETTINGS, 2'd0, {4'd0, 1'b1, 5'd5, 16'd30000}, "late settings");
        expect_sdram(CONTINUATION, 2'd0, 26'h4321, "late take");

        // Closed partial with 60 lines, then pass 1
        send_sdram(SLOT_CLOSE, 2'd0, {13'd60, 9'd0, 4'b0001});
        expect_sdram(START_PASS, 2'd0, 26'd1, "pass 1 starts");
        wait_core(20);
        check(pass_starts == 1 && seen_number == 2'd1 && seen_write_set == 2'd0 &&
              seen_read_max == 8'hF9, "pass 1 parameters");
        read_mask(16'h0002, 32'h0000_0F00, 32'h0000_0300, "slot 0 PASS1");

        // Pass 1 ends in the engine first and in memory later
        finish_pass(8'd3, 1'b0);
        expect_sdram_quiet("pass 2 waits for the writes");
        send_sdram(WRITES_DONE, 2'd0, 26'd1);
        expect_sdram(START_PASS, 2'd0, 26'd2, "pass 2 starts");
        wait_core(20);
        check(pass_starts == 2 && seen_number == 2'd2 && seen_read_set == 2'd0 &&
              seen_write_set == 2'd1 && seen_read_max == 8'd3, "pass 2 parameters");

        // Pass 2 ends in memory first this time
        send_sdram(WRITES_DONE, 2'd0, 26'd2);
        wait_core(50);
        check(drain_starts == 0, "drain waits for the pass 2 engine");
        finish_pass(8'd9, 1'b1);
        expect_sdram(START_DRAIN, 2'd0, 26'd0, "drain starts");
        wait_core(20);
        check(drain_starts == 1 && seen_drain_set == 2'd1 && seen_drain_max == 8'd9 &&
              seen_shift == 5'd5 && seen_take == 16'h1234 && seen_block == 16'd7 &&
              seen_flags == 6'b001001, "drain parameters from the slot record");
        read_mask(16'h0002, 32'h0000_0F00, 32'h0000_0500, "slot 0 DRAIN");

        // -------------------------------------------------------------------
        // Single upsets in one copy
        // -------------------------------------------------------------------
        @(negedge core_clk);
        check(sequencer_copies_agree(1'b0), "sequencer copies agree before the upset");
        sequencer.lane[1].sequencer.state[TABLE_VALID_BIT] =
            ~sequencer.lane[1].sequencer.state[TABLE_VALID_BIT];
        if (bad)
            sequencer.lane[0].sequencer.state[TABLE_VALID_BIT] =
                ~sequencer.lane[0].sequencer.state[TABLE_VALID_BIT];
        #1;
        check(sequencer.lane[2].sequencer.table_valid === 1'b1, "voted TABLE_VALID unchanged by the upset");
        @(negedge core_clk);
        check(sequencer_copies_agree(1'b0), "sequencer upset corrected in one cycle");

        // A slot record away from the head
        sequencer.lane[2].sequencer.ring[100] = ~sequencer.lane[2].sequencer.ring[100];
        repeat (5) @(negedge core_clk);
        check(sequencer_copies_agree(1'b0), "record upset corrected within one turn");

        @(negedge ctrl_clk);
        check(registers_agree(1'b0), "register copies agree before the upset");
        registers.lane[0].registers.state[20] = ~registers.lane[0].registers.state[20];
        @(negedge ctrl_clk);
        check(registers_agree(1'b0), "register upset corrected in one cycle");
        registers.lane[1].registers.counters[64] = ~registers.lane[1].registers.counters[64];
        repeat (15) @(negedge ctrl_clk);
        check(registers_agree(1'b0), "counter upset corrected within one turn");

        // -------------------------------------------------------------------
        // Drain ends, block sent
        // -------------------------------------------------------------------
        @(posedge core_clk);
        drain_done <= 1'b1;
        send_sdram(DRAIN_DONE, 2'd0, 26'd0);
        expect_sdram(SLOT_FREE, 2'd0, 26'd0, "slot freed after the drain");
        wait_core(50);
        read_mask(16'h0002, 32'h000F_FF03, 32'h0000_0003, "idle again, table valid");

        @(posedge core_clk);
        output_end_block <= 16'd7;
        output_end_flags <= 6'b001001;
        output_end_lost  <= 1'b0;
        output_end       <= 1'b1;
        wait_core(100);
        read_expect(16'h0003, 32'h8000_0000 | (32'b001001 << 16) | 32'd7, "LAST_BLOCK sent");
        read_expect(16'h0044, 32'd1, "BLOCKS_DONE");
        read_mask(16'h0061, 32'h47, 32'h45, "BLOCK_DONE, BLOCK_FLAGGED and IDLE events");

        // -------------------------------------------------------------------
        // A message the state does not expect
        // -------------------------------------------------------------------
        send_sdram(WRITES_DONE, 2'd1, 26'd1);
        wait_core(100);
        read_expect(16'h004E, 32'd1, "SEQUENCE_ERRORS");
        read_mask(16'h0061, 32'h80, 32'h80, "INT_STATUS.SEQUENCE");

        // -------------------------------------------------------------------
        // An sdram reset alone abandons the block in flight
        // -------------------------------------------------------------------
        send_sdram(SLOT_OPEN, 2'd2, {5'd0, 5'd5, 16'h4321});
        send_sdram(CONTINUATION, 2'd2, 26'd8);
        wait_core(100);
        sdram_arst = 1'b1;
        repeat (10) @(posedge sdram_clk);
        sdram_arst = 1'b0;
        sdram_checked = sdram_count;
        repeat (200) @(posedge sdram_clk);
        check(abandons == 1, "engines told to abandon");
        read_expect(16'h0003, 32'hC000_0000 | 32'd8, "LAST_BLOCK lost");
        read_expect(16'h0045, 32'd1, "BLOCKS_LOST");
        send_sdram(RESET_SEEN, 2'd0, 26'd0);
        expect_sdram(RESET_NOTE, 2'd0, 26'd1, "core acknowledges the restart");
        expect_sdram(SETTINGS, 2'd0, {4'd0, 1'b1, 5'd5, 16'd30000}, "settings after the restart");
        expect_sdram(CONTINUATION, 2'd0, 26'h4321, "take after the restart");
        read_mask(16'h0002, 32'h000F_FF01, 32'h0000_0001, "idle after the abandon");

        // -------------------------------------------------------------------
        // Clear
        // -------------------------------------------------------------------
        host.write(16'h0001, 32'd3);
        read_expect(16'h004D, 32'd0, "counters cleared");
        read_expect(16'h0061, 32'd0, "INT_STATUS cleared");
        read_expect(16'h0001, 32'd1, "ENABLE kept, CLEAR reads 0");

        // -------------------------------------------------------------------
        // A core reset alone abandons the block in flight
        // -------------------------------------------------------------------
        send_sdram(SLOT_OPEN, 2'd1, {5'd0, 5'd5, 16'h4321});
        send_sdram(CONTINUATION, 2'd1, 26'd9);
        wait_core(100);
        read_mask(16'h0002, 32'h0000_0E00, 32'h0000_0800, "slot 1 INGEST before the core reset");
        core_arst = 1'b1;
        wait_core(10);
        core_arst = 1'b0;
        sdram_checked = sdram_count;
        expect_sdram(RESET_NOTE, 2'd0, 26'd0, "core announces its own reset");
        send_sdram(RESET_SEEN, 2'd0, 26'd1);
        wait_core(200);
        read_expect(16'h0045, 32'd1, "block lost to the core reset");
        read_mask(16'h0061, 32'h02, 32'h02, "INT_STATUS.BLOCK_LOST");
        read_mask(16'h0002, 32'h000F_FF03, 32'h0000_0003, "idle, table kept through the core reset");
        skip_sdram;

        // -------------------------------------------------------------------
        // A ctrl reset alone returns the registers to their defaults
        // -------------------------------------------------------------------
        ctrl_arst = 1'b1;
        repeat (10) @(posedge ctrl_clk);
        ctrl_arst = 1'b0;
        repeat (100) @(posedge ctrl_clk);
        read_expect(16'h0010, 32'd2, "OUTPUT_SHIFT default after the ctrl reset");
        read_expect(16'h0001, 32'd0, "ENABLE clear after the ctrl reset");
        read_expect(16'h0045, 32'd0, "counters clear after the ctrl reset");
        read_mask(16'h0002, 32'h000F_FF03, 32'h0000_0003, "STATUS known again, table kept");
        expect_sdram(SETTINGS, 2'd0, {4'd0, 1'b0, 5'd2, 16'd21362}, "default settings again");

        // -------------------------------------------------------------------
        // Transactions cut by the end of a ctrl reset
        // -------------------------------------------------------------------
        // The bits after each reset are chosen so that a port that decodes
        // from its first edge after the reset would act on them. A write of
        // OUTPUT_SHIFT with 20 bits in the reset would leave a read of ID.
        cut_by_reset({8'h02, 16'h0010, 32'h3000_0007, 8'h00}, 56, 20);
        check(cut_requests == 0, "cut write, no port request");
        check(cut_miso == 0, "cut write, spi_miso low");
        read_expect(16'h0010, 32'd2, "cut write, OUTPUT_SHIFT kept");
        host.write(16'h0010, 32'd5);
        read_expect(16'h0010, 32'd5, "write after a cut write");

        // A read of LAST_BLOCK with 16 bits in the reset would leave a
        // read of ID
        cut_by_reset({8'h03, 16'h0003, 8'h00, 32'h0000_0000}, 64, 16);
        check(cut_requests == 0, "cut read, no port request");
        check(cut_miso == 0 && cut_incoming[31:0] == 32'd0, "cut read, spi_miso low");
        read_expect(16'h0000, {16'h4353, 8'd6, 8'h01}, "read after a cut read");

        // A read of 0x0200 whose ignored bits hold 0x10 and 7 would leave a
        // write of OUTPUT_SHIFT = 7 after 8 bits in the reset
        cut_by_reset({8'h03, 16'h0200, 8'h10, 32'h0000_0007}, 64, 8);
        check(cut_requests == 0, "cut read of 0x0200, no port request");
        check(cut_miso == 0, "cut read of 0x0200, spi_miso low");
        read_expect(16'h0010, 32'd2, "cut read, OUTPUT_SHIFT kept");
        read_expect(16'h004D, 32'd0, "cut reads, nothing refused");
        host.write(16'h0010, 32'd6);
        read_expect(16'h0010, 32'd6, "write after a cut read");

        // -------------------------------------------------------------------
        // Scrub walk
        // -------------------------------------------------------------------
        check(scrub_address !== 12'bx, "scrub address known");

        check(sequencer_copies_agree(1'b0), "sequencer copies agree at the end");
        check(dropped_writes == 0, "no write offered to a queue that cannot take it");
        check(empty_takes == 0, "no take of an empty head");
        if (failures == 0)
            $display("PASS ctl_smoke");
        else
            $display("FAIL ctl_smoke: %0d checks failed", failures);
        $finish;
    end

    initial begin
        #20_000_000;
        $display("FAIL ctl_smoke: time-out");
        $finish;
    end

endmodule

`default_nettype wire
