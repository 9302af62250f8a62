// ---------------------------------------------------------------------------
// lout_sink.sv : downlink side of the output link, bit level
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
`default_nettype none

module lout_sink #(
    parameter LOG2N        = 6,
    parameter FRAME_WORDS  = 2 * (1 << LOG2N) + 10,
    parameter real SAMPLE_DELAY = 1.667,
    parameter MAX_FRAMES   = 1024
) (
    input wire       lout_clk,
    input wire       lout_frame,
    input wire [3:0] lout_data
);

    // Both edges of lout_clk sit on bit boundaries, so each lane is sampled
    // SAMPLE_DELAY after every edge, a quarter clock period at 150 MHz.
    // A source that centres its clock in the eye is sampled with a delay
    // of zero. So is the engine's DDR output in Verilator, where the lanes
    // and lout_clk change in the same nonblocking update, so the sink sees
    // the new bit at the edge that starts it.

    // =======================================================================
    // Results
    // =======================================================================
    integer      out_file = 0;
    integer      log_file = 0;
    integer      frames = 0;
    integer      good_frames = 0;
    integer      bad_crc = 0;
    integer      bad_marker = 0;
    integer      cut_frames = 0;
    reg   [15:0] last_header [0:5];
    reg   [15:0] words [0:FRAME_WORDS-1];
    reg   [15:0] good_words [0:MAX_FRAMES-1][0:FRAME_WORDS-1];
    real         last_time = 0.0;

    // =======================================================================
    // CRC-32/BZIP2
    // =======================================================================
    function automatic [31:0] crc_word(input [31:0] crc, input [15:0] word);
        integer b;
        reg [31:0] value;
        begin
            value = crc ^ {word, 16'd0};
            for (b = 0; b < 16; b = b + 1)
                value = value[31] ? ({value[30:0], 1'b0} ^ 32'h04C11DB7) : {value[30:0], 1'b0};
            crc_word = value;
        end
    endfunction

    // =======================================================================
    // Sampling
    // =======================================================================
    wire sample_clock;

    generate
        if (SAMPLE_DELAY > 0.0) begin : delayed
            reg late = 1'b0;
            always @(lout_clk)
                late <= #(SAMPLE_DELAY) lout_clk;
            assign sample_clock = late;
        end else begin : direct
            assign sample_clock = lout_clk;
        end
    endgenerate

    // =======================================================================
    // Deframing
    // =======================================================================
    reg         in_frame = 1'b0;
    reg         frame_before = 1'b0;
    integer     bit_count = 0;
    integer     word_count = 0;
    reg  [15:0] word = 16'd0;

    task automatic finish_frame(input integer length);
        integer i;
        reg [31:0] crc;
        reg        marker_ok, crc_ok;
        begin
            crc = 32'hFFFFFFFF;
            for (i = 2; i < length - 2; i = i + 1)
                crc = crc_word(crc, words[i]);
            crc       = ~crc;
            marker_ok = length >= 2 && words[0] == 16'h1ACF && words[1] == 16'hFC1D;
            crc_ok    = length == FRAME_WORDS && marker_ok && crc == {words[length-2], words[length-1]};

            if (out_file != 0)
                for (i = 0; i < length; i = i + 1)
                    $fdisplay(out_file, "%04X %0d", words[i], i == 0);
            if (log_file != 0)
                $fdisplay(log_file, "%0.3f frame %0d words %0d header %04X %04X %04X %04X %s", $realtime,
                          frames, length, words[2], words[3], words[4], words[5],
                          length < FRAME_WORDS ? "cut" : !marker_ok ? "marker" : crc_ok ? "good" : "crc");

            frames = frames + 1;
            if (length < FRAME_WORDS)
                cut_frames = cut_frames + 1;
            else if (!marker_ok)
                bad_marker = bad_marker + 1;
            else if (!crc_ok)
                bad_crc = bad_crc + 1;
            else begin
                for (i = 0; i < 6; i = i + 1)
                    last_header[i] = words[i];
                if (good_frames < MAX_FRAMES)
                    for (i = 0; i < FRAME_WORDS; i = i + 1)
                        good_words[good_frames][i] = words[i];
                good_frames = good_frames + 1;
            end
            last_time = $realtime;
        end
    endtask

    // A rising frame lane starts a frame at that bit, so any bit offset is
    // taken. A new start inside a frame cuts the frame before it.
    always @(sample_clock) begin
        if (lout_frame && !frame_before) begin
            if (in_frame)
                finish_frame(word_count);
            in_frame   = 1'b1;
            bit_count  = 0;
            word_count = 0;
        end
        frame_before = lout_frame;

        if (in_frame) begin
            word = {word[14:12], lout_data[3], word[10:8], lout_data[2],
                    word[6:4],   lout_data[1], word[2:0],  lout_data[0]};
            bit_count = bit_count + 1;
            if (bit_count == 4) begin
                bit_count = 0;
                words[word_count] = word;
                word_count = word_count + 1;
                if (word_count == FRAME_WORDS) begin
                    finish_frame(FRAME_WORDS);
                    in_frame = 1'b0;
                end
            end
        end
    end

    task automatic close_files();
        begin
            if (in_frame && word_count > 0)
                finish_frame(word_count);
            in_frame = 1'b0;
            if (out_file != 0)
                $fflush(out_file);
            if (log_file != 0)
                $fflush(log_file);
        end
    endtask

endmodule

`default_nettype wire
