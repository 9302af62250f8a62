// ---------------------------------------------------------------------------
// fft_smoke_tb.v : stream a stimulus file through fft_unit
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
`default_nettype none

module fft_smoke_tb;

    parameter LOG2N       = 6;
    parameter INVERSE     = 0;
    parameter TOP_INVERT  = 0;
    parameter NORMALIZE   = 1;
    parameter STALL       = 1;
    parameter TWIDDLE_DIR = "build/fft/twiddle";

    reg clk        = 1'b0;
    reg enable_rst = 1'b1;

    always #5 clk = ~clk;

    // The stimulus is written one cycle ahead and registered here, so the
    // unit sees en_ahead one cycle before the enable and samples of a cycle
    reg         rst_ahead   = 1'b1;
    reg         en_ahead    = 1'b0;
    reg         valid_ahead = 1'b0;
    reg         sol_ahead   = 1'b0;
    reg  [17:0] re_ahead    = 18'd0;
    reg  [17:0] im_ahead    = 18'd0;

    reg         rst      = 1'b1;
    reg         en       = 1'b0;
    reg         in_valid = 1'b0;
    reg         in_sol   = 1'b0;
    reg  [17:0] in_re    = 18'd0;
    reg  [17:0] in_im    = 18'd0;

    always @(posedge clk) begin
        rst      <= rst_ahead;
        en       <= en_ahead;
        in_valid <= valid_ahead;
        in_sol   <= sol_ahead;
        in_re    <= re_ahead;
        in_im    <= im_ahead;
    end

    wire              out_valid;
    wire              out_sol;
    wire [17:0]       out_re;
    wire [17:0]       out_im;
    wire signed [4:0] out_shift;
    wire [17:0]       out_peak;
    wire              out_error;
    wire              out_saturation;
    wire              table_corrected;
    wire              table_error;

    fft_unit #(
        .LOG2N(LOG2N), .INVERSE(INVERSE), .TOP_INVERT(TOP_INVERT),
        .NORMALIZE(NORMALIZE), .TWIDDLE_DIR(TWIDDLE_DIR)
    ) dut (
        .clk(clk), .rst(rst), .enable_rst(enable_rst), .en_ahead({3{en_ahead}}),
        .in_valid(in_valid), .in_sol(in_sol), .in_re(in_re), .in_im(in_im),
        .out_valid(out_valid), .out_sol(out_sol), .out_re(out_re), .out_im(out_im),
        .out_shift(out_shift), .out_peak(out_peak),
        .out_error(out_error), .out_saturation(out_saturation),
        .table_corrected(table_corrected), .table_error(table_error)
    );

    // =======================================================================
    // Stimulus
    // =======================================================================
    integer stimulus;
    integer results;
    integer fields;
    integer sample_valid;
    integer sample_sol;
    integer sample_re;
    integer sample_im;
    integer cycles;
    integer table_mismatch;
    integer table_index;
    integer corrected_count;
    integer error_count;
    integer enabled;
    integer starts [0:63];
    integer start_count;
    integer end_count;
    reg     done;
    reg [31:0] noise;

`ifdef TABLE_CHECK
    reg [35:0] table_reference [0:`INJECT_WORDS-1];

    initial $readmemh(`TABLE_FILE, table_reference);
