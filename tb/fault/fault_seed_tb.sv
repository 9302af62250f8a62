// ---------------------------------------------------------------------------
// fault_seed_tb.sv : seed table stimulus for upset campaigns
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
`default_nettype none

module fault_seed_tb;

    localparam LOG2N = 6;
    localparam N     = 1 << LOG2N;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5.0 clk = ~clk;

    reg  [12:0] load_address  = 13'd0;
    reg  [47:0] load_data     = 48'd0;
    reg         load_write    = 1'b0;
    reg         seed_read     = 1'b0;
    reg  [10:0] seed_row      = 11'd0;
    reg         en_ahead      = 1'b0;
    reg         valid_ahead   = 1'b0;
    reg         sol_ahead     = 1'b0;
    reg         en            = 1'b0;
    reg         weight_valid  = 1'b0;
    reg         weight_sol    = 1'b0;
    reg         scrub_request = 1'b0;

    wire        load_ready, wrap_enable, corrected, uncorrectable;
    wire [11:0] wrap_line;
    wire [63:0] seed_data;
    wire [16:0] weight;

    phase_seed_table #(.LOG2N(LOG2N)) seed_table (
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
        .en            (en),
        .en_ahead      (en_ahead),
        .weight_valid  (weight_valid),
        .weight_sol    (weight_sol),
        .weight        (weight),
        .scrub_request (scrub_request),
        .corrected     (corrected),
        .uncorrectable (uncorrectable)
    );

    reg [31:0] lfsr = 32'h0bad_cafe;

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

    // =======================================================================
    // Readers: the weight stream on port a, seed rows and scrub on port b
    // =======================================================================
    integer sample = 0;
    reg     traffic = 1'b0;

    always @(posedge clk) begin
        lfsr = step(lfsr);
        if (traffic) begin
            en_ahead      <= lfsr[2:0] != 3'd0;
            valid_ahead   <= 1'b1;
            sol_ahead     <= sample == 0 && lfsr[2:0] != 3'd0;
            if (lfsr[2:0] != 3'd0)
                sample = (sample + 1) % N;
            seed_read     <= lfsr[6:4] == 3'd0;
            seed_row      <= {lfsr[20], lfsr[19:10] % 10'd650} + {10'd0, lfsr[21]};
            scrub_request <= 1'b1;
        end
    end

    // The enable is announced a cycle ahead, as by the pass engine, and the
    // stream moves with it
    always @(posedge clk) begin
        en           <= en_ahead;
        weight_valid <= valid_ahead;
        weight_sol   <= sol_ahead;
    end

    integer index;

    initial begin
        repeat (8) @(posedge clk);
        rst <= 1'b0;
        repeat (4) @(posedge clk);

        // Seeds of the first terms, the wrap register and every weight
        for (index = 0; index < 120; index = index + 1) begin
            lfsr = step(lfsr);
            load(index[12:0], {lfsr[15:0], lfsr});
        end
        load(13'd2600, 48'h0000_0000_8021);
        for (index = 0; index < N; index = index + 1) begin
            lfsr = step(lfsr);
            load(13'd2601 + index[12:0], {31'd0, lfsr[16:0]});
        end

        traffic = 1'b1;
        repeat (600000) @(posedge clk);

        // A late load moves the wrap line
        traffic = 1'b0;
        repeat (10) @(posedge clk);
        load(13'd2600, 48'h0000_0000_0011);
        load(13'd5, 48'h1234_5678_9abc);
        traffic = 1'b1;
        repeat (2000) @(posedge clk);
        $finish;
    end

endmodule

`default_nettype wire
