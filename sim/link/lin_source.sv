// ---------------------------------------------------------------------------
// lin_source.sv : digitizer side of the input link, bit level
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
`default_nettype none

module lin_source #(
    parameter MAX_WORDS      = 1 << 20,
    parameter MAX_FRAMES     = 1 << 14,
    parameter LAUNCH_ON_EDGE = 0
) (
    output reg       lin_clk,
    output reg       lin_frame,
    output reg [3:0] lin_data
);

    // =======================================================================
    // Settings
    // =======================================================================
    // The clock edge sits in the middle of each bit, moved by clock_phase
    // (ns, positive is later). The bit time follows ppm, and ppm itself
    // moves by drift_ppm_per_ms, so a long run sees a drifting frequency.
    real    ppm              = 0.0;
    real    drift_ppm_per_ms = 0.0;
    real    clock_phase      = 0.0;
    integer log_file         = 0;
    string  frame_tag        = "good";

    // =======================================================================
    // Frame store
    // =======================================================================
    reg  [16:0] store [0:MAX_WORDS-1];
    integer     frame_first [0:MAX_FRAMES-1];
    integer     frame_length [0:MAX_FRAMES-1];
    integer     frames_loaded = 0;
    integer     words_loaded = 0;

    // Word stream of the model: one hexadecimal word a line and the frame
    // lane bit of the word. A frame begins at a word with the bit set.
    task automatic load_words(input string path);
        integer file, count, flag;
        reg [15:0] word;
        string line;
        begin
            file = $fopen(path, "r");
            if (file == 0)
                $fatal(1, "lin_source: cannot read %s", path);
            while (!$feof(file)) begin
                line = "";
                count = $fgets(line, file);
                if (count > 0 && line.len() > 1 && line[0] != "#") begin
                    count = $sscanf(line, "%h %d", word, flag);
                    if (count != 2 || (flag != 0 && flag != 1))
                        $fatal(1, "lin_source: bad line in %s: %s", path, line);
                    if (words_loaded >= MAX_WORDS)
                        $fatal(1, "lin_source: %s holds more than %0d words", path, MAX_WORDS);
                    if (flag == 1) begin
                        if (frames_loaded >= MAX_FRAMES)
                            $fatal(1, "lin_source: %s holds too many frames", path);
                        frame_first[frames_loaded]  = words_loaded;
                        frame_length[frames_loaded] = 0;
                        frames_loaded = frames_loaded + 1;
                    end
                    if (frames_loaded > 0)
                        frame_length[frames_loaded-1] = frame_length[frames_loaded-1] + 1;
                    store[words_loaded] = {flag[0], word};
                    words_loaded = words_loaded + 1;
                end
            end
            $fclose(file);
        end
    endtask

    function automatic [15:0] frame_word(input integer frame, input integer index);
        frame_word = store[frame_first[frame] + index][15:0];
    endfunction

    // =======================================================================
    // Bit engine
    // =======================================================================
    // One slot is one bit time on every lane: {frame, lane 3 .. lane 0}.
    //
    // With LAUNCH_ON_EDGE set, a bit is launched by a nonblocking assignment
    // in the time step of a clock edge and taken by the next edge, and
    // clock_phase is not used. The models have no delays, so the receiver
    // still sees each bit stable for a whole bit time, and a long run needs
    // half the time steps.
    reg [4:0] slots [$];
    integer   pending = 0;
    reg       running = 1'b1;
    reg       stop_request = 1'b0;
    real      next_time;
    real      bit_time;
    integer   sent_slots = 0;

    function automatic real current_bit_time();
        real drifted;
        begin
            drifted = ppm + drift_ppm_per_ms * $realtime / 1.0e6;
            current_bit_time = 2.5 / (1.0 + drifted * 1.0e-6);
        end
    endfunction

    initial begin : engine
        reg [4:0] slot;
        lin_clk   = 1'b0;
        lin_frame = 1'b0;
        lin_data  = 4'd0;
        next_time = 1.0;
        forever begin
            if (!running) begin
                lin_clk   = 1'b0;
                lin_frame = 1'b0;
                lin_data  = 4'd0;
                wait (running);
                next_time = $realtime;
            end

            // Data changes at the bit boundary
            bit_time = current_bit_time();
            if (next_time - $realtime >= 0.0005)
                #(next_time - $realtime);
            if (slots.size() > 0)
                slot = slots.pop_front();
            else
                slot = 5'd0;
            pending = slots.size();
            sent_slots = sent_slots + 1;

            if (LAUNCH_ON_EDGE != 0) begin
                lin_clk    = ~lin_clk;
                lin_frame <= slot[4];
                lin_data  <= slot[3:0];
            end else begin
                lin_frame = slot[4];
                lin_data  = slot[3:0];

                // Clock edge in the middle of the bit
                if (next_time + bit_time / 2.0 + clock_phase - $realtime >= 0.0005)
                    #(next_time + bit_time / 2.0 + clock_phase - $realtime);
                lin_clk = ~lin_clk;
            end
            next_time = next_time + bit_time;

            if (stop_request) begin
                if (next_time - $realtime >= 0.0005)
                    #(next_time - $realtime);
                stop_request = 1'b0;
                running = 1'b0;
            end
        end
    end

    // =======================================================================
    // Sending
    // =======================================================================
    task automatic push_word(input [15:0] word, input frame);
        integer bit_index;
        begin
            for (bit_index = 3; bit_index >= 0; bit_index = bit_index - 1)
                slots.push_back({frame, word[12+bit_index], word[8+bit_index], word[4+bit_index], word[bit_index]});
            pending = slots.size();
        end
    endtask

    task automatic drain();
        wait (pending == 0);
    endtask

    task automatic idle_bits(input integer count);
        integer i;
        begin
            for (i = 0; i < count; i = i + 1)
                slots.push_back(5'd0);
            pending = slots.size();
            drain();
        end
    endtask

    task automatic idle_words(input integer count);
        idle_bits(4 * count);
    endtask

    function automatic string header_text(input integer frame);
        header_text = $sformatf("%0d %0d %0d", frame_word(frame, 2), frame_word(frame, 3), frame_word(frame, 4));
    endfunction

    task automatic note(input string text);
        if (log_file != 0)
            $fdisplay(log_file, "%0.3f %s", $realtime, text);
    endtask

    // A frame as loaded. flip_word >= 0 inverts bit flip_bit of that word
    // after the CRC was computed, so the receiver must drop the frame. The
    // log tags other frames with frame_tag, which the testbench sets to say
    // whether the engine must place the line.
    task automatic send_frame(input integer frame, input integer flip_word, input integer flip_bit);
        integer i;
        reg [15:0] word;
        begin
            if (frame < 0 || frame >= frames_loaded)
                $fatal(1, "lin_source: no frame %0d", frame);
            for (i = 0; i < frame_length[frame]; i = i + 1) begin
                word = frame_word(frame, i);
                if (i == flip_word)
                    word[flip_bit] = ~word[flip_bit];
                push_word(word, i == 0);
            end
            if (flip_word >= 0)
                note($sformatf("sent %s corrupt", header_text(frame)));
            else
                note($sformatf("sent %s %s", header_text(frame), frame_tag));
            drain();
        end
    endtask

    // The clock stops after `words` words of the frame, for stop_ns, then
    // runs again with the lanes low.
    task automatic send_frame_cut(input integer frame, input integer words, input real stop_ns);
        integer i;
        begin
            for (i = 0; i < words && i < frame_length[frame]; i = i + 1)
                push_word(frame_word(frame, i), i == 0);
            drain();
            note($sformatf("sent %s cut", header_text(frame)));
            stop_clock(stop_ns);
        end
    endtask

    task automatic stop_clock(input real stop_ns);
        begin
            stop_request = 1'b1;
            wait (!running);
            note($sformatf("clock stop %0.3f", stop_ns));
            #(stop_ns);
            running = 1'b1;
            note("clock start");
        end
    endtask

    // A random number of idle bits, 0 to 3, moves every later word against
    // the receiver's word boundary.
    task automatic random_offset(input integer seed);
        integer offset;
        begin
            offset = $urandom(seed) % 4;
            note($sformatf("bit offset %0d", offset));
            idle_bits(offset);
        end
    endtask

endmodule

`default_nettype wire
