// ---------------------------------------------------------------------------
// tb_full.sv : full-length blocks at the engine pins
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
`default_nettype none

module tb_full;

    parameter LOG2N  = 12;
    parameter BLOCKS = 3;

    localparam N          = 1 << LOG2N;
    localparam IN_WORDS   = N + 8;
    localparam STORE_BITS = 2 * LOG2N < 15 ? 16 : 2 * LOG2N + 1;
    localparam [15:0] TAKE  = 16'h0007;
    localparam [15:0] BLOCK = 16'h0100;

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
    // Each device holds N * N / 2 words of each of three slots, so its
    // sparse store has 2 * N * N places and is at most three quarters full.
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
    // The source launches each bit on a clock edge and the sink samples on
    // the edge itself, so neither link adds time steps between the edges.
    lin_source #(
        .MAX_WORDS      (N * IN_WORDS + 16),
        .MAX_FRAMES     (N + 2),
        .LAUNCH_ON_EDGE (1)
    ) source (
        .lin_clk   (lin_clk),
        .lin_frame (lin_frame),
        .lin_data  (lin_data)
    );

    lout_sink #(
        .LOG2N        (LOG2N),
        .MAX_FRAMES   (1),
        .SAMPLE_DELAY (0.0)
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
    // Slot states
    // =======================================================================
    // The slot state is the one that STATUS reports, taken from the
    // sequencer's messages, so each change is seen a few ctrl cycles late.
    reg [2:0] slot_seen [0:3];

    initial begin : clear_slots
        integer slot;
        for (slot = 0; slot < 4; slot = slot + 1)
            slot_seen[slot] = 3'd0;
    end

    always @(posedge dut.clk_ctrl) begin : slot_changes
        integer slot;
        for (slot = 0; slot < 4; slot = slot + 1)
            if (dut.slot_state[slot] != slot_seen[slot]) begin
                slot_seen[slot] <= dut.slot_state[slot];
                note($sformatf("slot %0d %0d wall %0.1f", slot, dut.slot_state[slot],
                               wall_seconds() - wall_start));
            end
    end

    function automatic [3:0] slots_in(input [2:0] low, input [2:0] high);
        integer slot;
        begin
            for (slot = 0; slot < 4; slot = slot + 1)
                slots_in[slot] = dut.slot_state[slot] >= low && dut.slot_state[slot] <= high;
        end
    endfunction

    // =======================================================================
    // Input staging fill
    // =======================================================================
    // A staging line is taken from the first sample of a frame until the
    // sdram side releases it. The writer sees the release through its
    // synchronizer, so the fill is the one that decides an overflow.
    integer staging_most     = 0;
    real    staging_most_at  = 0.0;
    longint staging_cycles [0:4];
    integer staging_overflows = 0;

    initial begin : clear_staging
        integer level;
        for (level = 0; level < 5; level = level + 1)
            staging_cycles[level] = 0;
    end

    always @(posedge dut.link.staging.write_clk) begin : staging_fill
        integer level;
        level = dut.link.staging.occupied + (dut.link.staging.have_slot ? 1 : 0);
        if (level > 4)
            level = 4;
        staging_cycles[level] = staging_cycles[level] + 1;
        if (level > staging_most) begin
            staging_most    = level;
            staging_most_at = $realtime;
        end
        if (dut.link.staging.overflow)
            staging_overflows = staging_overflows + 1;
    end

    // =======================================================================
    // SDRAM command counts at the pins
    // =======================================================================
    // Counted on the channel A clock per load, the set of slot activities
    // (bit 0 ingest, bit 1 passes 1 and 2, bit 2 drain) at that cycle. One
    // READ or WRITE moves one 64-bit word, because the burst length is 1. A
    // cycle is occupied while a bank is open or a refresh runs. Rows close
    // by PRECHARGE or by the auto precharge (A10) of a column command.
    localparam T_RFC_CYCLES = 9;

    longint cycles     [0:7];
    longint occupied   [0:7];
    longint activates  [0:7];
    longint reads      [0:7];
    longint writes     [0:7];
    longint precharges [0:7];
    longint refreshes  [0:7];

    initial begin : clear_counts
        integer load;
        for (load = 0; load < 8; load = load + 1) begin
            cycles[load]     = 0;
            occupied[load]   = 0;
            activates[load]  = 0;
            reads[load]      = 0;
            writes[load]     = 0;
            precharges[load] = 0;
            refreshes[load]  = 0;
        end
    end

    // Ingest writes a pair of lines in one run of write visits. A write
    // belongs to the ingest when the slot of its row (row bits 12:11) is in
    // INGEST or READY, and a gap of more than RUN_GAP cycles without such a
    // write ends the run.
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

    reg [3:0]  open_banks   = 4'd0;
    reg [1:0]  open_slot [0:3];
    integer    refresh_left = 0;

    always @(posedge sd_clk_a) begin : command_count
        integer load;
        reg     busy;
        reg [2:0] row_state;
        load = {29'd0, slots_in(3'd5, 3'd5) != 4'd0, slots_in(3'd3, 3'd4) != 4'd0, slots_in(3'd1, 3'd2) != 4'd0};
        busy = open_banks != 4'd0 || refresh_left > 0;
        if (refresh_left > 0)
            refresh_left = refresh_left - 1;
        sdram_cycle  = sdram_cycle + 1;
        cycles[load] = cycles[load] + 1;

        if (sd_cs_n === 1'b0)
            case ({sd_ras_n, sd_cas_n, sd_we_n})
                3'b011: begin
                    activates[load] = activates[load] + 1;
                    open_banks[sd_ba] = 1'b1;
                    open_slot[sd_ba]  = sd_a[12:11];
                    busy = 1'b1;
                end
                3'b101: begin
                    reads[load] = reads[load] + 1;
                    if (sd_a[10])
                        open_banks[sd_ba] = 1'b0;
                    busy = 1'b1;
                end
                3'b100: begin
                    writes[load] = writes[load] + 1;
                    if (sd_a[10])
                        open_banks[sd_ba] = 1'b0;
                    busy = 1'b1;
                    row_state = dut.slot_state[open_slot[sd_ba]];
                    if (row_state == 3'd1 || row_state == 3'd2) begin
                        if (run_first >= 0 && sdram_cycle - run_last > RUN_GAP)
                            close_run();
                        if (run_first < 0)
                            run_first = sdram_cycle;
                        run_last  = sdram_cycle;
                        run_words = run_words + 1;
                    end
                end
                3'b010: begin
                    precharges[load] = precharges[load] + 1;
                    if (sd_a[10])
                        open_banks = 4'd0;
                    else
                        open_banks[sd_ba] = 1'b0;
                    busy = 1'b1;
                end
                3'b001: begin
                    refreshes[load] = refreshes[load] + 1;
                    refresh_left = T_RFC_CYCLES - 1;
                    busy = 1'b1;
                end
                default: ;
            endcase

        if (run_first >= 0 && sdram_cycle - run_last > RUN_GAP)
            close_run();
        if (busy)
            occupied[load] = occupied[load] + 1;
    end

    task automatic report_counts();
        begin
            close_run();
            note_counts();
        end
    endtask

    // Also written during the run, so that a run still going or cut short
    // can be scored on its counts so far. A pair run in progress is left
    // open.
    task automatic note_counts();
        integer load;
        begin
            for (load = 0; load < 8; load = load + 1)
                note($sformatf("sdram load %0d cycles %0d occupied %0d activate %0d read %0d write %0d precharge %0d refresh %0d",
                               load, cycles[load], occupied[load], activates[load], reads[load],
                               writes[load], precharges[load], refreshes[load]));
            note($sformatf("pair runs %0d words %0d longest %0d fewest %0d most %0d", pair_runs, pair_words,
                           pair_longest, pair_fewest, pair_most));
            note($sformatf("staging most %0d at %0.3f overflows %0d cycles %0d %0d %0d %0d %0d", staging_most,
                           staging_most_at, staging_overflows, staging_cycles[0], staging_cycles[1],
                           staging_cycles[2], staging_cycles[3], staging_cycles[4]));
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
    real wall_limit_s = 86400.0;

    initial begin : progress
        integer count;
        void'($value$plusargs("progress_us=%f", progress_us));
        void'($value$plusargs("wall_limit_s=%f", wall_limit_s));
        for (count = 1; ; count = count + 1) begin
            #(progress_us * 1000.0);
            if (count % 16 == 0)
                note_counts();
            if (sink.out_file != 0)
                $fflush(sink.out_file);
            if (sink.log_file != 0)
                $fflush(sink.log_file);
            note($sformatf("progress wall %0.1f frames %0d good %0d staging %0d slots %0d%0d%0d%0d",
                           wall_seconds() - wall_start, sink.frames, sink.good_frames, staging_most,
                           dut.slot_state[0], dut.slot_state[1], dut.slot_state[2], dut.slot_state[3]));
            if (wall_seconds() - wall_start > wall_limit_s) begin
                note($sformatf("error wall-clock limit of %0.0f s", wall_limit_s));
                finish_run("stopped");
            end
        end
    end

    // =======================================================================
    // Blocks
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

    // Each block is read from its own frames file just before it is sent,
    // so the source holds one block at a time.
    task automatic load_block(input integer number);
        begin
            source.frames_loaded = 0;
            source.words_loaded  = 0;
            source.load_words($sformatf("%s/frames%0d.txt", dir, number));
            if (source.frames_loaded != N)
                $fatal(1, "tb_full: frames%0d.txt holds %0d frames, expected %0d", number, source.frames_loaded, N);
            note($sformatf("input block %0d loaded wall %0.1f", number, wall_seconds() - wall_start));
        end
    endtask

    // Line starts keep an exact grid of line_ns from the first frame, in
    // whole idle words, so the rate has no drift. A line_ns shorter than a
    // frame sends the frames back to back.
    real line_ns;

    initial begin : stimulus
        integer block, line;
        real    first_start, idle_ns;
        wall_start = wall_seconds();
        line_ns    = 0.7e9 * N / (4096.0 * 4096.0);
        void'($value$plusargs("line_ns=%f", line_ns));
        if (!$value$plusargs("dir=%s", dir))
            $fatal(1, "tb_full: +dir=FOLDER is required");
        log_file = $fopen({dir, "/tb_log.txt"}, "w");
        if (log_file == 0)
            $fatal(1, "tb_full: cannot write %s/tb_log.txt", dir);
        sink.out_file   = $fopen({dir, "/out_frames.txt"}, "w");
        sink.log_file   = $fopen({dir, "/sink_log.txt"}, "w");
        source.log_file = log_file;
        host.log_file   = log_file;
        note($sformatf("full log2n %0d blocks %0d line_ns %0.4f wall %0.1f", LOG2N, BLOCKS, line_ns,
                       wall_seconds() - wall_start));
        load_block(0);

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

        // Frames at the highest rate of the link, one every line_ns
        first_start = $realtime;
        for (block = 0; block < BLOCKS; block = block + 1) begin
            if (block > 0)
                load_block(block);
            note($sformatf("input first %0d", block));
            for (line = 0; line < N; line = line + 1) begin
                idle_ns = first_start + (block * N + line) * line_ns - $realtime;
                if (idle_ns >= 10.0)
                    source.idle_words($rtoi(idle_ns / 10.0));
                source.send_frame(line, -1, 0);
            end
            note($sformatf("input last %0d", block));
        end

        // Last output frame, then 20 us of quiet link
        wait (sink.frames >= BLOCKS * N);
        while ($realtime - sink.last_time < 20000.0)
            #(1000.0);
        read_registers();
        finish_run("end");
    end

    // A run that hangs or is cut short still leaves its counts
    initial begin : watchdog
        real limit_ms;
        limit_ms = 4000.0;
        void'($value$plusargs("limit_ms=%f", limit_ms));
        #(limit_ms * 1.0e6);
        note("error time-out");
        finish_run("stopped");
    end

endmodule

`default_nettype wire
