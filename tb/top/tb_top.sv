// ---------------------------------------------------------------------------
// tb_top.sv : top-level testbench, pins, device models and cases
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
`default_nettype none

`include "tb_paths.vh"

module tb_top;

    parameter LOG2N = 6;

    localparam N           = 1 << LOG2N;
    localparam IN_WORDS    = N + 8;
    localparam [15:0] TAKE = 16'h0007;
    localparam [15:0] OTHER_TAKE = 16'h0008;
    localparam [15:0] FIRST_BLOCK = 16'h0100;

    // Takes and blocks of new_take_same_block
    localparam [15:0] OLD_TAKE     = 16'd17935;
    localparam [15:0] NEW_TAKE     = 16'd18520;
    localparam [15:0] REUSED_BLOCK = 16'd62911;
    localparam [15:0] NEXT_BLOCK   = 16'd62923;

    // Register map
    localparam [15:0] ID                 = 16'h0000;
    localparam [15:0] CONTROL            = 16'h0001;
    localparam [15:0] STATUS             = 16'h0002;
    localparam [15:0] LAST_BLOCK         = 16'h0003;
    localparam [15:0] OUTPUT_SHIFT       = 16'h0010;
    localparam [15:0] TAKE_EXPECTED      = 16'h0011;
    localparam [15:0] LINE_PERIOD        = 16'h0012;
    localparam [15:0] INT_ENABLE         = 16'h0060;
    localparam [15:0] INT_STATUS         = 16'h0061;
    localparam [15:0] FRAMES_RECEIVED    = 16'h0040;
    localparam [15:0] CRC_ERRORS         = 16'h0041;
    localparam [15:0] DROPPED_FRAMES     = 16'h0042;
    localparam [15:0] LINES_MISSING      = 16'h0043;
    localparam [15:0] BLOCKS_DONE        = 16'h0044;
    localparam [15:0] BLOCKS_LOST        = 16'h0045;
    localparam [15:0] LINK_LOSSES        = 16'h0046;
    localparam [15:0] SEQUENCE_ERRORS    = 16'h004E;

    // Shortest line period the register takes, 41 us, so that the slot
    // timeout of a case stays near 2.7 ms
    localparam [31:0] SHORT_LINE_PERIOD = 32'd5130;
    localparam real   LINE_PERIOD_NS    = 5130.0 * 8.0;
    localparam [31:0] DEFAULT_LINE_PERIOD = 32'd21362;

    // =======================================================================
    // Board oscillator and reset
    // =======================================================================
    real osc_ppm   = 0.0;
    real osc_drift = 0.0;
    reg  clk_osc   = 1'b0;
    reg  rst_n     = 1'b0;

    initial begin : oscillator
        real edge_time, half;
        edge_time = 5.0;
        forever begin
            half = 20.0 / (1.0 + (osc_ppm + osc_drift * $realtime / 1.0e6) * 1.0e-6);
            if (edge_time - $realtime >= 0.0005)
                #(edge_time - $realtime);
            clk_osc   = ~clk_osc;
            edge_time = edge_time + half;
        end
    end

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
    // The model keeps its defaults. Its 8,192 rows stay, because slot s
    // starts at row 2,048 s whatever the block size. Its refresh window
    // starts at the first clock edge and so includes the 100 us power-up
    // wait, which a window shorter than 64 ms would count as missed
    // refreshes. Violations are counted, and the case fails on any.
