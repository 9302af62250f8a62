// ---------------------------------------------------------------------------
// fault_expander_tb.sv : seed expansion stimulus for upset campaigns
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
`default_nettype none

module fault_expander_tb #(
    parameter LOG2N = 8
);

    // At N = 64 every line starts a segment and reloads its seeds, so the
    // state words are only read from N = 256 on
    localparam N = 1 << LOG2N;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5.0 clk = ~clk;

    // =======================================================================
    // Seed table and expander
    // =======================================================================
    reg  [12:0] load_address = 13'd0;
    reg  [47:0] load_data    = 48'd0;
    reg         load_write   = 1'b0;
    wire        load_ready, wrap_enable, table_corrected, table_uncorrectable;
    wire [11:0] wrap_line;
    wire        seed_read;
    wire [10:0] seed_row;
    wire [63:0] seed_data;
    wire [16:0] weight;

    phase_seed_table #(.LOG2N(LOG2N)) seeds (
        .clk           (clk),
        .rst           (rst),
        .load_address  (load_address),
        .load_data     (load_data),
        .load_write    (load_write),
        .load_ready    (load_ready),
        .wrap_line     (wrap_line),
        .wrap_enable   (wrap_enable),
        .seed_read     (seed_read),
        .seed_row      (seed_row),
        .seed_data     (seed_data),
        .en            (1'b0),
        .en_ahead      (1'b0),
        .weight_valid  (1'b0),
        .weight_sol    (1'b0),
        .weight        (weight),
        .scrub_request (1'b0),
        .corrected     (table_corrected),
        .uncorrectable (table_uncorrectable)
    );

    reg         start = 1'b0;
    reg  [2:0]  take  = 3'b000;
    wire [47:0] phi1_phase, phi1_step, phi1_curve;
    wire [47:0] phi2_phase, phi2_step, phi2_curve;
    wire [47:0] phi3_phase, phi3_step, phi3_curve;
    wire [16:0] phi3_weight;
    wire        ready, late, corrected, uncorrectable;

    phase_expander #(.LOG2N(LOG2N)) expander (
        .clk           (clk),
        .rst           (rst),
        .start         (start),
        .take          (take),
        .wrap_line     (wrap_line),
        .wrap_enable   (wrap_enable),
        .seed_read     (seed_read),
        .seed_row      (seed_row),
        .seed_data     (seed_data),
        .phi1_phase    (phi1_phase),
        .phi1_step     (phi1_step),
        .phi1_curve    (phi1_curve),
        .phi2_phase    (phi2_phase),
        .phi2_step     (phi2_step),
        .phi2_curve    (phi2_curve),
        .phi3_phase    (phi3_phase),
        .phi3_step     (phi3_step),
        .phi3_curve    (phi3_curve),
        .phi3_weight   (phi3_weight),
        .ready         (ready),
        .late          (late),
        .corrected     (corrected),
        .uncorrectable (uncorrectable)
    );

    // =======================================================================
    // Sequence
    // =======================================================================
    reg [31:0] lfsr = 32'h600d_5eed;

    function [31:0] step(input [31:0] value);
        step = {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
    endfunction

    task load(input [12:0] address, input [47:0] data);
        begin
            @(posedge clk);
            while (!load_ready)
                @(posedge clk);
            load_address <= address;
            load_data    <= data;
            load_write   <= 1'b1;
            @(posedge clk);
            load_write   <= 1'b0;
        end
    endtask

    // The rotators take their lines one group at a time, with gaps
    task block_lines;
        integer line;
        integer group;
        begin
            @(posedge clk);
            start <= 1'b1;
            @(posedge clk);
            start <= 1'b0;
            for (line = 0; line < N; line = line + 1)
                for (group = 0; group < 3; group = group + 1) begin
                    while (!ready)
                        @(posedge clk);
                    lfsr = step(lfsr);
                    repeat (lfsr[5:0]) @(posedge clk);
                    take <= 3'b001 << group;
                    @(posedge clk);
                    take <= 3'b000;
                end
        end
    endtask

    integer index;

    initial begin
        repeat (8) @(posedge clk);
        rst <= 1'b0;
        repeat (4) @(posedge clk);

        // Small seeds keep the recursions in range, a wrap segment at line 37
        for (index = 0; index < 2600; index = index + 1) begin
            lfsr = step(lfsr);
            load(index[12:0], {{24{lfsr[23]}}, lfsr[23:0]});
        end
        load(13'd2600, 48'h0000_0000_8025);
        for (index = 0; index < N; index = index + 1)
            load(13'd2601 + index[12:0], 48'h0000_0001_0000);

        repeat (2) block_lines;
        repeat (200) @(posedge clk);
        $finish;
    end

endmodule

`default_nettype wire
