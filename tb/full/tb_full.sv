// ---------------------------------------------------------------------------
// tb_full.sv : one full-length block at the engine pins
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
`default_nettype none

module tb_full;

    parameter LOG2N     = 12;
    parameter GAP_WORDS = 0;

    localparam N          = 1 << LOG2N;
    localparam IN_WORDS   = N + 8;
    localparam STORE_BITS = 2 * LOG2N < 16 ? 16 : 2 * LOG2N;
    localparam [15:0] TAKE = 16'h0007;

    // Register map
    localparam [15:0] ID            = 16'h0000;
    localparam [15:0] CONTROL       = 16'h0001;
    localparam [15:0] STATUS        = 16'h0002;
    localparam [15:0] LAST_BLOCK    = 16'h0003;
    localparam [15:0] OUTPUT_SHIFT  = 16'h0010;
    localparam [15:0] TAKE_EXPECTED = 16'h0011;
    localparam [15:0] INT_STATUS    = 16'h0061;

    import "DPI-C" function real wall_seconds();

    // =======================================================================
    // Board oscillator and reset
    // =======================================================================
    reg clk_osc = 1'b0;
    reg rst_n   = 1'b0;

    always #20.0 clk_osc = ~clk_osc;

    // =======================================================================
    // Engine
    // =======================================================================
    wire        spi_sck, spi_cs_n, spi_mosi, spi_miso, irq, fault;
    wire        lin_clk, lin_frame;
    wire [3:0]  lin_data;
    wire        lout_clk, lout_frame;
    wire [3:0]  lout_data;
    wire        sd_clk_a, sd_clk_b, sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n;
    wire [1:0]  sd_ba;
    wire [12:0] sd_a;
    wire [31:0] sd_dq_a, sd_dq_b;

    engine_top #(
        .LOG2N (LOG2N)
    ) dut (
        .clk_osc    (clk_osc),
        .rst_n      (rst_n),
        .spi_sck    (spi_sck),
        .spi_cs_n   (spi_cs_n),
        .spi_mosi   (spi_mosi),
        .spi_miso   (spi_miso),
        .irq        (irq),
        .fault      (fault),
        .lin_clk    (lin_clk),
        .lin_frame  (lin_frame),
        .lin_data   (lin_data),
        .lout_clk   (lout_clk),
        .lout_frame (lout_frame),
        .lout_data  (lout_data),
        .sd_clk_a   (sd_clk_a),
        .sd_clk_b   (sd_clk_b),
        .sd_cke     (sd_cke),
        .sd_cs_n    (sd_cs_n),
        .sd_ras_n   (sd_ras_n),
        .sd_cas_n   (sd_cas_n),
        .sd_we_n    (sd_we_n),
        .sd_ba      (sd_ba),
        .sd_a       (sd_a),
        .sd_dq_a    (sd_dq_a),
        .sd_dq_b    (sd_dq_b)
    );

    // =======================================================================
    // SDRAM, two x16 devices per channel
    // =======================================================================
    // Each device holds N * N / 2 words of one slot, so its sparse store
    // has twice that many places.
    sdr_sdram #(.STORE_BITS (STORE_BITS)) device_a0 (
        .clk (sd_clk_a), .cke (sd_cke), .cs_n (sd_cs_n), .ras_n (sd_ras_n), .cas_n (sd_cas_n),
        .we_n (sd_we_n), .ba (sd_ba), .a (sd_a), .dqm (2'b00), .dq (sd_dq_a[15:0])
    );
    sdr_sdram #(.STORE_BITS (STORE_BITS)) device_a1 (
        .clk (sd_clk_a), .cke (sd_cke), .cs_n (sd_cs_n), .ras_n (sd_ras_n), .cas_n (sd_cas_n),
        .we_n (sd_we_n), .ba (sd_ba), .a (sd_a), .dqm (2'b00), .dq (sd_dq_a[31:16])
    );
    sdr_sdram #(.STORE_BITS (STORE_BITS)) device_b0 (
        .clk (sd_clk_b), .cke (sd_cke), .cs_n (sd_cs_n), .ras_n (sd_ras_n), .cas_n (sd_cas_n),
        .we_n (sd_we_n), .ba (sd_ba), .a (sd_a), .dqm (2'b00), .dq (sd_dq_b[15:0])
    );
    sdr_sdram #(.STORE_BITS (STORE_BITS)) device_b1 (
        .clk (sd_clk_b), .cke (sd_cke), .cs_n (sd_cs_n), .ras_n (sd_ras_n), .cas_n (sd_cas_n),
        .we_n (sd_we_n), .ba (sd_ba), .a (sd_a), .dqm (2'b00), .dq (sd_dq_b[31:16])
    );

    // =======================================================================
    // Link and host models
    // =======================================================================
    lin_source #(
        .MAX_WORDS  (N * (IN_WORDS + GAP_WORDS) + 16),
        .MAX_FRAMES (N + 2)
    ) source (
        .lin_clk   (lin_clk),
        .lin_frame (lin_frame),
        .lin_data  (lin_data)
    );

    lout_sink #(
        .LOG2N      (LOG2N),
        .MAX_FRAMES (1)
    ) sink (
        .lout_clk   (lout_clk),
        .lout_frame (lout_frame),
        .lout_data  (lout_data)
    );

    spi_master host (
        .spi_sck  (spi_sck),
        .spi_cs_n (spi_cs_n),
        .spi_mosi (spi_mosi),
        .spi_miso (spi_miso)
    );

    // =======================================================================
    // Log
    // =======================================================================
    string  dir;
    integer log_file;
    real    wall_start;

    task automatic note(input string text);
        begin
            $fdisplay(log_file, "%0.3f %s", $realtime, text);
            $fflush(log_file);
        end
    endtask

    // =======================================================================
    // Steps of the block
    // =======================================================================
    // The slot state is the one that STATUS reports, taken from the
    // sequencer's messages, so each change is seen a few ctrl cycles late.
    reg [2:0] slot_seen = 3'd0;

    always @(posedge dut.clk_ctrl)
        if (dut.slot_state[0] != slot_seen) begin
            slot_seen <= dut.slot_state[0];
            note($sformatf("slot %0d wall %0.1f", dut.slot_state[0], wall_seconds() - wall_start));
        end

    // =======================================================================
    // SDRAM command counts at the pins
    // =======================================================================
    // Counted per slot state on the channel A clock. One READ or WRITE moves
    // one 64-bit word, because the burst length is 1. A cycle is occupied
    // while a bank is open or a refresh runs. Rows close by PRECHARGE or by
    // the auto precharge (A10) of a column command.
    localparam T_RFC_CYCLES = 9;

    longint cycles     [0:7];
    longint occupied   [0:7];
    longint activates  [0:7];
    longint reads      [0:7];
    longint writes     [0:7];
    longint precharges [0:7];
    longint refreshes  [0:7];

    initial begin : clear_counts
        integer state;
        for (state = 0; state < 8; state = state + 1) begin
            cycles[state]     = 0;
            occupied[state]   = 0;
            activates[state]  = 0;
            reads[state]      = 0;
            writes[state]     = 0;
            precharges[state] = 0;
            refreshes[state]  = 0;
        end
    end

    // Ingest writes a pair of lines in one run of write visits. A gap of more
    // than RUN_GAP cycles without a write ends the run.
    localparam RUN_GAP = 64;
    longint sdram_cycle  = 0;
    longint run_first    = -1;
    longint run_last     = -1;
    longint run_words    = 0;
    longint pair_runs    = 0;
    longint pair_words   = 0;
    longint pair_longest = 0;
    longint pair_fewest  = 0;
    longint pair_most    = 0;

    task automatic close_run();
        longint span;
        begin
            if (run_first >= 0) begin
                span = run_last - run_first + 1;
                pair_runs  = pair_runs + 1;
                pair_words = pair_words + run_words;
                if (span > pair_longest)
                    pair_longest = span;
                if (pair_fewest == 0 || run_words < pair_fewest)
                    pair_fewest = run_words;
                if (run_words > pair_most)
                    pair_most = run_words;
            end
            run_first = -1;
            run_words = 0;
        end
    endtask

    reg [3:0] open_banks   = 4'd0;
    integer   refresh_left = 0;

    always @(posedge sd_clk_a) begin : command_count
        integer state;
        reg     busy;
        state = {29'd0, dut.slot_state[0]};
        busy  = open_banks != 4'd0 || refresh_left > 0;
        if (refresh_left > 0)
            refresh_left = refresh_left - 1;
        sdram_cycle   = sdram_cycle + 1;
        cycles[state] = cycles[state] + 1;

        if (sd_cs_n === 1'b0)
            case ({sd_ras_n, sd_cas_n, sd_we_n})
                3'b011: begin
                    activates[state] = activates[state] + 1;
                    open_banks[sd_ba] = 1'b1;
                    busy = 1'b1;
                end
                3'b101: begin
                    reads[state] = reads[state] + 1;
                    if (sd_a[10])
                        open_banks[sd_ba] = 1'b0;
                    busy = 1'b1;
                end
                3'b100: begin
                    writes[state] = writes[state] + 1;
                    if (sd_a[10])
                        open_banks[sd_ba] = 1'b0;
                    busy = 1'b1;
                    if (state == 1 || state == 2) begin
                        if (run_first >= 0 && sdram_cycle - run_last > RUN_GAP)
                            close_run();
                        if (run_first < 0)
                            run_first = sdram_cycle;
                        run_last  = sdram_cycle;
                        run_words = run_words + 1;
                    end
                end
                3'b010: begin
                    precharges[state] = precharges[state] + 1;
                    if (sd_a[10])
                        open_banks = 4'd0;
                    else
                        open_banks[sd_ba] = 1'b0;
                    busy = 1'b1;
                end
                3'b001: begin
                    refreshes[state] = refreshes[state] + 1;
                    refresh_left = T_RFC_CYCLES - 1;
                    busy = 1'b1;
                end
                default: ;
            endcase

        if (busy)
            occupied[state] = occupied[state] + 1;
    end

    task automatic report_counts();
        integer state;
        begin
            close_run();
            for (state = 0; state < 6; state = state + 1)
                note($sformatf("sdram state %0d cycles %0d occupied %0d activate %0d read %0d write %0d precharge %0d refresh %0d",
                               state, cycles[state], occupied[state], activates[state], reads[state],
                               writes[state], precharges[state], refreshes[state]));
            note($sformatf("pair runs %0d words %0d longest %0d fewest %0d most %0d", pair_runs, pair_words,
                           pair_longest, pair_fewest, pair_most));
            note($sformatf("sdram errors %0d", device_a0.errors + device_a1.errors + device_b0.errors +
                           device_b1.errors));
        end
    endtask

    // =======================================================================
    // Progress
    // =======================================================================
    // A line every PROGRESS_US of simulated time gives the rate and lets a
    // run that is stopped early be scored up to its last frame. A run that
    // passes WALL_LIMIT_S of wall clock is stopped the same way.
    real progress_us  = 1000.0;
    real wall_limit_s = 14400.0;

    initial begin : progress
        void'($value$plusargs("progress_us=%f", progress_us));
        void'($value$plusargs("wall_limit_s=%f", wall_limit_s));
        forever begin
            #(progress_us * 1000.0);
            if (sink.out_file != 0)
                $fflush(sink.out_file);
            note($sformatf("progress wall %0.1f frames %0d good %0d slot %0d", wall_seconds() - wall_start,
                           sink.frames, sink.good_frames, dut.slot_state[0]));
            if (wall_seconds() - wall_start > wall_limit_s) begin
                note($sformatf("error wall-clock limit of %0.0f s", wall_limit_s));
                finish_run("stopped");
            end
        end
    end

    // =======================================================================
    // Block
    // =======================================================================
    reg [31:0] value;

    task automatic read_registers();
        integer address;
        begin
            host.read(ID, value);           note($sformatf("reg %04X %08X", ID, value));
            host.read(STATUS, value);       note($sformatf("reg %04X %08X", STATUS, value));
            host.read(LAST_BLOCK, value);   note($sformatf("reg %04X %08X", LAST_BLOCK, value));
            host.read(OUTPUT_SHIFT, value); note($sformatf("reg %04X %08X", OUTPUT_SHIFT, value));
            for (address = 16'h0040; address <= 16'h004D; address = address + 1) begin
                host.read(address[15:0], value);
                note($sformatf("reg %04X %08X", address[15:0], value));
            end
            host.read(INT_STATUS, value);   note($sformatf("reg %04X %08X", INT_STATUS, value));
        end
    endtask

    task automatic finish_run(input string reason);
        begin
            sink.close_files();
            note($sformatf("sink frames %0d good %0d crc %0d cut %0d marker %0d", sink.frames,
                           sink.good_frames, sink.bad_crc, sink.cut_frames, sink.bad_marker));
            report_counts();
            note($sformatf("wall %0.1f", wall_seconds() - wall_start));
            note(reason);
            $fclose(log_file);
            $fclose(sink.out_file);
            $fclose(sink.log_file);
            $finish;
        end
    endtask

    initial begin : block
        integer line;
        wall_start = wall_seconds();
        if (!$value$plusargs("dir=%s", dir))
            $fatal(1, "tb_full: +dir=FOLDER is required");
        log_file = $fopen({dir, "/tb_log.txt"}, "w");
        if (log_file == 0)
            $fatal(1, "tb_full: cannot write %s/tb_log.txt", dir);
        sink.out_file   = $fopen({dir, "/out_frames.txt"}, "w");
        sink.log_file   = $fopen({dir, "/sink_log.txt"}, "w");
        source.log_file = log_file;
        host.log_file   = log_file;
        source.load_words({dir, "/frames.txt"});
        if (source.frames_loaded != N)
            $fatal(1, "tb_full: frames.txt holds %0d frames, expected %0d", source.frames_loaded, N);
        note($sformatf("full log2n %0d gap %0d frames %0d wall %0.1f", LOG2N, GAP_WORDS, source.frames_loaded,
                       wall_seconds() - wall_start));

        #(1000.0);
        rst_n = 1'b1;
        source.idle_words(8);
        #(20000.0);
        host.read(ID, value);
        note($sformatf("id %08X", value));
        host.write(TAKE_EXPECTED, {16'd0, TAKE});
        host.write(OUTPUT_SHIFT, 32'd2);
        dut.load_table({dir, "/take.hex"});
        note("table backdoor");
        host.write(CONTROL, 32'd1);
        note("engine started");

        // Frames back to back, the highest rate of the link
        note("input first");
        for (line = 0; line < N; line = line + 1) begin
            source.send_frame(line, -1, 0);
            if (GAP_WORDS > 0)
                source.idle_words(GAP_WORDS);
        end
        note("input last");

        // Last output frame, then 20 us of quiet link
        wait (sink.frames >= N);
        while ($realtime - sink.last_time < 20000.0)
            #(1000.0);
        read_registers();
        finish_run("end");
    end

    // A run that hangs or is cut short still leaves its counts
    initial begin : watchdog
        real limit_ms;
        limit_ms = 2000.0;
        void'($value$plusargs("limit_ms=%f", limit_ms));
        #(limit_ms * 1.0e6);
        note("error time-out");
        finish_run("stopped");
    end

endmodule

`default_nettype wire
