// ---------------------------------------------------------------------------
// phase_smoke_tb.v : phase units on a few pass 2 lines
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
`default_nettype none

module phase_smoke_tb;

    parameter LOG2N     = 6;
    parameter LINES     = 6;
    parameter TABLE_DIR = "build/phase/tables";

    localparam N       = 1 << LOG2N;
    localparam WORDS   = 2601 + N;
    localparam SAMPLES = LINES * N;

    reg clk = 1'b0;
    always #5.555 clk = ~clk;

    reg rst = 1'b1;

    // The units register the advance themselves, so the sequence below sets
    // en_ahead a cycle early and en follows it here
    reg en_ahead = 1'b0;
    reg en       = 1'b0;

    always @(posedge clk)
        en <= en_ahead;

    // =======================================================================
    // Settings
    // =======================================================================
    integer seed        = 1;
    integer stall       = 25;
    integer scrub_every = 16;
    integer inject      = 0;
    integer offset_1    = 0;
    integer offset_2    = 0;
    integer offset_3    = 0;

    initial begin
        if (!$value$plusargs("seed=%d", seed))         seed = 1;
        if (!$value$plusargs("stall=%d", stall))       stall = 25;
        if (!$value$plusargs("scrub=%d", scrub_every)) scrub_every = 16;
        if (!$value$plusargs("inject=%d", inject))     inject = 0;
        if (!$value$plusargs("offset1=%d", offset_1))  offset_1 = 0;
        if (!$value$plusargs("offset2=%d", offset_2))  offset_2 = N;
        if (!$value$plusargs("offset3=%d", offset_3))  offset_3 = 2 * N;
    end

    reg [47:0] take_words [0:WORDS-1];
    reg [35:0] input_1    [0:SAMPLES-1];
    reg [35:0] input_2    [0:SAMPLES-1];
    reg [35:0] input_3    [0:SAMPLES-1];

    initial begin
        $readmemh("take.hex", take_words);
        $readmemh("phi1_in.hex", input_1);
        $readmemh("phi2_in.hex", input_2);
        $readmemh("phi3_in.hex", input_3);
    end

    // =======================================================================
    // Units
    // =======================================================================
    reg  [12:0] load_address = 13'd0;
    reg  [47:0] load_data    = 48'd0;
    reg         load_write   = 1'b0;
    wire        load_ready;
    reg         start         = 1'b0;
    reg         scrub_request = 1'b0;
    wire        ready;
    wire        late;

    integer cycle = 0;

    wire        in_valid_1 = cycle >= offset_1 && cycle < offset_1 + SAMPLES;
    wire        in_valid_2 = cycle >= offset_2 && cycle < offset_2 + SAMPLES;
    wire        in_valid_3 = cycle >= offset_3 && cycle < offset_3 + SAMPLES;
    wire [35:0] in_1       = in_valid_1 ? input_1[cycle - offset_1] : 36'd0;
    wire [35:0] in_2       = in_valid_2 ? input_2[cycle - offset_2] : 36'd0;
    wire [35:0] in_3       = in_valid_3 ? input_3[cycle - offset_3] : 36'd0;
    wire        in_sol_1   = in_valid_1 && ((cycle - offset_1) % N == 0);
    wire        in_sol_2   = in_valid_2 && ((cycle - offset_2) % N == 0);
    wire        in_sol_3   = in_valid_3 && ((cycle - offset_3) % N == 0);

    wire               out_valid_1, out_sol_1, out_saturation_1;
    wire               out_valid_2, out_sol_2, out_saturation_2;
    wire               out_valid_3, out_sol_3, out_saturation_3;
    wire signed [17:0] out_re_1, out_im_1, out_re_2, out_im_2, out_re_3, out_im_3;

    wire [47:0] phi1_phase, phi1_step, phi1_curve, phi3_phase, phi3_step, phi3_curve;
    wire [16:0] phi3_weight;
    wire        phi1_taken, phi3_taken;
    wire        rd_corrected, rd_uncorrectable, fd_corrected, fd_uncorrectable;

    phase_unit_rd #(.TABLE_DIR(TABLE_DIR)) u_rd (
        .clk                 (clk),
        .rst                 (rst),
        .enable_rst          (rst),
        .en_ahead            (en_ahead),
        .phi1_in_valid       (in_valid_1),
        .phi1_in_sol         (in_sol_1),
        .phi1_in_re          (in_1[35:18]),
        .phi1_in_im          (in_1[17:0]),
        .phi1_out_valid      (out_valid_1),
        .phi1_out_sol        (out_sol_1),
        .phi1_out_re         (out_re_1),
        .phi1_out_im         (out_im_1),
        .phi1_out_saturation (out_saturation_1),
        .phi3_in_valid       (in_valid_3),
        .phi3_in_sol         (in_sol_3),
        .phi3_in_re          (in_3[35:18]),
        .phi3_in_im          (in_3[17:0]),
        .phi3_out_valid      (out_valid_3),
        .phi3_out_sol        (out_sol_3),
        .phi3_out_re         (out_re_3),
        .phi3_out_im         (out_im_3),
        .phi3_out_saturation (out_saturation_3),
        .phi1_phase          (phi1_phase),
        .phi1_step           (phi1_step),
        .phi1_curve          (phi1_curve),
        .phi3_phase          (phi3_phase),
        .phi3_step           (phi3_step),
        .phi3_curve          (phi3_curve),
        .phi3_weight         (phi3_weight),
        .phi1_taken          (phi1_taken),
        .phi3_taken          (phi3_taken),
        .scrub_request       (scrub_request),
        .corrected           (rd_corrected),
        .uncorrectable       (rd_uncorrectable)
    );

    phase_unit_2d #(.LOG2N(LOG2N), .TABLE_DIR(TABLE_DIR)) u_2d (
        .clk            (clk),
        .rst            (rst),
        .enable_rst     (rst),
        .en_ahead       (en_ahead),
        .in_valid       (in_valid_2),
        .in_sol         (in_sol_2),
        .in_re          (in_2[35:18]),
        .in_im          (in_2[17:0]),
        .out_valid      (out_valid_2),
        .out_sol        (out_sol_2),
        .out_re         (out_re_2),
        .out_im         (out_im_2),
        .out_saturation (out_saturation_2),
        .load_address   (load_address),
        .load_data      (load_data),
        .load_write     (load_write),
        .load_ready     (load_ready),
        .start          (start),
        .ready          (ready),
        .late           (late),
        .phi1_taken     (phi1_taken),
        .phi3_taken     (phi3_taken),
        .phi1_phase     (phi1_phase),
        .phi1_step      (phi1_step),
        .phi1_curve     (phi1_curve),
        .phi3_phase     (phi3_phase),
        .phi3_step      (phi3_step),
        .phi3_curve     (phi3_curve),
        .phi3_weight    (phi3_weight),
        .scrub_request  (scrub_request),
        .corrected      (fd_corrected),
        .uncorrectable  (fd_uncorrectable)
    );

    // =======================================================================
    // Output capture
    // =======================================================================
    integer file_1, file_2, file_3;
    integer corrected_count = 0, uncorrectable_count = 0, late_count = 0;
    integer busy = 0, busy_longest = 0, loading = 0, loading_longest = 0;
    reg     moved = 1'b0;
    reg     streaming = 1'b0;

    initial begin
        file_1 = $fopen("phi1_out.txt", "w");
        file_2 = $fopen("phi2_out.txt", "w");
        file_3 = $fopen("phi3_out.txt", "w");
    end

    always @(posedge clk) begin
        moved <= en;
        if (en)
            cycle <= cycle + 1;
        if (rd_corrected | fd_corrected)
            corrected_count = corrected_count + 1;
        if (rd_uncorrectable | fd_uncorrectable)
            uncorrectable_count = uncorrectable_count + 1;
        if (late)
            late_count = late_count + 1;
        busy = (ready || !streaming) ? 0 : busy + 1;
        loading = load_ready ? 0 : loading + 1;
        if (loading > loading_longest)
            loading_longest = loading;
        if (busy > busy_longest)
            busy_longest = busy;
    end

    always @(negedge clk)
        if (moved) begin
            if (out_valid_1)
                $fwrite(file_1, "%05h %05h %0d %0d\n", out_re_1 & 18'h3FFFF, out_im_1 & 18'h3FFFF,
                        out_saturation_1, out_sol_1);
            if (out_valid_2)
                $fwrite(file_2, "%05h %05h %0d %0d\n", out_re_2 & 18'h3FFFF, out_im_2 & 18'h3FFFF,
                        out_saturation_2, out_sol_2);
            if (out_valid_3)
                $fwrite(file_3, "%05h %05h %0d %0d\n", out_re_3 & 18'h3FFFF, out_im_3 & 18'h3FFFF,
                        out_saturation_3, out_sol_3);
        end

    // =======================================================================
    // Upsets
    // =======================================================================
    // Single flips go into words the scrubbers visit next and into words the
    // streams read, so both repair paths run, and into one copy of every
    // voted register group. The flipped addresses are kept to check the
    // table contents after the run.
    integer scrub_rd_address, scrub_fd_address, scrub_seed_row;
    reg [34:0]  sine_rd_before, sine_fd_before;
    reg [105:0] seed_before;

    task flip_singles;
        begin
            scrub_rd_address = (u_rd.u_sine.scrub_address + 5) % 2048;
            scrub_fd_address = (u_2d.u_sine.scrub_address + 5) % 2048;
            scrub_seed_row   = (u_2d.u_table.scrub_row + 5) % 2048;
            sine_rd_before   = u_rd.u_sine.u_ram.memory[scrub_rd_address];
            sine_fd_before   = u_2d.u_sine.u_ram.memory[scrub_fd_address];
            seed_before      = u_2d.u_table.u_ram.memory[scrub_seed_row];
            u_rd.u_sine.u_ram.memory[scrub_rd_address] = sine_rd_before ^ (35'd1 << 7);
            u_2d.u_sine.u_ram.memory[scrub_fd_address] = sine_fd_before ^ (35'd1 << 30);
            u_2d.u_table.u_ram.memory[scrub_seed_row]  = seed_before ^ (106'd1 << 40);

            // Words on the streams' path: weight row 0, seed rows of segment 1,
            // a phi2 state word, and the sine words of index 0
            u_2d.u_table.u_ram.memory[0]  = u_2d.u_table.u_ram.memory[0] ^ (106'd1 << 70);
            u_2d.u_table.u_ram.memory[31] = u_2d.u_table.u_ram.memory[31] ^ (106'd1 << 3);
            u_2d.u_expander.state[13]     = u_2d.u_expander.state[13] ^ (55'd1 << 50);
            u_rd.u_sine.u_ram.memory[0]   = u_rd.u_sine.u_ram.memory[0] ^ (35'd1 << 34);
            u_2d.u_sine.u_ram.memory[0]   = u_2d.u_sine.u_ram.memory[0] ^ (35'd1 << 1);

            // One copy of each voted register group
            u_2d.u_table.u_wrap_a.q                  = u_2d.u_table.u_wrap_a.q ^ 13'h1001;
            u_2d.u_expander.u_control.u_copy_b.q     = ~u_2d.u_expander.u_control.u_copy_b.q;
            u_2d.u_table.u_scrub_control.u_copy_c.q  = ~u_2d.u_table.u_scrub_control.u_copy_c.q;
            u_2d.u_table.u_load_control.u_copy_a.q   = ~u_2d.u_table.u_load_control.u_copy_a.q;
            u_rd.u_sine.u_scrub_control.u_copy_b.q   = ~u_rd.u_sine.u_scrub_control.u_copy_b.q;
            u_2d.u_sine.u_scrub_control.u_copy_a.q   = ~u_2d.u_sine.u_scrub_control.u_copy_a.q;
        end
    endtask

    task flip_double;
        begin
            u_rd.u_sine.u_ram.memory[0] = u_rd.u_sine.u_ram.memory[0] ^ 35'h3;
        end
    endtask

    // =======================================================================
    // Sequence
    // =======================================================================
    integer index, gap, report;
    reg     scrub_checked;

    initial begin
        repeat (4) @(negedge clk);
        rst = 1'b0;

        for (index = 0; index < WORDS; index = index + 1) begin
            @(negedge clk);
            while (!load_ready)
                @(negedge clk);
            load_address = index;
            load_data    = take_words[index];
            load_write   = 1'b1;
            @(negedge clk);
            load_write   = 1'b0;
            gap = $unsigned($random(seed)) % 3;
            repeat (gap) @(negedge clk);
        end
        while (!load_ready)
            @(negedge clk);

        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        while (!ready)
            @(negedge clk);
        streaming = 1'b1;

        if (inject == 2)
            flip_double;

        while (cycle < offset_3 + SAMPLES + 40) begin
            en_ahead = ($unsigned($random(seed)) % 100) >= stall;
            scrub_request = scrub_every > 0 && ($unsigned($random(seed)) % scrub_every) == 0;
            if (inject == 1 && cycle == offset_1 + N + 3 && en)
                flip_singles;
            @(negedge clk);
        end

        // Quiet time for the scrubbers to finish their visits
        en_ahead = 1'b0;
        repeat (200) begin
            scrub_request = 1'b1;
            @(negedge clk);
        end
        scrub_request = 1'b0;
        repeat (10) @(negedge clk);

        scrub_checked = 1'b1;
        if (inject == 1)
            scrub_checked = u_rd.u_sine.u_ram.memory[scrub_rd_address] == sine_rd_before &&
                            u_2d.u_sine.u_ram.memory[scrub_fd_address] == sine_fd_before &&
                            u_2d.u_table.u_ram.memory[scrub_seed_row]  == seed_before;

        report = $fopen("flags.txt", "w");
        $fwrite(report, "corrected %0d\nuncorrectable %0d\nlate %0d\nrepaired %0d\ncycles %0d\nbusy %0d\nload %0d\n",
                corrected_count, uncorrectable_count, late_count, scrub_checked, cycle, busy_longest,
                loading_longest);
        $fclose(report);
        $fclose(file_1);
        $fclose(file_2);
        $fclose(file_3);
        $finish;
    end

endmodule

`default_nettype wire
