// ---------------------------------------------------------------------------
// link_output_tb.v : output link formatter loopback smoke test
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
`default_nettype none

module link_output_tb;

    localparam LOG2N  = 6;
    localparam N      = 1 << LOG2N;
    localparam LENGTH = 2 * N + 10;
    localparam LINES  = 3;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------
    reg pll_eclk  = 1'b0;
    reg board_rst = 1'b1;

    // 150 MHz edge clock
    always #3.333 pll_eclk = ~pll_eclk;

    wire eclk, sclk, out_rst, rx_rst;

    lout_clocks clocks (
        .pll_eclk      (pll_eclk),
        .eclk_stop     (1'b0),
        .divider_reset (1'b0),
        .eclk          (eclk),
        .sclk          (sclk)
    );

    rst_sync out_reset (.clk(sclk), .arst(board_rst), .rst(out_rst));

    // ------------------------------------------------------------------------
    // Line source, two cycles of read latency
    // ------------------------------------------------------------------------
    reg  [31:0]      line_samples [0:LINES*N-1];
    reg  [31:0]      line_status  [0:LINES-1];
    reg              status_on_time [0:LINES-1];
    integer          source_line_index = 0;
    reg              source_ready = 1'b0;
    wire             source_read, source_done;
    wire [LOG2N-1:0] source_index;
    reg  [31:0]      data_stage1 = 32'd0, data_stage2 = 32'd0;
    reg              last_stage1 = 1'b0, last_stage2 = 1'b0;
    reg              source_status_valid = 1'b0;
    wire [15:0]      word;
    wire             frame, status_late;

    lout_format #(
        .LOG2N        (LOG2N),
        .READ_LATENCY (2)
    ) formatter (
        .clk                 (sclk),
        .rst                 (out_rst),
        .source_ready        (source_ready),
        .source_block        (16'h0102 + source_line_index[15:0]),
        .source_line         (16'd40 + source_line_index[15:0]),
        .source_exponent     (16'hFFF3),
        .source_take         (16'h0007),
        .source_read         (source_read),
        .source_index        (source_index),
        .source_data         (data_stage2),
        .source_status_valid (source_status_valid),
        .source_status       (line_status[source_line_index]),
        .source_done         (source_done),
        .word                (word),
        .frame               (frame),
        .status_late         (status_late)
    );

    always @(posedge sclk) begin
        data_stage1 <= source_read ? line_samples[source_line_index*N + source_index] : 32'hxxxxxxxx;
        data_stage2 <= data_stage1;
        last_stage1 <= source_read && source_index == N - 1;
        last_stage2 <= last_stage1;
        if (last_stage2 && status_on_time[source_line_index])
            source_status_valid <= 1'b1;
        if (source_done) begin
            source_status_valid <= 1'b0;
            source_line_index   <= source_line_index + 1;
            if (source_line_index + 1 >= LINES)
                source_ready <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Transmitter, loop and receiver front end
    // ------------------------------------------------------------------------
    wire       lout_clk, lout_frame;
    wire [3:0] lout_data;
    wire       lin_clk, lin_frame;
    wire [3:0] lin_data;

    lout_phy transmitter (
        .eclk       (eclk),
        .sclk       (sclk),
        .rst        (out_rst),
        .word       (word),
        .frame      (frame),
        .lout_clk   (lout_clk),
        .lout_frame (lout_frame),
        .lout_data  (lout_data)
    );

    link_loop loop (
        .tx_clk   (lout_clk),
        .tx_frame (lout_frame),
        .tx_data  (lout_data),
        .rx_clk   (lin_clk),
        .rx_frame (lin_frame),
        .rx_data  (lin_data)
    );

    wire        rx_clk;
    wire [3:0]  frame_bits;
    wire [15:0] lane_bits;

    lin_phy receiver (
        .lin_clk       (lin_clk),
        .lin_frame     (lin_frame),
        .lin_data      (lin_data),
        .eclk_stop     (1'b0),
        .divider_reset (1'b0),
        .link_clk      (rx_clk),
        .frame_bits    (frame_bits),
        .lane_bits     (lane_bits)
    );

    rst_sync rx_reset (.clk(rx_clk), .arst(board_rst), .rst(rx_rst));

    wire [15:0] rx_word;
    wire        frame_start, locked, marker_error;
    wire [1:0]  offset;

    lin_align align (
        .clk          (rx_clk),
        .rst          (rx_rst),
        .frame_bits   (frame_bits),
        .lane_bits    (lane_bits),
        .word         (rx_word),
        .frame_start  (frame_start),
        .locked       (locked),
        .offset       (offset),
        .marker_error (marker_error)
    );

    // ------------------------------------------------------------------------
    // Expected frames
    // ------------------------------------------------------------------------
    function [31:0] crc_byte;
        input [31:0] crc;
        input [7:0]  data;
        integer b;
        begin
            crc_byte = crc ^ {data, 24'd0};
            for (b = 0; b < 8; b = b + 1)
                crc_byte = crc_byte[31] ? ({crc_byte[30:0], 1'b0} ^ 32'h04C11DB7) : {crc_byte[30:0], 1'b0};
        end
    endfunction

    reg [15:0] expected [0:LINES*LENGTH-1];
    integer    seed = 5, fault = 0;
    integer    failures = 0, frames_seen = 0, late_seen = 0, marker_errors = 0;

    task build_expected;
        input integer line;
        integer i;
        reg [31:0] crc, status;
        begin
            status = status_on_time[line] ? line_status[line] : (line_status[line] | 32'd1);
            expected[line*LENGTH+0] = 16'h1ACF;
            expected[line*LENGTH+1] = 16'hFC1D;
            expected[line*LENGTH+2] = 16'h0102 + line;
            expected[line*LENGTH+3] = 16'd40 + line;
            expected[line*LENGTH+4] = 16'hFFF3;
            expected[line*LENGTH+5] = 16'h0007;
            for (i = 0; i < N; i = i + 1) begin
                expected[line*LENGTH+6+2*i] = line_samples[line*N+i][15:0];
                expected[line*LENGTH+7+2*i] = line_samples[line*N+i][31:16];
            end
            expected[line*LENGTH+2*N+6] = status[31:16];
            expected[line*LENGTH+2*N+7] = status[15:0];
            crc = 32'hFFFFFFFF;
            for (i = 2; i < 2 * N + 8; i = i + 1) begin
                crc = crc_byte(crc, expected[line*LENGTH+i][15:8]);
                crc = crc_byte(crc, expected[line*LENGTH+i][7:0]);
            end
            crc = ~crc;
            expected[line*LENGTH+2*N+8] = crc[31:16];
            expected[line*LENGTH+2*N+9] = crc[15:0];
        end
    endtask

    // ------------------------------------------------------------------------
    // Collector
    // ------------------------------------------------------------------------
    integer position = -1;

    always @(posedge rx_clk) begin
        if (marker_error && locked)
            marker_errors = marker_errors + 1;
        if (frame_start) begin
            if (position >= 0 && position < LENGTH) begin
                $display("FAIL: frame %0d cut at word %0d", frames_seen, position);
                failures = failures + 1;
            end
            position = 1;
        end
        if (position >= 1 && position < LENGTH) begin
            if (frames_seen >= LINES) begin
                $display("FAIL: frame %0d not expected", frames_seen);
                failures = failures + 1;
                position = -1;
            end else begin
                if (rx_word !== expected[frames_seen*LENGTH+position]) begin
                    if (failures < 10)
                        $display("FAIL: frame %0d word %0d is %h expected %h", frames_seen, position,
                                 rx_word, expected[frames_seen*LENGTH+position]);
                    failures = failures + 1;
                end
                position = position + 1;
                if (position == LENGTH) begin
                    frames_seen = frames_seen + 1;
                    position    = -1;
                end
            end
        end
    end

    always @(posedge sclk)
        if (status_late)
            late_seen = late_seen + 1;

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    integer i;

    initial begin
        if (!$value$plusargs("offset=%d", loop.bit_offset))
            loop.bit_offset = 0;
        if (!$value$plusargs("seed=%d", seed))
            seed = 5;
        if (!$value$plusargs("fault=%d", fault))
            fault = 0;
        loop.bit_time = 3.333;

        for (i = 0; i < LINES * N; i = i + 1)
            line_samples[i] = $random(seed);
        for (i = 0; i < LINES; i = i + 1) begin
            line_status[i]    = {16'd3 + i[15:0], 8'd0, 8'h12 << i};
            status_on_time[i] = (i != 2);
            build_expected(i);
        end

        #300 board_rst = 1'b0;
        repeat (40) @(posedge sclk);
        source_ready <= 1'b1;

        // Planted fault: one data bit flipped on the wire
        if (fault == 1) begin
            repeat (100) @(posedge sclk);
            #(0.7);
            loop.flip = 4'b0010;
            #(3.333);
            loop.flip = 4'b0000;
        end

        wait (source_line_index == LINES);
        repeat (100) @(posedge sclk);

        $display("offset %0d: frames %0d of %0d, late status %0d, marker errors %0d",
                 loop.bit_offset, frames_seen, LINES, late_seen, marker_errors);
        if (frames_seen != LINES) begin
            $display("FAIL: %0d frames received", frames_seen);
            failures = failures + 1;
        end
        if (late_seen != 1) begin
            $display("FAIL: %0d late status words", late_seen);
            failures = failures + 1;
        end
        if (marker_errors != 0) begin
            $display("FAIL: marker errors");
            failures = failures + 1;
        end
        if (failures == 0)
            $display("PASS link_output offset %0d", loop.bit_offset);
        else
            $display("FAIL link_output offset %0d, %0d failures", loop.bit_offset, failures);
        $finish;
    end

    initial begin
        #1_000_000;
        $display("FAIL link_output time-out");
        $finish;
    end

endmodule

`default_nettype wire
