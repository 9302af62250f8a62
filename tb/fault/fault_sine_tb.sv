// ---------------------------------------------------------------------------
// fault_sine_tb.sv : sine table stimulus for upset campaigns
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
`default_nettype none

module fault_sine_tb;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5.0 clk = ~clk;

    reg         en            = 1'b0;
    reg  [11:0] a_index       = 12'd0;
    reg  [11:0] b_index       = 12'd0;
    reg         scrub_request = 1'b0;

    wire [16:0] a_near, a_far, b_near, b_far;
    wire        corrected, uncorrectable;

    phase_sine_table #(
        .TABLE_FILE ({`FAULT_TABLES, "/phase/phase_sine.hex"})
    ) sine_table (
        .clk           (clk),
        .rst           (rst),
        .en            (en),
        .b_en          (en),
        .a_index       (a_index),
        .a_near        (a_near),
        .a_far         (a_far),
        .b_index       (b_index),
        .b_near        (b_near),
        .b_far         (b_far),
        .scrub_request (scrub_request),
        .corrected     (corrected),
        .uncorrectable (uncorrectable)
    );

    // Readers run while en is high, the scrubber takes the gaps
    reg [31:0] lfsr = 32'h5eed_0001;

    always @(posedge clk) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        if (!rst) begin
            en            <= lfsr[0];
            a_index       <= lfsr[27:16];
            b_index       <= a_index + 12'd1021;
            scrub_request <= 1'b1;
        end
    end

    initial begin
        repeat (8) @(posedge clk);
        rst <= 1'b0;
        repeat (600000) @(posedge clk);
        $finish;
    end

endmodule

`default_nettype wire
