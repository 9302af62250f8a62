// ---------------------------------------------------------------------------
// core_reader.v : pass input queue, exponent look-up and alignment
// ---------------------------------------------------------------------------
`default_nettype none

module core_reader #(
    parameter LOG2N = 12
) (
    input  wire                    clk,
    input  wire                    rst,
    input  wire                    enable_rst,
    input  wire                    en_ahead,
    input  wire                    clear,
    input  wire                    accept,
    input  wire                    feeding,
    input  wire                    align_enable,
    input  wire signed [7:0]       top_exponent,

    input  wire                    stream_valid,
    input  wire                    stream_sol,
    input  wire [11:0]             stream_line,
    input  wire [15:0]             stream_re,
    input  wire [15:0]             stream_im,
    input  wire                    stream_missing,
    input  wire                    stream_parity_error,
    output wire                    stream_take,

    output wire                    exponent_enable,
    output wire [LOG2N-1:0]        exponent_address,
    input  wire signed [7:0]       exponent,
    input  wire                    exponent_error,

    output wire [2:0]              queue_count,
    output wire                    last_pop,

    output reg                     out_valid,
    output reg                     out_sol,
    output reg  [17:0]             out_re,
    output reg  [17:0]             out_im,

    output wire                    tag_push,
    output wire [LOG2N-1:0]        tag_line,
    output wire                    tag_error
);

    localparam N     = 1 << LOG2N;
    localparam COUNT = 2 * LOG2N + 1;
    localparam ENTRY = 1 + LOG2N + 32 + 2;

    localparam [COUNT-1:0] LAST_SAMPLE = N * N - 1;
    localparam [LOG2N:0]   ALL_LINES   = N;

    // =======================================================================
    // Enables
    // =======================================================================
    // The queue control pops on an enable of its own, so the vote that
    // drives the sample stages is not placed between its counters
    wire en_queue;
    wire en_pop;
    wire en_align;

    fft_tmr u_en_queue (.clk(clk), .rst(enable_rst), .en(1'b1), .d(en_ahead), .q(en_queue));
    fft_tmr u_en_pop   (.clk(clk), .rst(enable_rst), .en(1'b1), .d(en_ahead), .q(en_pop));
    fft_tmr u_en_align (.clk(clk), .rst(enable_rst), .en(1'b1), .d(en_ahead), .q(en_align));

    // =======================================================================
    // Queue control, triplicated
    // =======================================================================
    // The pass advance is decided two cycles ahead from the registered count,
    // so a sample must be in the queue a cycle before that decision. The
    // queue decouples the take of the read side from it.
    wire [1:0]       head;
    wire [1:0]       tail;
    wire [2:0]       count;
    wire [LOG2N:0]   lines_taken;
    wire [COUNT-1:0] popped;
    wire             taken_all;
    wire             at_last;

    wire pop  = en_pop & feeding;
    wire room = ~count[2];

    // The end of the pass is kept as two flags, so no counter compare sits
    // in front of the advance
    assign stream_take = accept & stream_valid & room & ~(stream_sol & taken_all);
    assign queue_count = count;
    assign last_pop    = pop & at_last;

    wire [1:0]       head_next  = clear ? 2'd0 : head + {1'b0, pop};
    wire [1:0]       tail_next  = clear ? 2'd0 : tail + {1'b0, stream_take};
    wire [2:0]       count_next = clear ? 3'd0 : count + {2'b00, stream_take} - {2'b00, pop};
    // The increments are formed from the registers alone, and the take or
    // the pop only picks between them
    wire [LOG2N:0]   taken_more = lines_taken + 1'b1;
    wire [LOG2N:0]   taken_next = clear ? {(LOG2N + 1){1'b0}} :
                                  (stream_take & stream_sol) ? taken_more : lines_taken;
    wire [COUNT-1:0] popped_more = popped + 1'b1;
    wire [COUNT-1:0] popped_next = clear ? {COUNT{1'b0}} : pop ? popped_more : popped;

    // The flags compare the counters as they are, beside the increments
    wire all_next  = ~clear & (taken_all | (stream_take & stream_sol & (lines_taken == ALL_LINES - 1'b1)));
    wire last_next = ~clear & (pop ? popped == LAST_SAMPLE - 1'b1 : at_last);

    fft_tmr #(.WIDTH(9 + LOG2N + 1 + COUNT)) u_control (
        .clk(clk), .rst(rst), .en(1'b1),
        .d({head_next, tail_next, count_next, taken_next, popped_next, all_next, last_next}),
        .q({head, tail, count, lines_taken, popped, taken_all, at_last})
    );

    reg [ENTRY-1:0] entries [0:3];

    always @(posedge clk)
        if (stream_take)
            entries[tail] <= {stream_sol, stream_line[LOG2N-1:0], stream_im, stream_re,
                              stream_missing, stream_parity_error};

    wire [ENTRY-1:0] entry = entries[head];

    wire             entry_sol     = entry[ENTRY-1];
    wire [LOG2N-1:0] entry_line    = entry[ENTRY-2 -: LOG2N];
    wire [31:0]      entry_sample  = entry[33:2];
    wire             entry_missing = entry[1];
    wire             entry_parity  = entry[0];

    // =======================================================================
    // Position and exponent look-up
    // =======================================================================
    // The position marks the line ends that push the line tags, so it is
    // triplicated with the queue
    wire [LOG2N-1:0] position;
    wire [LOG2N-1:0] position_now = entry_sol ? {LOG2N{1'b0}} : position + 1'b1;

    fft_tmr #(.WIDTH(LOG2N)) u_position (
        .clk(clk), .rst(rst), .en(1'b1), .d(pop ? position_now : position), .q(position)
    );

    assign exponent_enable  = en_queue & align_enable;
    assign exponent_address = position_now;

    // =======================================================================
    // Sample delay to the exponent
    // =======================================================================
    // Stage s holds the sample popped s + 1 enabled cycles earlier; the
    // exponent of the stage 3 sample arrives with it. A stage load is a pop
    // whenever the queue feeds, because en_pop and en_queue hold the same
    // value, so the valid bit takes feeding and no vote of en_pop.
    localparam FIELDS = 3 + LOG2N + 32 + 1;

    reg  [FIELDS-1:0] stage [0:3];
    wire [31:0]       kept = entry_missing ? 32'd0 : entry_sample;

    integer index;

    always @(posedge clk or posedge rst)
        if (rst) begin
            for (index = 0; index < 4; index = index + 1)
                stage[index] <= {FIELDS{1'b0}};
        end else if (en_queue) begin
            stage[0] <= {feeding, entry_sol, position_now == N - 1, entry_line, kept, entry_parity};
            for (index = 1; index < 4; index = index + 1)
                stage[index] <= stage[index - 1];
        end

    wire [FIELDS-1:0] late        = stage[3];
    wire              late_valid  = late[FIELDS-1];
    wire              late_sol    = late[FIELDS-2];
    wire              late_last   = late[FIELDS-3];
    wire [LOG2N-1:0]  late_line   = late[FIELDS-4 -: LOG2N];
    wire [31:0]       late_sample = late[32:1];
    wire              late_error  = late[0] | (align_enable & exponent_error);

    // Shift E - e, clamped at 16 because 16 already gives zero
    wire signed [8:0] difference = {top_exponent[7], top_exponent} - {exponent[7], exponent};
    wire        [4:0] distance   = ~align_enable ? 5'd0 :
                                   difference[8] ? 5'd0 :
                                   difference > 9'sd16 ? 5'd16 : difference[4:0];

    // =======================================================================
    // Alignment
    // =======================================================================
    reg              shift_valid;
    reg              shift_sol;
    reg              shift_last;
    reg              shift_error;
    reg  [LOG2N-1:0] shift_line;
    reg  [31:0]      shift_sample;
    reg  [4:0]       shift_distance;

    always @(posedge clk or posedge rst)
        if (rst)
            shift_valid <= 1'b0;
        else if (en_align)
            shift_valid <= late_valid;

    always @(posedge clk)
        if (en_align) begin
            shift_sol      <= late_sol;
            shift_last     <= late_last;
            shift_error    <= late_error;
            shift_line     <= late_line;
            shift_sample   <= late_sample;
            shift_distance <= distance;
        end

    // rsh(a, d) split as q = a >>> d, half bit r and sticky bits below it.
    // {a, 0} >>> d gives q and r in one shift, and the sticky mask is a
    // thermometer code, so no d - 1 is formed.
    function [17:0] split(input [15:0] value, input [4:0] d);
        reg signed [16:0] widened;
        reg        [15:0] below;
        integer           bit_index;
        begin
            widened = $signed({value, 1'b0}) >>> d;
            for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1)
                below[bit_index] = value[bit_index] & ({27'd0, d} > bit_index + 1);
            if (d == 5'd0)
                split = {value, 2'b00};
            else
                split = {widened, |below};
        end
    endfunction

    reg              round_valid;
    reg              round_sol;
    reg  [17:0]      round_re;
    reg  [17:0]      round_im;
    reg              line_error;
    reg  [LOG2N-1:0] line_index;

    always @(posedge clk or posedge rst)
        if (rst)
            round_valid <= 1'b0;
        else if (en_align)
            round_valid <= shift_valid;

    always @(posedge clk)
        if (en_align) begin
            round_sol <= shift_sol;
            round_re  <= split(shift_sample[15:0], shift_distance);
            round_im  <= split(shift_sample[31:16], shift_distance);
            if (shift_valid) begin
                line_error <= (shift_sol ? 1'b0 : line_error) | shift_error;
                if (shift_sol)
                    line_index <= shift_line;
            end
        end

    assign tag_push  = shift_valid & shift_last;
    assign tag_line  = shift_sol ? shift_line : line_index;
    assign tag_error = (shift_sol ? 1'b0 : line_error) | shift_error;

    function [17:0] finish(input [17:0] parts);
        reg [15:0] quotient;
        reg        up;
        begin
            quotient = parts[17:2];
            up       = parts[1] & (parts[0] | quotient[0]);
            finish   = {quotient + {15'd0, up}, 2'b00};
        end
    endfunction

    always @(posedge clk or posedge rst)
        if (rst) begin
            out_valid <= 1'b0;
            out_sol   <= 1'b0;
        end else if (en_align) begin
            out_valid <= round_valid;
            out_sol   <= round_valid & round_sol;
        end

    always @(posedge clk)
        if (en_align) begin
            out_re <= finish(round_re);
            out_im <= finish(round_im);
        end

endmodule

`default_nettype wire