`ifndef TB_NO_SDRAM
`ifndef TB_SDRAM_PARAMETERS
`define TB_SDRAM_PARAMETERS
`endif
    sdr_sdram `TB_SDRAM_PARAMETERS device_a0 (
        .clk (sd_clk_a), .cke (sd_cke), .cs_n (sd_cs_n), .ras_n (sd_ras_n), .cas_n (sd_cas_n),
        .we_n (sd_we_n), .ba (sd_ba), .a (sd_a), .dqm (2'b00), .dq (sd_dq_a[15:0])
    );
    sdr_sdram `TB_SDRAM_PARAMETERS device_a1 (
        .clk (sd_clk_a), .cke (sd_cke), .cs_n (sd_cs_n), .ras_n (sd_ras_n), .cas_n (sd_cas_n),
        .we_n (sd_we_n), .ba (sd_ba), .a (sd_a), .dqm (2'b00), .dq (sd_dq_a[31:16])
    );
    sdr_sdram `TB_SDRAM_PARAMETERS device_b0 (
        .clk (sd_clk_b), .cke (sd_cke), .cs_n (sd_cs_n), .ras_n (sd_ras_n), .cas_n (sd_cas_n),
        .we_n (sd_we_n), .ba (sd_ba), .a (sd_a), .dqm (2'b00), .dq (sd_dq_b[15:0])
    );
    sdr_sdram `TB_SDRAM_PARAMETERS device_b1 (
        .clk (sd_clk_b), .cke (sd_cke), .cs_n (sd_cs_n), .ras_n (sd_ras_n), .cas_n (sd_cas_n),
        .we_n (sd_we_n), .ba (sd_ba), .a (sd_a), .dqm (2'b00), .dq (sd_dq_b[31:16])
    );
`endif

    // =======================================================================
    // Link and host models
    // =======================================================================
    lin_source source (
        .lin_clk   (lin_clk),
        .lin_frame (lin_frame),
        .lin_data  (lin_data)
    );

    lout_sink #(
        .LOG2N (LOG2N)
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
    // Gray crossings
    // =======================================================================
`ifdef TB_GRAY_CROSSINGS
    `TB_GRAY_CROSSINGS
`endif

    // =======================================================================
    // Power-up levels
    // =======================================================================
    // spi_miso, irq and fault must be low from the end of configuration
    // until the ctrl reset first asserts. The first four other levels are
    // kept for the log. The harness stub is not checked.
    string powerup_error    = "";
    real   powerup_reset_ns = -1.0;

`ifndef TB_STUB
    initial begin : powerup_levels
        reg [2:0] levels;
        integer   kept;
        kept = 0;
        #(0.001);
        while (`TB_RESET_CTRL.rst !== 1'b1) begin
            levels = {spi_miso, irq, fault};
            if (levels !== 3'b000 && kept < 4) begin
                powerup_error = {powerup_error, $sformatf(" spi_miso %b irq %b fault %b at %0.3f ns",
                                                          spi_miso, irq, fault, $realtime)};
                kept = kept + 1;
            end
            @(spi_miso or irq or fault or `TB_RESET_CTRL.rst);
        end
        powerup_reset_ns = $realtime;
    end
`endif

    // =======================================================================
    // Log
    // =======================================================================
    string  case_name;
    string  dir;
    string  table_mode;
    integer log_file;
    integer seed = 1;

    task automatic note(input string text);
        $fdisplay(log_file, "%0.3f %s", $realtime, text);
    endtask

    // Block number of block k of the frames file
    function automatic integer block_number(input integer block);
        if (case_name == "new_take_same_block")
            block_number = block == 2 ? NEXT_BLOCK : REUSED_BLOCK;
        else
            block_number = FIRST_BLOCK + block;
    endfunction

    // Outcome of block k from the specification: complete (every output
    // line, bit-exact), abandoned (a correct prefix of its lines, then at
    // most one frame without a good CRC) or lost (no line at all).
    task automatic expect_block_of_take(input [15:0] take, input integer block, input string outcome,
                                        input integer shift, input integer link_lost,
                                        input integer crc_dropped);
        note($sformatf("expect block %0d %s shift %0d link_lost %0d crc_dropped %0d take %0d number %0d",
                       block, outcome, shift, link_lost, crc_dropped, take, block_number(block)));
    endtask

    task automatic expect_block(input integer block, input string outcome, input integer shift,
                                input integer link_lost, input integer crc_dropped);
        expect_block_of_take(TAKE, block, outcome, shift, link_lost, crc_dropped);
    endtask

    task automatic expect_register(input [15:0] address, input [31:0] value, input [31:0] mask);
        note($sformatf("expect reg %04X %08X %08X", address, value, mask));
    endtask

    // =======================================================================
    // Input frames
    // =======================================================================
    // The frames file holds the blocks of the case line by line, blocks 0
    // to 2 or 0 to 7 in lost_block_reopen, then a frame with a line number
    // of N and a frame of another take.
    integer case_blocks = 3;

    function automatic integer frame_index(input integer block, input integer line);
        frame_index = block * N + line;
    endfunction

    function automatic integer extra_bad_line();
        extra_bad_line = case_blocks * N;
    endfunction

    function automatic integer extra_other_take();
        extra_other_take = case_blocks * N + 1;
    endfunction

    integer gap_words = 24;

    task automatic send_line(input integer block, input integer line);
        begin
            source.send_frame(frame_index(block, line), -1, 0);
            source.idle_words(gap_words);
        end
    endtask

    task automatic send_lines(input integer block, input integer first, input integer last);
        integer line;
        for (line = first; line <= last; line = line + 1)
            send_line(block, line);
    endtask

    task automatic send_block(input integer block);
        send_lines(block, 0, N - 1);
    endtask

    task automatic send_corrupt(input integer block, input integer line);
        begin
            source.send_frame(frame_index(block, line), IN_WORDS - 1, 0);
            source.idle_words(gap_words);
        end
    endtask

    task automatic send_tagged(input integer block, input integer line, input string tag);
        begin
            source.frame_tag = tag;
            send_line(block, line);
            source.frame_tag = "good";
        end
    endtask

    // =======================================================================
    // Host
    // =======================================================================
    reg [31:0] value;

    task automatic write_settings(input integer shift);
        begin
            host.write(LINE_PERIOD, SHORT_LINE_PERIOD);
            host.write(TAKE_EXPECTED, {16'd0, TAKE});
            host.write(OUTPUT_SHIFT, shift[31:0] & 32'h1F);
            host.write(INT_ENABLE, 32'h7F);
        end
    endtask

    task automatic start_engine(input integer shift);
        begin
            host.read(ID, value);
            note($sformatf("id %08X", value));
            write_settings(shift);
`ifdef TB_TABLE_BACKDOOR
            if (table_mode == "spi")
                host.load_table({dir, "/take.hex"}, LOG2N);
            else begin
                `TB_TABLE_BACKDOOR({dir, "/take.hex"});
                note("table backdoor");
            end
`else
            host.load_table({dir, "/take.hex"}, LOG2N);
`endif
            host.write(CONTROL, 32'd1);
        end
    endtask

    // The stub has no counters or probes, so there a failed check is only
    // logged
    task automatic case_error(input string text);
`ifdef TB_STUB
        note({"stub ", text});
`else
        note({"error ", text});
`endif
    endtask

    // A read in the middle of a case, checked at once
    task automatic check_register(input [15:0] address, input [31:0] expected, input [31:0] mask);
        begin
            host.read(address, value);
            if ((value & mask) != (expected & mask))
                case_error($sformatf("register %04X read %08X, expected %08X under %08X", address,
                                     value, expected, mask));
        end
    endtask

    task automatic read_registers();
        integer address;
        begin
            host.read(ID, value);                note($sformatf("reg %04X %08X", ID, value));
            host.read(CONTROL, value);           note($sformatf("reg %04X %08X", CONTROL, value));
            host.read(STATUS, value);            note($sformatf("reg %04X %08X", STATUS, value));
            host.read(LAST_BLOCK, value);        note($sformatf("reg %04X %08X", LAST_BLOCK, value));
            host.read(OUTPUT_SHIFT, value);      note($sformatf("reg %04X %08X", OUTPUT_SHIFT, value));
            for (address = 16'h0040; address <= 16'h004E; address = address + 1) begin
                host.read(address[15:0], value);
                note($sformatf("reg %04X %08X", address[15:0], value));
            end
            host.read(INT_STATUS, value);        note($sformatf("reg %04X %08X", INT_STATUS, value));
        end
    endtask

    // =======================================================================
    // Domain resets
    // =======================================================================
    // The three synchronizer chains of the domain are forced high, which is
    // what an asynchronous request does to them. Forcing the request net
    // itself would not do: Icarus merges it with every net it is connected
    // to, so the force would reach the other domains. After the release the
    // chains shift zeros in on the domain clock, as after any reset.
    `define TB_FORCE_CHAINS(block) \
        begin force block.sync0.chain = '1; force block.sync1.chain = '1; force block.sync2.chain = '1; end
    `define TB_RELEASE_CHAINS(block) \
        begin release block.sync0.chain; release block.sync1.chain; release block.sync2.chain; end

    task automatic force_reset(input string domain, input real length_ns);
        begin
            note($sformatf("reset %s %0.1f", domain, length_ns));
            if (domain == "link_in")       `TB_FORCE_CHAINS(`TB_RESET_LINK_IN)
            else if (domain == "sdram")    `TB_FORCE_CHAINS(`TB_RESET_SDRAM)
            else if (domain == "core")     `TB_FORCE_CHAINS(`TB_RESET_CORE)
            else if (domain == "link_out") `TB_FORCE_CHAINS(`TB_RESET_LINK_OUT)
            else if (domain == "ctrl")     `TB_FORCE_CHAINS(`TB_RESET_CTRL)
            else                           $fatal(1, "tb_top: no domain %s", domain);
            #(length_ns);
            if (domain == "link_in")       `TB_RELEASE_CHAINS(`TB_RESET_LINK_IN)
            else if (domain == "sdram")    `TB_RELEASE_CHAINS(`TB_RESET_SDRAM)
            else if (domain == "core")     `TB_RELEASE_CHAINS(`TB_RESET_CORE)
            else if (domain == "link_out") `TB_RELEASE_CHAINS(`TB_RESET_LINK_OUT)
            else                           `TB_RELEASE_CHAINS(`TB_RESET_CTRL)
        end
    endtask

    // Returns in the first cycle of the domain after its reset ends
    task automatic wait_released(input string domain);
        begin
            if (domain == "link_in")       begin wait (`TB_RESET_LINK_IN.rst  === 1'b1); @(negedge `TB_RESET_LINK_IN.rst);  end
            else if (domain == "sdram")    begin wait (`TB_RELEASE_SDRAM      === 1'b1); @(negedge `TB_RELEASE_SDRAM);      end
            else if (domain == "core")     begin wait (`TB_RELEASE_CORE       === 1'b1); @(negedge `TB_RELEASE_CORE);       end
            else if (domain == "link_out") begin wait (`TB_RESET_LINK_OUT.rst === 1'b1); @(negedge `TB_RESET_LINK_OUT.rst); end
            else                           begin wait (`TB_RESET_CTRL.rst     === 1'b1); @(negedge `TB_RESET_CTRL.rst);     end
            note($sformatf("released %s", domain));
        end
    endtask

    task automatic board_reset(input real length_ns);
        begin
            note($sformatf("reset board %0.1f", length_ns));
            rst_n = 1'b0;
            #(length_ns);
            rst_n = 1'b1;
        end
    endtask

    // =======================================================================
    // Digitizer clock stop
    // =======================================================================
    // The stop is requested 20 ns after the beacon has turned to the level
    // asked for. The source stops at its next bit boundary and the link_in
    // clock one cycle later, well inside the 80 ns that the beacon holds.
    task automatic stop_clock_at_beacon(input level, input real stop_ns);
        begin
`ifdef TB_LINK_BEACON
            if (level)
                @(posedge `TB_LINK_BEACON);
            else
                @(negedge `TB_LINK_BEACON);
            #(20.0);
            fork
                source.stop_clock(stop_ns);
                begin
                    wait (!source.running);
                    #(100.0);
                    note($sformatf("clock stopped with beacon %0d", `TB_LINK_BEACON));
                    if (`TB_LINK_BEACON !== level)
                        case_error($sformatf("beacon stopped at %b, not %0d", `TB_LINK_BEACON, level));
                end
            join
`else
            case_error("no probe of the clock monitor beacon");
            source.stop_clock(stop_ns);
`endif
        end
    endtask

    // Without a probe of the sequencer the state comes from STATUS reads,
    // one every 26 us, so a short pass can be missed and fails the case.
    task automatic wait_slot_state(input integer slot, input integer state, input real limit_ns);
        real    start;
        integer seen;
        begin
            start = $realtime;
            seen  = -1;
            while (seen != state && $realtime - start < limit_ns) begin
`ifdef TB_SLOT_STATE
                seen = `TB_SLOT_STATE(slot);
                if (seen != state)
                    #(10.0);
`else
                host.read(STATUS, value);
                seen = (value >> (8 + 3 * slot)) & 7;
`endif
            end
            if (seen != state)
                note($sformatf("error slot %0d never seen in state %0d", slot, state));
            else
                note($sformatf("slot %0d state %0d", slot, state));
        end
    endtask

    // Number of slots in the given state, from the probe only, because a
    // STATUS read takes 26 us and would move the stimulus
    function automatic integer slots_in_state(input integer state);
        integer slot;
        begin
            slots_in_state = 0;
`ifdef TB_SLOT_STATE
            for (slot = 0; slot < 4; slot = slot + 1)
                if (`TB_SLOT_STATE(slot) == state)
                    slots_in_state = slots_in_state + 1;
`else
            slots_in_state = -1;
`endif
        end
    endfunction

    task automatic log_slot_changes();
        integer   slot;
        reg [2:0] seen [0:3];
        begin
`ifdef TB_SLOT_STATE
            for (slot = 0; slot < 4; slot = slot + 1)
                seen[slot] = 3'd7;
            forever begin
                for (slot = 0; slot < 4; slot = slot + 1)
                    if (`TB_SLOT_STATE(slot) != seen[slot]) begin
                        seen[slot] = `TB_SLOT_STATE(slot);
                        note($sformatf("slot %0d state %0d", slot, seen[slot]));
                    end
                #(100.0);
            end
`else
            case_error("no probe of the slot states");
`endif
        end
    endtask

    // =======================================================================
    // Output
    // =======================================================================
    // Waits for the last line of block k, then for the link to stay quiet
    // for 20 us, or gives up after limit_ns
    task automatic wait_block_done(input integer block, input real limit_ns);
        real start;
        begin
            start = $realtime;
            while (!(sink.good_frames > 0 && sink.last_header[2] == block_number(block) &&
                     sink.last_header[3] == N - 1) && $realtime - start < limit_ns)
                #(1000.0);
            // The harness stub loops frames and never closes a block
            if ($realtime - start >= limit_ns)
`ifdef TB_STUB
                note($sformatf("stub no last line of block %0d after %0.0f ns", block, limit_ns));
`else
                note($sformatf("error no last line of block %0d after %0.0f ns", block, limit_ns));
`endif
            while ($realtime - sink.last_time < 20000.0)
                #(1000.0);
        end
    endtask

    task automatic note_powerup();
`ifndef TB_STUB
        if (powerup_reset_ns < 0.0)
            note("error power-up levels unchecked, the ctrl reset never asserted");
        else if (powerup_error != "")
            note({"error power-up levels before the ctrl reset:", powerup_error});
        else
            note($sformatf("powerup levels low until the ctrl reset at %0.3f ns", powerup_reset_ns));
`endif
    endtask

    task automatic finish_case();
        begin
            note_powerup();
            read_registers();
            sink.close_files();
            note($sformatf("sink frames %0d good %0d crc %0d cut %0d marker %0d", sink.frames,
                           sink.good_frames, sink.bad_crc, sink.cut_frames, sink.bad_marker));
`ifndef TB_NO_SDRAM
            note($sformatf("sdram errors %0d", device_a0.errors + device_a1.errors + device_b0.errors +
                           device_b1.errors));
`endif
            note("end");
            $fclose(log_file);
            $fclose(sink.out_file);
            $fclose(sink.log_file);
            $finish;
        end
    endtask

    // =======================================================================
    // Cases
    // =======================================================================
    integer shift;

    initial begin
        if (!$value$plusargs("case=%s", case_name))
            $fatal(1, "tb_top: +case=NAME is required");
        if (!$value$plusargs("dir=%s", dir))
            $fatal(1, "tb_top: +dir=FOLDER is required");
        if (!$value$plusargs("table=%s", table_mode))
            table_mode = "backdoor";
        void'($value$plusargs("seed=%d", seed));

        log_file = $fopen({dir, "/tb_log.txt"}, "w");
        if (log_file == 0)
            $fatal(1, "tb_top: cannot write %s/tb_log.txt", dir);

        // Power-up levels alone, for the four-state run. With +plant, irq is
        // forced high for 10 ns before the ctrl reset.
        if (case_name == "powerup") begin
            note($sformatf("case %s log2n %0d seed %0d", case_name, LOG2N, seed));
            if ($test$plusargs("plant")) begin
                #(100.0);
                force irq = 1'b1;
                #(10.0);
                release irq;
            end
            while (powerup_reset_ns < 0.0 && $realtime < 20000.0)
                #(100.0);
            #(1000.0);
            note_powerup();
            note("end");
            $fclose(log_file);
            $finish;
        end

        sink.out_file   = $fopen({dir, "/out_frames.txt"}, "w");
        sink.log_file   = $fopen({dir, "/sink_log.txt"}, "w");
        source.log_file = log_file;
        host.log_file   = log_file;
        if (case_name == "lost_block_reopen")
            case_blocks = 8;
        source.load_words({dir, "/frames.txt"});
        if (source.frames_loaded != case_blocks * N + 2)
            $fatal(1, "tb_top: frames.txt holds %0d frames, expected %0d", source.frames_loaded,
                   case_blocks * N + 2);
        note($sformatf("case %s log2n %0d seed %0d", case_name, LOG2N, seed));

        if (case_name == "clock_drift") begin
            osc_ppm                 = 100.0;
            osc_drift               = -150.0;
            source.ppm              = -100.0;
            source.drift_ppm_per_ms = 150.0;
            note("drift osc +100 ppm -150 ppm/ms, lin -100 ppm +150 ppm/ms");
        end else begin
            source.ppm = 30.0;
        end
        source.clock_phase = 0.2;

        // Board reset, then the host sets the engine up
        #(1000.0);
        rst_n = 1'b1;
        source.idle_words(8);
        source.random_offset(seed);
        #(20000.0);
        shift = 2;
        if (case_name == "reset_ctrl" || case_name.substr(0, 9) == "ctrl_reset")
            shift = 3;
        start_engine(shift);
        note("engine started");

        // No case sends a message that its receiver does not expect, and
        // the reports that a reset drops are not counted
        expect_register(SEQUENCE_ERRORS, 0, 32'hFFFFFFFF);

            // Two blocks back to back
            if (case_name == "normal") begin
                send_block(0);
                send_block(1);
                expect_block(0, "complete", 2, 0, 0);
                expect_block(1, "complete", 2, 0, 0);
                expect_register(BLOCKS_DONE, 2, 32'hFFFFFFFF);
                expect_register(FRAMES_RECEIVED, 2 * N, 32'hFFFFFFFF);
                expect_register(CRC_ERRORS, 0, 32'hFFFFFFFF);
                wait_block_done(1, 2.0e6);

            // Long stalls, bad CRCs, a repeated line and frames that must be
            // dropped, then a block that closes the first one
            end else if (case_name == "link_stall_crc") begin
                begin : stalls
                    integer line;
                    for (line = 0; line < N; line = line + 1) begin
                        if (line == 5 || line == 20 || line == 40)
                            send_corrupt(0, line);
                        else
                            send_line(0, line);
                        if (line == 6)
                            send_tagged(0, 5, "dropped");
                        if (line == 10) begin
                            source.frame_tag = "dropped";
                            source.send_frame(extra_bad_line(), -1, 0);
                            source.send_frame(extra_other_take(), -1, 0);
                            source.frame_tag = "good";
                        end
                        source.idle_bits($urandom % 800);
                        if (line % 16 == 15)
                            #(5.0 * LINE_PERIOD_NS);
                    end
                end
                send_block(1);
                expect_block(0, "complete", 2, 0, 1);
                expect_block(1, "complete", 2, 0, 0);
                expect_register(CRC_ERRORS, 3, 32'hFFFFFFFF);
                expect_register(DROPPED_FRAMES, 3, 32'hFFFFFFFF);
                expect_register(FRAMES_RECEIVED, 2 * N - 3 + 3, 32'hFFFFFFFF);
                expect_register(LINES_MISSING, 3, 32'hFFFFFFFF);
                wait_block_done(1, 3.0e6);

            // Clock stops inside line 30 for 2 us and returns; the link_in
            // recovery takes 20.5 us, so the next line follows after 40 us
            end else if (case_name == "clock_loss_midline") begin
                send_lines(0, 0, 29);
                source.frame_tag = "lost";
                source.send_frame_cut(frame_index(0, 30), 40, 2000.0);
                source.frame_tag = "good";
                #(40000.0);
                send_lines(0, 31, N - 1);
                send_block(1);
                expect_block(0, "complete", 2, 1, 0);
                expect_block(1, "complete", 2, 0, 0);
                expect_register(LINK_LOSSES, 1, 32'hFFFFFFFF);
                expect_register(LINES_MISSING, 1, 32'hFFFFFFFF);
                wait_block_done(1, 2.0e6);

            // Clock stops in line 61 of block 0 and returns at line 3 of
            // block 1, which closes block 0
            end else if (case_name == "clock_loss_boundary") begin
                send_lines(0, 0, 60);
                source.frame_tag = "lost";
                source.send_frame_cut(frame_index(0, 61), 20, 5000.0);
                source.frame_tag = "good";
                #(40000.0);
                send_lines(1, 3, N - 1);
                send_block(2);
                expect_block(0, "complete", 2, 1, 0);
                expect_block(1, "complete", 2, 0, 0);
                expect_block(2, "complete", 2, 0, 0);
                expect_register(LINK_LOSSES, 1, 32'hFFFFFFFF);
                expect_register(LINES_MISSING, 6, 32'hFFFFFFFF);
                wait_block_done(2, 3.0e6);

            // The take ends after line 39 of block 1, and the slot closes by
            // its timeout, N line periods after it opened
            end else if (case_name == "take_ends_midblock") begin
                send_block(0);
                send_lines(1, 0, 39);
                expect_block(0, "complete", 2, 0, 0);
                expect_block(1, "complete", 2, 0, 0);
                expect_register(STATUS, 32'h1, 32'h1);
                expect_register(BLOCKS_DONE, 2, 32'hFFFFFFFF);
                expect_register(LINES_MISSING, N - 40, 32'hFFFFFFFF);
                wait_block_done(1, (N + 20) * LINE_PERIOD_NS + 1.0e6);

            // link_in alone: the line in flight is dropped, the block keeps
            // its slot with the link loss flag, and the next frame starts in
            // the first link_in cycle after the reset
            end else if (case_name == "reset_link_in") begin
                send_lines(0, 0, 19);
                fork
                    begin
                        source.frame_tag = "lost";
                        source.send_frame(frame_index(0, 20), -1, 0);
                        source.frame_tag = "good";
                    end
                    begin
                        #(300.0);
                        force_reset("link_in", 1000.0);
                    end
                join
                wait_released("link_in");
                send_tagged(0, 21, "maybe");
                send_lines(0, 22, N - 1);
                send_block(1);
                expect_block(0, "complete", 2, 1, 0);
                expect_block(1, "complete", 2, 0, 0);
                wait_block_done(1, 2.0e6);

            // sdram or core alone: every block in flight is abandoned and
            // ingest restarts after both sides of each crossing acknowledge
            end else if (case_name == "reset_sdram" || case_name == "reset_core") begin : reset_passes
                string domain;
                integer line;
                domain = case_name.substr(6, case_name.len() - 1);
                send_block(0);
                send_lines(1, 0, 29);
                wait (sink.good_frames >= 10);
                fork
                    begin
                        source.frame_tag = "lost";
                        source.send_frame(frame_index(1, 30), -1, 0);
                        source.frame_tag = "good";
                    end
                    begin
                        #(300.0);
                        force_reset(domain, 1000.0);
                    end
                join
                wait_released(domain);
                fork
                    begin
                        source.frame_tag = "maybe";
                        for (line = 0; line < 4; line = line + 1)
                            send_line(2, line);
                        source.frame_tag = "good";
                    end
                    host.read(STATUS, value);
                join
                #(150000.0);
                send_lines(2, 4, N - 1);
                expect_block(0, "abandoned", 2, 0, 0);
                expect_block(1, "lost", 2, 0, 0);
                expect_block(2, "complete", 2, 0, 0);
                expect_register(BLOCKS_LOST, 2, 32'hFFFFFFFF);
                wait_block_done(2, (N + 20) * LINE_PERIOD_NS + 1.0e6);

            // link_out alone: the block in drain is abandoned, the block in
            // passes continues
            end else if (case_name == "reset_link_out") begin
                send_block(0);
                fork
                    send_block(1);
                    begin
                        wait (sink.good_frames >= 10);
                        #(700.0);
                        force_reset("link_out", 1000.0);
                        wait_released("link_out");
                        host.read(STATUS, value);
                    end
                join
                expect_block(0, "abandoned", 2, 0, 0);
                expect_block(1, "complete", 2, 0, 0);
                expect_register(BLOCKS_LOST, 1, 32'hFFFFFFFF);
                expect_register(BLOCKS_DONE, 1, 32'hFFFFFFFF);
                wait_block_done(1, 2.0e6);

            // ctrl alone in the drain of block 0, in the middle of a write of
            // OUTPUT_SHIFT that the port must ignore. A read in the first
            // ctrl cycle after the reset returns the default.
            end else if (case_name == "reset_ctrl") begin
                send_block(0);
                wait (sink.good_frames >= 10);
                fork
                    host.write(OUTPUT_SHIFT, 32'd9);
                    begin
                        #(8000.0);
                        force_reset("ctrl", 1000.0);
                    end
                    begin
                        wait_released("ctrl");
                        host.read(OUTPUT_SHIFT, value);
                        note($sformatf("output shift after reset %08X", value));
                    end
                join
                write_settings(2);
                host.write(CONTROL, 32'd1);
                send_block(1);
                expect_block(0, "complete", 3, 0, 0);
                expect_block(1, "complete", 2, 0, 0);
                expect_register(BLOCKS_DONE, 2, 32'hFFFFFFFF);
                wait_block_done(1, 2.0e6);

            // ctrl alone in pass 1, pass 2 or the drain of block 0: the block
            // finishes on its own settings, the host sets the engine up
            // again for block 1
            end else if (case_name == "ctrl_reset_pass1" || case_name == "ctrl_reset_pass2" || case_name == "ctrl_reset_pass3") begin
                send_block(0);
                if (case_name == "ctrl_reset_pass1")
                    wait_slot_state(0, 3, 2.0e6);
                else if (case_name == "ctrl_reset_pass2")
                    wait_slot_state(0, 4, 2.0e6);
                else
                    wait_slot_state(0, 5, 2.0e6);
                fork
                    force_reset("ctrl", 1000.0);
                    begin
                        wait_released("ctrl");
                        host.read(ID, value);
                        note($sformatf("id after reset %08X", value));
                    end
                join
                write_settings(2);
                host.write(CONTROL, 32'd1);
                send_block(1);
                expect_block(0, "complete", 3, 0, 0);
                expect_block(1, "complete", 2, 0, 0);
                expect_register(ID, 32'h4353_0001 | (LOG2N << 8), 32'hFFFFFFFF);
                expect_register(BLOCKS_DONE, 2, 32'hFFFFFFFF);
                wait_block_done(1, 2.0e6);

            // Block 0 has one line at full scale among weak lines
            end else if (case_name == "strong_target") begin
                send_block(0);
                send_block(1);
                expect_block(0, "complete", 2, 0, 0);
                expect_block(1, "complete", 2, 0, 0);
                wait_block_done(1, 2.0e6);

            // Every clock drifts: the oscillator and all PLL outputs, and
            // the digitizer clock
            end else if (case_name == "clock_drift") begin
                gap_words = 4;
                send_block(0);
                send_block(1);
                expect_block(0, "complete", 2, 0, 0);
                expect_block(1, "complete", 2, 0, 0);
                wait_block_done(1, 2.0e6);

            // OUTPUT_SHIFT written while block 0 drains: block 0 keeps 2,
            // block 1 opens later and takes 6
            end else if (case_name == "settings_change_in_drain") begin
                send_block(0);
                wait (sink.good_frames >= 10);
                host.write(OUTPUT_SHIFT, 32'd6);
                send_block(1);
                expect_block(0, "complete", 2, 0, 0);
                expect_block(1, "complete", 6, 0, 0);
                expect_register(STATUS, 32'h8, 32'h8);
                wait_block_done(1, 2.0e6);

            // Clock stop of 29 line periods after line 31: the slot has been
            // open for fewer than N line periods, so the block keeps it
            end else if (case_name == "short_loss_no_slot") begin
                send_lines(0, 0, 31);
                source.frame_tag = "lost";
                source.send_frame_cut(frame_index(0, 32), 30, 29.0 * LINE_PERIOD_NS);
                source.frame_tag = "good";
                #(40000.0);
                send_lines(0, 33, N - 1);
                send_block(1);
                expect_block(0, "complete", 2, 1, 0);
                expect_block(1, "complete", 2, 0, 0);
                expect_register(LINK_LOSSES, 1, 32'hFFFFFFFF);
                expect_register(LINES_MISSING, 1, 32'hFFFFFFFF);
                wait_block_done(1, 3.0e6);

            // Lines 5 and 20 of block 0 fail their CRC and are sent again,
            // so the block is whole and closes at its last line. The clock
            // then stops with no slot open, long enough for a link_in reset,
            // which clears the CRC count of 2 (gray 0011). Block 1 is clean.
            end else if (case_name == "reset_link_crc_count") begin
                begin : crc_then_loss
                    integer line;
                    for (line = 0; line < N; line = line + 1) begin
                        if (line == 5 || line == 20)
                            send_corrupt(0, line);
                        send_line(0, line);
                    end
                end
                #(20000.0);
`ifdef TB_SLOT_STATE
                if (`TB_SLOT_STATE(0) == 1)
                    note("error block 0 still in ingest when the clock stops");
`endif
                source.stop_clock(5000.0);
                #(40000.0);
                send_block(1);
                expect_block(0, "complete", 2, 0, 1);
                expect_block(1, "complete", 2, 0, 0);
                expect_register(CRC_ERRORS, 2, 32'hFFFFFFFF);
                expect_register(LINK_LOSSES, 1, 32'hFFFFFFFF);
                expect_register(FRAMES_RECEIVED, 2 * N, 32'hFFFFFFFF);
                expect_register(LINES_MISSING, 0, 32'hFFFFFFFF);
                wait_block_done(1, 2.0e6);

            // ENABLE cleared 5 us after line 40, whose partner line 41 comes
            // only after the snapshot has reached ingest. Line 40 arrived
            // while the engine was enabled and is written alone.
            end else if (case_name == "enable_clear_waiting_line") begin
                send_lines(0, 0, 40);
                #(5000.0 - 10.0 * gap_words);
                host.write(CONTROL, 32'd0);
                #(5000.0);
                source.frame_tag = "dropped";
                send_lines(0, 41, 43);
                source.frame_tag = "good";
                expect_block(0, "complete", 2, 0, 0);
                expect_register(LAST_BLOCK, 32'h8001_0100, 32'hFFFFFFFF);
                expect_register(BLOCKS_DONE, 1, 32'hFFFFFFFF);
                expect_register(FRAMES_RECEIVED, 44, 32'hFFFFFFFF);
                expect_register(DROPPED_FRAMES, 3, 32'hFFFFFFFF);
                expect_register(LINES_MISSING, N - 41, 32'hFFFFFFFF);
                wait_block_done(0, (N + 20) * LINE_PERIOD_NS + 1.0e6);

            // TAKE_EXPECTED changed to 8 at the same point. Lines 41 to 43 of
            // take 7 are dropped, and block 1 of take 8 closes block 0.
            end else if (case_name == "take_change_waiting_line") begin
                send_lines(0, 0, 40);
                #(5000.0 - 10.0 * gap_words);
                host.write(TAKE_EXPECTED, {16'd0, OTHER_TAKE});
                #(5000.0);
                source.frame_tag = "dropped";
                send_lines(0, 41, 43);
                source.frame_tag = "good";
                send_block(1);
                expect_block(0, "complete", 2, 0, 0);
                expect_block_of_take(OTHER_TAKE, 1, "complete", 2, 0, 0);
                expect_register(STATUS, 32'h8, 32'h8);
                expect_register(LAST_BLOCK, 32'h8000_0101, 32'hFFFFFFFF);
                expect_register(BLOCKS_DONE, 2, 32'hFFFFFFFF);
                expect_register(FRAMES_RECEIVED, N + 44, 32'hFFFFFFFF);
                expect_register(DROPPED_FRAMES, 3, 32'hFFFFFFFF);
                expect_register(LINES_MISSING, N - 41, 32'hFFFFFFFF);
                wait_block_done(1, 2.0e6);

            // Line 16 waits for its partner when ENABLE is cleared. Line 17
            // comes between that write and the one that sets ENABLE again,
            // so it is judged disabled and dropped, and line 16 is written
            // alone when the slot times out.
            end else if (case_name == "enable_between_snapshots") begin
                send_lines(0, 0, 16);
                #(5000.0 - 10.0 * gap_words);
                host.write(CONTROL, 32'd0);
                #(5000.0);
                send_tagged(0, 17, "dropped");
                #(5000.0 - 10.0 * gap_words);
                host.write(CONTROL, 32'd1);
                expect_block(0, "complete", 2, 0, 0);
                expect_register(LAST_BLOCK, 32'h8001_0100, 32'hFFFFFFFF);
                expect_register(BLOCKS_DONE, 1, 32'hFFFFFFFF);
                expect_register(FRAMES_RECEIVED, 18, 32'hFFFFFFFF);
                expect_register(DROPPED_FRAMES, 1, 32'hFFFFFFFF);
                expect_register(LINES_MISSING, N - 17, 32'hFFFFFFFF);
                wait_block_done(0, (N + 20) * LINE_PERIOD_NS + 1.0e6);

            // As above with TAKE_EXPECTED set to 8 and back to 7. Line 49
            // of take 7 arrives while 8 is expected and is dropped.
            end else if (case_name == "take_between_snapshots") begin
                send_lines(0, 0, 48);
                #(5000.0 - 10.0 * gap_words);
                host.write(TAKE_EXPECTED, {16'd0, OTHER_TAKE});
                #(5000.0);
                send_tagged(0, 49, "dropped");
                #(5000.0 - 10.0 * gap_words);
                host.write(TAKE_EXPECTED, {16'd0, TAKE});
                expect_block(0, "complete", 2, 0, 0);
                expect_register(STATUS, 32'h8, 32'h8);
                expect_register(LAST_BLOCK, 32'h8001_0100, 32'hFFFFFFFF);
                expect_register(BLOCKS_DONE, 1, 32'hFFFFFFFF);
                expect_register(FRAMES_RECEIVED, 50, 32'hFFFFFFFF);
                expect_register(DROPPED_FRAMES, 1, 32'hFFFFFFFF);
                expect_register(LINES_MISSING, N - 49, 32'hFFFFFFFF);
                wait_block_done(0, (N + 20) * LINE_PERIOD_NS + 1.0e6);

            // Lines 0 and 1 of block 1, of take 8, follow line 10 and say
            // nothing about it, so line 11 is the fourth held line and is
            // shown at position 2. Line 11 comes while ENABLE is clear and
            // is dropped, and line 10 is written alone.
            end else if (case_name == "other_take_then_enable_clear") begin
                send_lines(0, 0, 10);
                source.frame_tag = "dropped";
                send_lines(1, 0, 1);
                source.frame_tag = "good";
                #(5000.0 - 10.0 * gap_words);
                host.write(CONTROL, 32'd0);
                #(5000.0);
                send_tagged(0, 11, "dropped");
                #(5000.0 - 10.0 * gap_words);
                host.write(CONTROL, 32'd1);
                expect_block(0, "complete", 2, 0, 0);
                expect_register(STATUS, 32'h3, 32'h3);
                expect_register(LAST_BLOCK, 32'h8001_0100, 32'hFFFFFFFF);
                expect_register(BLOCKS_DONE, 1, 32'hFFFFFFFF);
                expect_register(FRAMES_RECEIVED, 14, 32'hFFFFFFFF);
                expect_register(DROPPED_FRAMES, 3, 32'hFFFFFFFF);
                expect_register(LINES_MISSING, N - 11, 32'hFFFFFFFF);
                wait_block_done(0, (N + 20) * LINE_PERIOD_NS + 1.0e6);

            // The new take starts with the block number that the old one
            // ended on. Its first frame closes the old block and opens a
            // slot of its own, so no frame is dropped.
            end else if (case_name == "new_take_same_block") begin
                host.write(LINE_PERIOD, DEFAULT_LINE_PERIOD);
                host.write(TAKE_EXPECTED, {16'd0, OLD_TAKE});
                send_lines(0, 0, 47);
                #(5000.0 - 10.0 * gap_words);
                host.write(TAKE_EXPECTED, {16'd0, NEW_TAKE});
                #(5000.0);
                send_block(1);
                send_block(2);
                expect_block_of_take(OLD_TAKE, 0, "complete", 2, 0, 0);
                expect_block_of_take(NEW_TAKE, 1, "complete", 2, 0, 0);
                expect_block_of_take(NEW_TAKE, 2, "complete", 2, 0, 0);
                expect_register(STATUS, 32'h8, 32'h8);
                expect_register(LAST_BLOCK, 32'h8000_0000 | NEXT_BLOCK, 32'hFFFFFFFF);
                expect_register(BLOCKS_DONE, 3, 32'hFFFFFFFF);
                expect_register(FRAMES_RECEIVED, 48 + 2 * N, 32'hFFFFFFFF);
                expect_register(DROPPED_FRAMES, 0, 32'hFFFFFFFF);
                expect_register(LINES_MISSING, N - 48, 32'hFFFFFFFF);
                wait_block_done(2, 3.0e6);

            // Eight blocks at the default line period, so that a waiting
            // block is not given up for 17 ticks (2.9 ms). Blocks 0 to 3
            // take the four slots. Lines 0 to 29 of block 4 find no slot,
            // and line 30 follows once slot 0 is free. The first frame of
            // block 5 closes that slot and finds none, so block 5 waits.
            // The first frame of block 6 is refused and reports block 5
            // lost. Block 7 comes 0.6 ms after block 6, with every slot
            // free and well inside the 17 ticks, and its first frame
            // reports block 6 lost. Blocks 5 and 6 are sent back to back, so
            // the last frame of block 6 ends about 16 us before slot 1
            // frees.
            end else if (case_name == "lost_block_reopen") begin
                fork
                    log_slot_changes();
                join_none
                host.write(LINE_PERIOD, DEFAULT_LINE_PERIOD);
                send_block(0);
                send_block(1);
                send_block(2);
                send_block(3);

                source.frame_tag = "dropped";
                send_lines(4, 0, 29);
                source.frame_tag = "good";
                if (slots_in_state(0) != 0)
                    case_error("a slot was free before line 30 of block 4");
                wait_slot_state(0, 0, 1.0e6);
                #(1000.0);
                send_lines(4, 30, N - 1);

                gap_words = 0;
                source.frame_tag = "dropped";
                send_block(5);
                send_block(6);
                source.frame_tag = "good";
                gap_words = 24;
                if (slots_in_state(0) != 0 || slots_in_state(1) != 0)
                    case_error("a slot was free or in ingest while block 5 or 6 was sent");

                #(0.6e6);
                if (slots_in_state(0) != 4)
                    case_error("a slot was still owned when block 7 started");
                send_line(7, 0);
                #(1000.0);
                fork
                    send_lines(7, 1, N - 1);
                    check_register(BLOCKS_LOST, 2, 32'hFFFFFFFF);
                join

                expect_block(0, "complete", 2, 0, 0);
                expect_block(1, "complete", 2, 0, 0);
                expect_block(2, "complete", 2, 0, 0);
                expect_block(3, "complete", 2, 0, 0);
                expect_block(4, "complete", 2, 0, 0);
                expect_block(5, "lost", 2, 0, 0);
                expect_block(6, "lost", 2, 0, 0);
                expect_block(7, "complete", 2, 0, 0);
                expect_register(LAST_BLOCK, 32'h8000_0107, 32'hFFFFFFFF);
                expect_register(INT_STATUS, 32'h04, 32'h06);
                expect_register(BLOCKS_DONE, 6, 32'hFFFFFFFF);
                expect_register(BLOCKS_LOST, 2, 32'hFFFFFFFF);
                expect_register(FRAMES_RECEIVED, 8 * N, 32'hFFFFFFFF);
                expect_register(DROPPED_FRAMES, 30 + 2 * N, 32'hFFFFFFFF);
                expect_register(LINES_MISSING, 30, 32'hFFFFFFFF);
                wait_block_done(7, 2.0e6);

            // The digitizer clock stops inside line 20 of block 0 with the
            // beacon high, or low in the second case. The monitor finds the
            // loss, and 1.5 us (3.5 us) after the stop rst_n is held low for
            // 200 ns (350 ns) with the clock still stopped. The clock is
            // missing when the monitor leaves reset, so link_in is held
            // without a LINK_LOSS event. The clock returns 100 us after the
            // stop, and block 1 follows the new set-up.
            end else if (case_name == "reset_clock_stopped" || case_name == "reset_clock_stopped_low") begin : clock_stopped
                reg  level;
                real delay, length;
                level  = case_name == "reset_clock_stopped";
                delay  = level ? 1500.0 : 3500.0;
                length = level ? 200.0 : 350.0;
                send_lines(0, 0, 19);
                fork
                    begin
                        source.frame_tag = "lost";
                        send_line(0, 20);
                        source.frame_tag = "good";
                    end
                    begin
                        #(200.0);
                        stop_clock_at_beacon(level, 100000.0);
                    end
                    begin
                        #(200.0);
                        wait (!source.running);
                        #(delay);
`ifdef TB_LINK_HOLD
                        if (`TB_LINK_HOLD !== 1'b1)
                            case_error("the clock loss was not found before the board reset");
`endif
                        board_reset(length);
                        wait_released("ctrl");
                        #(2000.0);
                        check_register(INT_STATUS, 0, 32'hFFFFFFFF);
                        check_register(LINK_LOSSES, 0, 32'hFFFFFFFF);
                        check_register(STATUS, 0, 32'h4);
`ifdef TB_LINK_HOLD
                        note($sformatf("probe link_in request %b reset %b", `TB_LINK_HOLD,
                                       `TB_RESET_LINK_IN.rst));
                        if (`TB_LINK_HOLD !== 1'b1 || `TB_RESET_LINK_IN.rst !== 1'b1)
                            case_error("link_in is not held in reset after the board reset");
`else
                        case_error("no probe of the link_in reset request");
`endif
                        if (source.running)
                            case_error("the clock returned before the checks ended");
                    end
                join
                wait_released("link_in");
                start_engine(2);
                note("engine started");
                send_block(1);
                expect_block(0, "lost", 2, 0, 0);
                expect_block(1, "complete", 2, 0, 0);
                expect_register(INT_STATUS, 0, 32'h08);
                expect_register(LINK_LOSSES, 0, 32'hFFFFFFFF);
                expect_register(BLOCKS_DONE, 1, 32'hFFFFFFFF);
                expect_register(FRAMES_RECEIVED, N, 32'hFFFFFFFF);
                wait_block_done(1, 2.0e6);

            end else
                $fatal(1, "tb_top: no case %s", case_name);

        finish_case();
    end

    // A case that hangs ends with its log marked, so the scoreboard fails it
    initial begin : watchdog
        real limit_ms;
        limit_ms = 8.0;
        void'($value$plusargs("limit_ms=%f", limit_ms));
        #(limit_ms * 1.0e6);
        note("error time-out");
        sink.close_files();
        $fclose(log_file);
        $fatal(1, "tb_top: time-out after %0.1f ms", limit_ms);
    end

endmodule

`default_nettype wire
