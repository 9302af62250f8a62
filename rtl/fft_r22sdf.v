// ---------------------------------------------------------------------------
// fft_r22sdf.v : streaming radix-2^2 transform, bins in bit-reversed order
// ---------------------------------------------------------------------------
`default_nettype none

module fft_r22sdf #(
    parameter LOG2N       = 12,
    parameter INVERSE     = 0,
    parameter TWIDDLE_DIR = "build/fft/twiddle"
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        enable_rst,
    input  wire [2:0]  en_ahead,
    input  wire        in_valid,
    input  wire        in_sol,
    input  wire [17:0] in_re,
    input  wire [17:0] in_im,
    output wire        out_valid,
    output wire        out_sol,
    output wire [17:0] out_re,
    output wire [17:0] out_im,
    output wire        out_error,
    output wire        out_saturation,
    output wire        table_corrected,
    output wire        table_error
);

    localparam SIZE    = 1 << LOG2N;
    localparam PAIRS   = LOG2N / 2;
    localparam POINTS  = 2 * PAIRS;
    localparam STREAMS = LOG2N > 8 ? LOG2N - 8 : 0;

    // Enabled cycles from a sample on the input ports to the same line
    // position on the output ports, for the instantiating pass
    /* verilator lint_off UNUSEDPARAM */
    localparam LATENCY = SIZE + 6 * PAIRS + 3;
    /* verilator lint_on UNUSEDPARAM */

    // =======================================================================
    // Lags
    // =======================================================================
    // A point with lag L holds the sample of line position p - L, where p is
    // the position of the input register. A stage pair adds its delays
    // 3 * QUARTER and 6 cycles of pipeline.
    function integer quarter_of(input integer stage);
        quarter_of = SIZE >> (2 * stage + 2);
    endfunction

    // Stage 0 starts INPUT_LAG cycles after the input register. A stage pair
    // forms its controls from positions up to six cycles ahead of its input,
    // and this lag keeps them from looking past a realigning in_sol.
    localparam INPUT_LAG = 6;

    function integer stage_lag(input integer stage);
        integer index;
        begin
            stage_lag = INPUT_LAG;
            for (index = 0; index < stage; index = index + 1)
                stage_lag = stage_lag + 6 + 3 * quarter_of(index);
        end
    endfunction

    // The last stage pair has no multiplier and ends 3 cycles earlier
    function integer point_lag(input integer point);
        if (point % 2 == 0)
            point_lag = stage_lag(point / 2) + 1 + 2 * quarter_of(point / 2);
        else if (point == POINTS - 1)
            point_lag = stage_lag(point / 2) + 6;
        else
            point_lag = stage_lag(point / 2 + 1);
    endfunction

    // Butterfly delay lines of 256 and more keep parity in the shared store,
    // the one of 128 in a register chain, shorter ones beside the data.
    function integer parity_mode(input integer delay);
        parity_mode = delay >= 256 ? 1 : delay >= 128 ? 2 : 0;
    endfunction



    // =======================================================================
    // Enables
    // =======================================================================
    // The advance arrives one cycle early as three unvoted copies. The input
    // delay, the position with the line flags, the parity store and every
    // stage pair register their own enable from it, and every copy of these
    // registers votes the three itself. The enables are reset with the
    // block, not with the pipeline, so they keep following the advance while
    // an abandoned line is cleared.
    wire en_input;
    wire en_position;
    wire en_store;

    fft_tmr #(.INPUTS(3)) u_en_input    (.clk(clk), .rst(enable_rst), .en(1'b1), .d(en_ahead), .q(en_input));
    fft_tmr #(.INPUTS(3)) u_en_position (.clk(clk), .rst(enable_rst), .en(1'b1), .d(en_ahead), .q(en_position));
    fft_tmr #(.INPUTS(3)) u_en_store    (.clk(clk), .rst(enable_rst), .en(1'b1), .d(en_ahead), .q(en_store));

    // =======================================================================
    // Input and position
    // =======================================================================
    reg  [35:0]      input_delay [0:INPUT_LAG];
    wire [LOG2N-1:0] input_position;
    wire             input_valid;
    wire [LOG2N-1:0] position;

    integer step;
    always @(posedge clk)
        if (en_input) begin
            input_delay[0] <= {in_im, in_re};
            for (step = 1; step <= INPUT_LAG; step = step + 1)
                input_delay[step] <= input_delay[step - 1];
        end

    // Every stage pair takes its own voted copy of the position, and the
    // parity store and the line flags share this one
    fft_tmr #(.WIDTH(LOG2N)) u_position_copy (
        .clk(clk), .rst(rst), .en(en_position), .d(input_position), .q(position)
    );

    fft_position #(.LOG2N(LOG2N)) u_position (
        .clk(clk), .rst(rst), .en(en_position), .in_valid(in_valid), .in_sol(in_sol),
        .position(input_position), .line_valid(input_valid)
    );

    // =======================================================================
    // Stage pairs
    // =======================================================================
    wire [17:0]         stage_re [0:PAIRS];
    wire [17:0]         stage_im [0:PAIRS];
    wire [POINTS-1:0]   point_error;
    wire [POINTS-1:0]   point_saturation;
    wire [PAIRS-1:0]    stage_corrected;
    wire [PAIRS-1:0]    stage_uncorrectable;
    // Parity of delay lines below 256 stays in the delay line
    /* verilator lint_off UNUSEDSIGNAL */
    wire [2*PAIRS-1:0]  parity_to_store;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [2*PAIRS-1:0]  parity_from_store;

    assign stage_re[0] = input_delay[INPUT_LAG][17:0];
    assign stage_im[0] = input_delay[INPUT_LAG][35:18];

    genvar stage;
    generate
        for (stage = 0; stage < PAIRS; stage = stage + 1) begin : g_stage
            wire [LOG2N-1:0] stage_position;

            fft_tmr #(.WIDTH(LOG2N)) u_position_copy (
                .clk(clk), .rst(rst), .en(en_position), .d(input_position), .q(stage_position)
            );

            fft_stage #(
                .LOG2N(LOG2N), .STAGE(stage), .INVERSE(INVERSE), .LAG(stage_lag(stage)),
                .PARITY_FIRST(parity_mode(2 * quarter_of(stage))),
                .PARITY_LAST(parity_mode(quarter_of(stage))),
                .TWIDDLE_DIR(TWIDDLE_DIR)
            ) u_stage (
                .clk(clk), .enable_rst(enable_rst), .en_ahead(en_ahead), .position(stage_position),
                .x_re(stage_re[stage]), .x_im(stage_im[stage]),
                .y_re(stage_re[stage + 1]), .y_im(stage_im[stage + 1]),
                .parity_out(parity_to_store[2 * stage +: 2]),
                .parity_in(parity_from_store[2 * stage +: 2]),
                .first_error(point_error[2 * stage]),
                .first_saturation(point_saturation[2 * stage]),
                .last_error(point_error[2 * stage + 1]),
                .last_saturation(point_saturation[2 * stage + 1]),
                .table_corrected(stage_corrected[stage]),
                .table_uncorrectable(stage_uncorrectable[stage])
            );
        end

        if (STREAMS > 0) begin : g_store
            fft_parity_store #(
                .LOG2N(LOG2N), .STREAMS(STREAMS)
            ) u_store (
                .clk(clk), .en(en_store), .position(position),
                .parity_in(parity_to_store[STREAMS-1:0]),
                .parity_out(parity_from_store[STREAMS-1:0])
            );
        end

        if (STREAMS < 2 * PAIRS) begin : g_no_store
            assign parity_from_store[2*PAIRS-1:STREAMS] = {(2 * PAIRS - STREAMS){1'b0}};
        end
    endgenerate

    // =======================================================================
    // Line flags
    // =======================================================================
    // Every point carries the valid bit of the line it holds, loaded one
    // cycle before the line's first sample arrives, and collects the error
    // and saturation flags of that line. At the next line start the flags are
    // handed to the following point, which is still inside the same line.
    wire [POINTS:0]   valid_chain;
    wire [POINTS-1:0] line_start;
    wire [1:0]        handover [0:POINTS];

    assign valid_chain[0] = input_valid;
    assign handover[0]    = 2'b00;

    genvar point;
    generate
        for (point = 0; point < POINTS; point = point + 1) begin : g_point
            localparam integer BEFORE_START = point_lag(point) - 2;

            wire arriving = position == BEFORE_START[LOG2N-1:0];
            reg  start;
            reg  valid_before;
            reg  [1:0] collected;

            fft_tmr u_valid (
                .clk(clk), .rst(rst), .en(en_position),
                .d(arriving ? valid_chain[point] : valid_chain[point + 1]),
                .q(valid_chain[point + 1])
            );

            wire [1:0] flags = {point_saturation[point], point_error[point]};

            always @(posedge clk or posedge rst)
                if (rst) begin
                    start        <= 1'b0;
                    valid_before <= 1'b0;
                    collected    <= 2'b00;
                end else if (en_position) begin
                    start        <= arriving;
                    valid_before <= valid_chain[point + 1];
                    collected    <= start ? handover[point] : collected | flags | handover[point];
                end

            assign line_start[point]  = start;
            assign handover[point + 1] = start ? (collected | flags) & {2{valid_before}} : 2'b00;
        end
    endgenerate

    // =======================================================================
    // Output
    // =======================================================================
    assign out_re         = stage_re[PAIRS];
    assign out_im         = stage_im[PAIRS];
    assign out_valid      = valid_chain[POINTS];
    assign out_sol        = valid_chain[POINTS] & line_start[POINTS-1];
    assign out_error      = handover[POINTS][0];
    assign out_saturation = handover[POINTS][1];
    assign table_corrected = en_position & (|stage_corrected);
    assign table_error     = en_position & (|stage_uncorrectable);

endmodule

`default_nettype wire
