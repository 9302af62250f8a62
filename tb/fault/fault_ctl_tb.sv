// ---------------------------------------------------------------------------
// fault_ctl_tb.sv : control plane stimulus for upset campaigns
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
`default_nettype none

module fault_ctl_tb;

    localparam LOG2N       = 6;
    localparam TABLE_WORDS = 2601 + (1 << LOG2N);

    // =======================================================================
    // Clocks and resets
    // =======================================================================
    // Odd half periods keep the edges of the three domains apart
    reg ctrl_clk  = 1'b0;
    reg core_clk  = 1'b0;
    reg sdram_clk = 1'b0;
    always #10.0   ctrl_clk  = ~ctrl_clk;
    always #5.5573 core_clk  = ~core_clk;
    always #4.0013 sdram_clk = ~sdram_clk;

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

    // =======================================================================
    // Register file, sequencer and scrub walk
    // =======================================================================
    wire spi_sck, spi_cs_n, spi_mosi, spi_miso, irq, fault;

    spi_master #(.HALF_PERIOD(50.0), .CS_GAP(200.0)) host (
        .spi_sck  (spi_sck),
        .spi_cs_n (spi_cs_n),
        .spi_mosi (spi_mosi),
        .spi_miso (spi_miso)
    );

    wire        to_core_valid, to_core_ready, to_core_held, to_core_write_peer;
    wire [31:0] to_core_data;
    wire        at_core_valid, at_core_parity, at_core_take, at_core_held, at_core_peer;
    wire [31:0] at_core_data;

    // The bench commits the take table with a message of its own, because a
    // whole table over SPI would take 1.5 million ctrl cycles
    reg        commit_valid = 1'b0;
    reg [31:0] commit_data  = 32'd0;

    ctl_msg_fifo to_core (
        .write_clk (ctrl_clk), .write_rst (ctrl_rst), .write_valid (to_core_valid | commit_valid),
        .write_data (commit_valid ? commit_data : to_core_data), .write_ready (to_core_ready), .write_held (to_core_held),
        .write_peer_reset (to_core_write_peer),
        .read_clk (core_clk), .read_rst (core_rst), .read_valid (at_core_valid),
        .read_data (at_core_data), .read_parity_error (at_core_parity), .read_take (at_core_take),
        .read_held (at_core_held), .read_peer_reset (at_core_peer)
    );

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

    wire        to_sdram_valid, to_sdram_ready, to_sdram_held, to_sdram_write_peer;
    wire [31:0] to_sdram_data;
    wire        at_sdram_valid, at_sdram_parity, at_sdram_held, at_sdram_peer;
    wire [31:0] at_sdram_data;

    ctl_msg_fifo to_sdram (
        .write_clk (core_clk), .write_rst (core_rst), .write_valid (to_sdram_valid),
        .write_data (to_sdram_data), .write_ready (to_sdram_ready), .write_held (to_sdram_held),
        .write_peer_reset (to_sdram_write_peer),
        .read_clk (sdram_clk), .read_rst (sdram_rst), .read_valid (at_sdram_valid),
        .read_data (at_sdram_data), .read_parity_error (at_sdram_parity), .read_take (at_sdram_valid),
        .read_held (at_sdram_held), .read_peer_reset (at_sdram_peer)
    );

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

    // Counter increments from outside, a few at a time
    wire [3:0] count_select;
    reg  [7:0] count_delta = 8'd0;
    reg  [15:0] noise = 16'hace1;

    always @(posedge ctrl_clk) begin
        noise       <= {noise[14:0], noise[15] ^ noise[13] ^ noise[12] ^ noise[10]};
        count_delta <= noise[3:0] == 4'd5 ? {5'd0, noise[6:4]} : 8'd0;
    end

    reg        link_loss_event    = 1'b0;
    reg        link_clock_present = 1'b1;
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
        .link_clock_present  (link_clock_present),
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
    // The sdram side and the pass engines
    // =======================================================================
    localparam [3:0] SLOT_OPEN = 4'd1, SLOT_CLOSE = 4'd2, WRITES_DONE = 4'd3, DRAIN_DONE = 4'd4,
                     RESET_SEEN = 4'd5, CONTINUATION = 4'd15;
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
        if (at_sdram_valid && sdram_count < 1024) begin
            sdram_log[sdram_count] <= at_sdram_data;
            sdram_count            <= sdram_count + 1;
        end

    // Waits for the next message of one type, skipping the others
    task wait_sdram(input [3:0] kind);
        integer waited;
        reg     found;
        begin
            waited = 0;
            found  = 1'b0;
            while (!found && waited < 20000) begin
                while (sdram_checked < sdram_count && !found) begin
                    found         = sdram_log[sdram_checked][31:28] == kind;
                    sdram_checked = sdram_checked + 1;
                end
                if (!found) begin
                    @(posedge sdram_clk);
                    waited = waited + 1;
                end
            end
            if (!found)
                $display("fault_ctl_tb: no message of type %0d at %0t", kind, $time);
        end
    endtask

    always @(posedge core_clk) begin
        if (pass_done_take)
            pass_done <= 1'b0;
        if (drain_done_take)
            drain_done <= 1'b0;
        if (output_end_take)
            output_end <= 1'b0;
    end

    task finish_pass(input [7:0] maximum, input parity, input saturated);
        begin
            @(posedge core_clk);
            pass_write_max <= maximum;
            pass_parity    <= parity;
            pass_saturated <= saturated;
            pass_done      <= 1'b1;
            @(posedge core_clk);
            while (pass_done)
                @(posedge core_clk);
        end
    endtask

    task end_block(input [15:0] block, input [5:0] flags, input lost);
        begin
            @(posedge core_clk);
            output_end_block <= block;
            output_end_flags <= flags;
            output_end_lost  <= lost;
            output_end       <= 1'b1;
            repeat (100) @(posedge core_clk);
        end
    endtask

    task wait_core(input integer cycles);
        repeat (cycles) @(posedge core_clk);
    endtask

    reg [31:0] value;

    task read_some;
        begin
            host.read(16'h0000, value);
            host.read(16'h0002, value);
            host.read(16'h0003, value);
            host.read(16'h0010, value);
            host.read(16'h0044, value);
            host.read(16'h004D, value);
            host.read(16'h0061, value);
        end
    endtask

    // Every register and counter, so that an upset anywhere in them shows
    task read_all;
        integer address;
        begin
            for (address = 16'h0000; address <= 16'h0003; address = address + 1)
                host.read(address[15:0], value);
            for (address = 16'h0010; address <= 16'h0013; address = address + 1)
                host.read(address[15:0], value);
            for (address = 16'h0020; address <= 16'h0022; address = address + 1)
                host.read(address[15:0], value);
            for (address = 16'h0040; address <= 16'h004E; address = address + 1)
                host.read(address[15:0], value);
            host.read(16'h0060, value);
            host.read(16'h0061, value);
        end
    endtask

    task commit_table;
        begin
            repeat (200) @(posedge ctrl_clk);
            commit_valid <= 1'b1;
            commit_data  <= {4'd3, 12'd0, 3'd0, TABLE_WORDS[12:0]};
            @(posedge ctrl_clk);
            while (!to_core_ready)
                @(posedge ctrl_clk);
            commit_valid <= 1'b0;
            repeat (200) @(posedge ctrl_clk);
        end
    endtask

    // Restart of the crossing with the sdram side
    task restart;
        begin
            wait_sdram(RESET_NOTE);
            send_sdram(RESET_SEEN, 2'd0, 26'd0);
            wait_sdram(RESET_NOTE);
            send_sdram(RESET_SEEN, 2'd0, 26'd1);
        end
    endtask

    // A block from slot open to its last output frame
    task block(input [1:0] slot, input [15:0] number, input [4:0] lines_missing);
        begin
            send_sdram(SLOT_OPEN, slot, {5'd0, 5'd5, 16'h1234});
            send_sdram(CONTINUATION, slot, {10'd0, number});
            wait_core(50);
            host.read(16'h0002, value);
            host.write(16'h0011, 32'h0000_4321);
            send_sdram(SLOT_CLOSE, slot, {13'd64 - {8'd0, lines_missing}, 9'd0, 3'b000,
                                          lines_missing != 5'd0});
            wait_sdram(START_PASS);
            finish_pass(8'd3, 1'b0, 1'b1);
            send_sdram(WRITES_DONE, slot, 26'd1);
            wait_sdram(START_PASS);
            send_sdram(WRITES_DONE, slot, 26'd2);
            wait_core(30);
            finish_pass(8'd9, lines_missing[0], 1'b0);
            wait_sdram(START_DRAIN);
            host.read(16'h0002, value);
            @(posedge core_clk);
            drain_done <= 1'b1;
            send_sdram(DRAIN_DONE, slot, 26'd0);
            wait_sdram(SLOT_FREE);
            end_block(number, {5'd0, lines_missing != 5'd0}, 1'b0);
        end
    endtask

    // =======================================================================
    // Sequence
    // =======================================================================
    initial begin
        #200;
        ctrl_arst  = 1'b0;
        core_arst  = 1'b0;
        sdram_arst = 1'b0;
        board_arst = 1'b0;
        repeat (40) @(posedge ctrl_clk);
        restart;

        // Registers, settings and refused values
        read_some;
        host.write(16'h0010, 32'd5);
        host.write(16'h0011, 32'h0000_1234);
        host.write(16'h0012, 32'd30000);
        host.write(16'h0013, 32'd40);
        host.write(16'h0010, 32'h10);
        host.write(16'h0012, 32'd100);
        host.write(16'h0060, 32'hFF);
        host.read(16'h0061, value);
        host.write(16'h0061, 32'h10);
        host.write_cut(16'h0010, 32'd7, 50);
        host.read(16'h0040, value);
        host.read(16'h0012, value);

        // Take-table window while idle, an early commit refused
        host.write(16'h0020, 32'd0);
        host.write(16'h0021, 32'hCAFE_0001);
        host.write(16'h0022, 32'h0000_BEE1);
        host.write(16'h0021, 32'hCAFE_0002);
        host.write(16'h0022, 32'h0000_BEE2);
        host.read(16'h0020, value);
        host.write(16'h0023, 32'd1);
        host.write(16'h0020, 32'd0);
        commit_table;
        host.read(16'h0002, value);

        // Enabled, two blocks through their states
        host.write(16'h0001, 32'd1);
        wait_sdram(4'd5);
        block(2'd0, 16'd7, 5'd2);
        read_all;
        link_loss_event = 1'b1;
        @(posedge ctrl_clk);
        link_loss_event = 1'b0;
        block(2'd1, 16'd8, 5'd0);
        read_some;

        // A message the state does not expect
        send_sdram(WRITES_DONE, 2'd1, 26'd1);
        wait_core(100);
        host.read(16'h004E, value);

        // An sdram reset alone abandons the block in flight
        send_sdram(SLOT_OPEN, 2'd2, {5'd0, 5'd5, 16'h4321});
        send_sdram(CONTINUATION, 2'd2, 26'd9);
        wait_core(100);
        sdram_arst = 1'b1;
        repeat (10) @(posedge sdram_clk);
        sdram_arst = 1'b0;
        sdram_checked = sdram_count;
        repeat (200) @(posedge sdram_clk);
        send_sdram(RESET_SEEN, 2'd0, 26'd0);
        wait_sdram(RESET_NOTE);
        read_some;

        // Counters and events cleared
        read_all;
        host.write(16'h0001, 32'd3);
        read_all;

        // A core reset alone in the middle of a block
        send_sdram(SLOT_OPEN, 2'd1, {5'd0, 5'd5, 16'h4321});
        send_sdram(CONTINUATION, 2'd1, 26'd10);
        wait_core(100);
        core_arst = 1'b1;
        wait_core(10);
        core_arst = 1'b0;
        sdram_checked = sdram_count;
        wait_sdram(RESET_NOTE);
        send_sdram(RESET_SEEN, 2'd0, 26'd1);
        wait_core(200);
        read_some;

        // A ctrl reset alone
        ctrl_arst = 1'b1;
        repeat (10) @(posedge ctrl_clk);
        ctrl_arst = 1'b0;
        repeat (100) @(posedge ctrl_clk);
        read_some;
        host.write(16'h0020, 32'd0);
        commit_table;
        host.write(16'h0001, 32'd1);
        block(2'd3, 16'd11, 5'd0);
        read_all;

        repeat (200) @(posedge ctrl_clk);
        $finish;
    end

    initial begin
        #5_000_000;
        $display("fault_ctl_tb: time-out");
        $finish;
    end

endmodule

`default_nettype wire
