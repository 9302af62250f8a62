// ---------------------------------------------------------------------------
// line_reorder.v : bin-order read-out, line peak and normalization
// ---------------------------------------------------------------------------
`default_nettype none

module line_reorder #(
    parameter LOG2N      = 12,
    parameter TOP_INVERT = 0,
    parameter NORMALIZE  = 1
) (
    input  wire              clk,
    input  wire              rst,
    input  wire              enable_rst,
    input  wire [2:0]        en_ahead,
    input  wire              in_valid,
    input  wire              in_sol,
    input  wire [17:0]       in_re,
    input  wire [17:0]       in_im,
    // Flags of the previous line, with the first sample of a line period
    input  wire              in_error,
    input  wire              in_saturation,
    output wire              out_valid,
    output wire              out_sol,
    output reg  [17:0]       out_re,
    output reg  [17:0]       out_im,
    output reg signed [4:0]  out_shift,
    output reg  [17:0]       out_peak,
    output reg               out_error,
    output reg               out_saturation
);

    localparam SIZE = 1 << LOG2N;

    // Enabled cycles from in_sol to out_sol of the same line
    /* verilator lint_off UNUSEDPARAM */
    localparam LATENCY = SIZE + 8;
    /* verilator lint_on UNUSEDPARAM */

    // =======================================================================
    // Enables
    // =======================================================================
    wire en_write;
    wire en_peak;
    wire en_read;

    fft_tmr #(.INPUTS(3)) u_en_write (.clk(clk), .rst(enable_rst), .en(1'b1), .d(en_ahead), .q(en_write));
    fft_tmr #(.INPUTS(3)) u_en_peak  (.clk(clk), .rst(enable_rst), .en(1'b1), .d(en_ahead), .q(en_peak));
    fft_tmr #(.INPUTS(3)) u_en_read  (.clk(clk), .rst(enable_rst), .en(1'b1), .d(en_ahead), .q(en_read));

    // =======================================================================
    // Write side
    // =======================================================================
    reg  [17:0]      write_re;
    reg  [17:0]      write_im;
    reg  [1:0]       upstream;
    wire [LOG2N-1:0] position;
    wire             write_valid;

    always @(posedge clk)
        if (en_write) begin
            write_re <= in_re;
            write_im <= in_im;
            upstream <= {in_saturation, in_error};
        end

    fft_position #(.LOG2N(LOG2N)) u_position (
        .clk(clk), .rst(rst), .en(en_write), .in_valid(in_valid), .in_sol(in_sol),
        .position(position), .line_valid(write_valid)
    );

    // Line phase m selects the address map A_m; the line written with A_m is
    // read with A_(m+1) while the next line is written into the same words.
    wire       next_start = (in_valid & in_sol) | (position == SIZE - 1);
    wire [1:0] phase;
    wire       read_valid;

    fft_tmr #(.WIDTH(3)) u_phase (
        .clk(clk), .rst(rst), .en(en_write),
        .d(next_start ? {write_valid, phase + 2'd1} : {read_valid, phase}),
        .q({read_valid, phase})
    );

    function [LOG2N-1:0] reverse(input [LOG2N-1:0] value);
        integer bit_index;
        begin
            for (bit_index = 0; bit_index < LOG2N; bit_index = bit_index + 1)
                reverse[bit_index] = value[LOG2N - 1 - bit_index];
        end
    endfunction

    wire [LOG2N-1:0] half_mask = TOP_INVERT ? {phase[1], {(LOG2N - 1){1'b0}}} : {LOG2N{1'b0}};
    wire [LOG2N-1:0] low_mask  = TOP_INVERT ? {{(LOG2N - 1){1'b0}}, phase[1] ^ phase[0]} : {LOG2N{1'b0}};
    wire [LOG2N-1:0] address   = (phase[0] ? reverse(position) : position) ^ half_mask ^ low_mask;

    // =======================================================================
    // Buffer
    // =======================================================================
    // The write trails the read of the same word by one cycle, so a read
    // never meets a write to its own word.
    (* no_rw_check *)
    reg  [36:0]      buffer [0:SIZE-1];
    reg  [36:0]      read_data;
    reg  [LOG2N-1:0] write_address;
    reg  [36:0]      write_data;

    integer word;
    initial
        for (word = 0; word < SIZE; word = word + 1)
            buffer[word] = 37'd0;

    always @(posedge clk)
        if (en_write) begin
            write_address <= address;
            write_data    <= {^{write_im, write_re}, write_im, write_re};
            buffer[write_address] <= write_data;
            read_data <= buffer[address];
        end

    // =======================================================================
    // Line peak
    // =======================================================================
    // max(|I|, |Q|) is tracked as {v, n} with v = x ^ sign and n = sign, whose
    // order is that of v + n = |x|; the one increment is done per line.
    function [17:0] key(input [17:0] value);
        key = {value[16:0] ^ {17{value[17]}}, value[17]};
    endfunction

    reg  [17:0] key_re;
    reg  [17:0] key_im;
    reg  [17:0] key_max;
    reg  [17:0] running;
    reg  [17:0] line_key;
    reg  [17:0] line_peak;
    reg  [1:0]  first_delay;

    wire write_first = position == {LOG2N{1'b0}};

    always @(posedge clk)
        if (en_peak) begin
            key_re      <= key(write_re);
            key_im      <= key(write_im);
            key_max     <= key_re > key_im ? key_re : key_im;
            first_delay <= {first_delay[0], write_first};
            if (first_delay[1] || key_max > running)
                running <= key_max;
            if (first_delay[1])
                line_key <= running;
            line_peak <= {1'b0, line_key[17:1]} + {17'd0, line_key[0]};
        end

    // 15 - floor(log2 peak), 0 for an empty line
    function signed [4:0] norm(input [17:0] peak);
        integer bit_index;
        begin
            norm = 5'sd0;
            for (bit_index = 0; bit_index < 18; bit_index = bit_index + 1)
                if (peak[bit_index])
                    norm = 5'd15 - bit_index[4:0];
        end
    endfunction

    reg signed [4:0] line_shift;

    always @(posedge clk)
        if (en_peak)
            line_shift <= NORMALIZE ? norm(line_peak) : 5'sd0;

    // =======================================================================
    // Read side
    // =======================================================================
    // The sample read in cycle t is held in stage k of the read pipeline in
    // cycle t + k and leaves in t + 7. The shift of a line is valid from
    // t + 5 of its first read.
    reg  [36:0] sample [2:5];
    reg  [6:1]  first;
    reg  [6:3]  error;
    reg  [1:0]  line_flags [1:6];

    integer stage;
    always @(posedge clk)
        if (en_read) begin
            first[1]      <= write_first;
            line_flags[1] <= upstream;
            sample[2]     <= read_data;
            error[3]      <= ^sample[2];
            for (stage = 2; stage <= 6; stage = stage + 1) begin
                first[stage]      <= first[stage - 1];
                line_flags[stage] <= line_flags[stage - 1];
            end
            for (stage = 3; stage <= 5; stage = stage + 1)
                sample[stage] <= sample[stage - 1];
            for (stage = 4; stage <= 6; stage = stage + 1)
                error[stage] <= error[stage - 1];
        end

    // =======================================================================
    // Normalization
    // =======================================================================
    // Ties to even: add 2^(d-1) - 1 plus bit d before the shift by d
    function [18:0] round_term(input [17:0] value, input signed [4:0] shift);
        round_term = {value[17], value}
                   + (shift == -5'sd1 ? {18'd0, value[1]} :
                      shift == -5'sd2 ? {17'd0, 1'b0, 1'b1} + {18'd0, value[2]} : 19'd0);
    endfunction

    function [17:0] apply(input [18:0] value, input signed [4:0] shift);
        case (shift)
            -5'sd1:  apply = value[18:1];
            -5'sd2:  apply = {value[18], value[18:2]};
            default: apply = value[17:0] << shift[3:0];
        endcase
    endfunction

    reg [18:0]       rounded_re;
    reg [18:0]       rounded_im;
    reg signed [4:0] shift_6;
    reg [17:0]       peak_6;
    reg              first_7;

    always @(posedge clk)
        if (en_peak) begin
            rounded_re <= round_term(sample[5][17:0], line_shift);
            rounded_im <= round_term(sample[5][35:18], line_shift);
            shift_6    <= line_shift;
            peak_6     <= line_peak;
            out_re     <= apply(rounded_re, shift_6);
            out_im     <= apply(rounded_im, shift_6);
            first_7    <= first[6];
        end

    // =======================================================================
    // Line results
    // =======================================================================
    // The valid pipeline is triplicated, because a flip would add or drop
    // an output sample and shift the line
    wire [7:1] valid;

    fft_tmr #(.WIDTH(7)) u_valid (
        .clk(clk), .rst(rst), .en(en_read), .d({valid[6:1], read_valid}), .q(valid)
    );

    always @(posedge clk or posedge rst)
        if (rst) begin
            out_shift      <= 5'sd0;
            out_peak       <= 18'd0;
            out_error      <= 1'b0;
            out_saturation <= 1'b0;
        end else if (en_read) begin
            if (first[6]) begin
                out_shift      <= shift_6;
                out_peak       <= peak_6;
                out_error      <= line_flags[6][0] | error[6];
                out_saturation <= line_flags[6][1];
            end else begin
                out_error <= out_error | error[6];
            end
        end

    assign out_valid = valid[7];
    assign out_sol   = valid[7] & first_7;

endmodule

`default_nettype wire
