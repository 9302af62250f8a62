// ---------------------------------------------------------------------------
// fault_fft_tb.sv : transform stimulus for upset campaigns
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
`default_nettype none

module fault_fft_tb #(
    parameter LOG2N = 6,
    parameter LINES = 40
);

    localparam N = 1 << LOG2N;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5.0 clk = ~clk;

    reg         en       = 1'b0;
    reg         in_valid = 1'b0;
    reg         in_sol   = 1'b0;
    reg  [17:0] in_re    = 18'd0;
    reg  [17:0] in_im    = 18'd0;

    wire              out_valid, out_sol, out_error, out_saturation;
    wire [17:0]       out_re, out_im, out_peak;
    wire signed [4:0] out_shift;
    wire              table_corrected, table_error;

    // The unit registers its own enables, so it takes the advance one cycle
    // ahead of the samples
    reg         enable_rst = 1'b1;
    reg         valid_q    = 1'b0;
    reg         sol_q      = 1'b0;
    reg  [17:0] re_q       = 18'd0;
    reg  [17:0] im_q       = 18'd0;

    always @(posedge clk) begin
        enable_rst <= rst;
        valid_q    <= in_valid;
        sol_q      <= in_sol;
        re_q       <= in_re;
        im_q       <= in_im;
    end

    fft_unit #(
        .LOG2N       (LOG2N),
        .TWIDDLE_DIR ({`FAULT_TABLES, "/twiddle"})
    ) transform (
        .clk             (clk),
        .rst             (rst),
        .enable_rst      (enable_rst),
        .en_ahead        ({3{en}}),
        .in_valid        (valid_q),
        .in_sol          (sol_q),
        .in_re           (re_q),
        .in_im           (im_q),
        .out_valid       (out_valid),
        .out_sol         (out_sol),
        .out_re          (out_re),
        .out_im          (out_im),
        .out_shift       (out_shift),
        .out_peak        (out_peak),
        .out_error       (out_error),
        .out_saturation  (out_saturation),
        .table_corrected (table_corrected),
        .table_error     (table_error)
    );

    // =======================================================================
    // Lines of random samples, some strong, with stalls and a flush
    // =======================================================================
    reg [31:0] lfsr = 32'h1234_5678;
    integer    line;
    integer    sample;

    function [31:0] step(input [31:0] value);
        step = {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
    endfunction

    task advance;
        begin
            en <= 1'b1;
            @(posedge clk);
            lfsr = step(lfsr);
            while (lfsr[3:0] == 4'd0) begin
                en <= 1'b0;
                @(posedge clk);
                lfsr = step(lfsr);
            end
        end
    endtask

    initial begin
        repeat (8) @(posedge clk);
        rst <= 1'b0;
        repeat (4) @(posedge clk);

        for (line = 0; line < LINES; line = line + 1)
            for (sample = 0; sample < N; sample = sample + 1) begin
                lfsr = step(lfsr);
                in_valid <= 1'b1;
                in_sol   <= sample == 0;
                if (line % 7 == 3) begin
                    in_re <= {lfsr[17], lfsr[17], lfsr[17:2]};
                    in_im <= {lfsr[31], lfsr[31], lfsr[31:16]};
                end else begin
                    in_re <= {{6{lfsr[11]}}, lfsr[11:0]};
                    in_im <= {{6{lfsr[27]}}, lfsr[27:16]};
                end
                advance;
            end

        // Flush samples push the last lines out
        for (sample = 0; sample < 3 * N; sample = sample + 1) begin
            in_valid <= 1'b0;
            in_sol   <= 1'b0;
            advance;
        end
        en <= 1'b0;
        repeat (20) @(posedge clk);
        $finish;
    end

endmodule

`default_nettype wire