`endif

    reg [1023:0] stimulus_name;
    reg [1023:0] results_name;

    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_name) ||
            !$value$plusargs("results=%s", results_name)) begin
            $display("FATAL: +stimulus= and +results= are required");
            $finish;
        end
        stimulus = $fopen(stimulus_name, "r");
        results  = $fopen(results_name, "w");
        if (stimulus == 0 || results == 0) begin
            $display("FATAL: cannot open stimulus or results file");
            $finish;
        end
        noise           = 32'h1234_5678;
        done            = 1'b0;
        cycles          = 0;
        corrected_count = 0;
        error_count     = 0;
        enabled         = 0;
        start_count     = 0;
        end_count       = 0;
        repeat (4) @(posedge clk);
        rst_ahead  <= 1'b0;
        enable_rst <= 1'b0;
        repeat (2) @(posedge clk);

        // A row with valid = 2 resets the pipeline for three cycles, as an
        // abandoned pass does, and the next row is presented in the first
        // cycle after the release. The enable registers keep running.
        while (!done) begin
            noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
            if (STALL && noise[2:0] < 3'd2) begin
                en_ahead <= 1'b0;
            end else begin
                fields = $fscanf(stimulus, "%d %d %d %d\n", sample_valid, sample_sol, sample_re, sample_im);
                if (fields != 4) begin
                    done = 1'b1;
                    en_ahead <= 1'b0;
                end else if (sample_valid == 2) begin
                    en_ahead  <= 1'b0;
                    rst_ahead <= 1'b1;
                    repeat (3) @(posedge clk);
                    rst_ahead <= 1'b0;
                    fields = $fscanf(stimulus, "%d %d %d %d\n", sample_valid, sample_sol, sample_re, sample_im);
                    en_ahead    <= 1'b1;
                    valid_ahead <= sample_valid[0];
                    sol_ahead   <= sample_sol[0];
                    re_ahead    <= sample_re[17:0];
                    im_ahead    <= sample_im[17:0];
                end else begin
                    en_ahead    <= 1'b1;
                    valid_ahead <= sample_valid[0];
                    sol_ahead   <= sample_sol[0];
                    re_ahead    <= sample_re[17:0];
                    im_ahead    <= sample_im[17:0];
                end
            end
            @(posedge clk);
            cycles = cycles + 1;
        end
        @(posedge clk);
        table_mismatch = 0;
`ifdef TABLE_CHECK
        for (table_index = 0; table_index < `INJECT_WORDS; table_index = table_index + 1)
            if (`TABLE_CHECK[table_index] !== table_reference[table_index])
                table_mismatch = table_mismatch + 1;
`endif
        $fwrite(results, "end %0d %0d %0d %0d\n", cycles, corrected_count, error_count, table_mismatch);
        $fclose(results);
        $finish;
    end

    // =======================================================================
    // Upsets
    // =======================================================================
    // INJECT_MEMORY names a memory of the unit. In the falling edge after
    // cycle +inject_cycle each of its first INJECT_WORDS words is XORed with
    // +inject_mask.
    // TABLE_CHECK names a twiddle table and TABLE_FILE its contents; at the
    // end the words that still differ from the file are counted.
`ifdef INJECT_MEMORY
    integer    inject_cycle;
    integer    inject_index;
    reg [63:0] inject_mask;

    initial begin
        if (!$value$plusargs("inject_cycle=%d", inject_cycle))
            inject_cycle = 0;
        if (!$value$plusargs("inject_mask=%h", inject_mask))
            inject_mask = 64'd1;
        wait (cycles >= inject_cycle);
        @(negedge clk);
        for (inject_index = 0; inject_index < `INJECT_WORDS; inject_index = inject_index + 1)
            `INJECT_MEMORY[inject_index] = `INJECT_MEMORY[inject_index] ^ inject_mask;
    end
`endif


    // =======================================================================
    // Results
    // =======================================================================
    // Each out_sol is matched with the in_sol of its line, counted in enabled
    // cycles; a reset clears the lines in flight.
    always @(posedge clk)
        if (rst) begin
            start_count <= 0;
            end_count   <= 0;
        end else if (en) begin
            enabled = enabled + 1;
            if (in_valid && in_sol) begin
                starts[start_count % 64] = enabled;
                start_count <= start_count + 1;
            end
            if (out_sol) begin
                $fwrite(results, "latency %0d\n", enabled - starts[end_count % 64]);
                end_count <= end_count + 1;
            end
        end

    always @(posedge clk)
        if (en) begin
            if (out_valid)
                $fwrite(results, "%0d %0d %0d %0d %0d %0d %0d\n", out_sol,
                        $signed(out_re), $signed(out_im), out_shift, out_peak,
                        out_error, out_saturation);
            if (table_corrected)
                corrected_count = corrected_count + 1;
            if (table_error)
                error_count = error_count + 1;
        end

endmodule

`default_nettype wire
