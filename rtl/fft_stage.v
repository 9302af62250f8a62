// ---------------------------------------------------------------------------
// fft_stage.v : one radix-2^2 stage pair with its twiddle
// ---------------------------------------------------------------------------
`default_nettype none

module fft_stage #(
    parameter LOG2N        = 12,
    parameter STAGE        = 0,
    parameter INVERSE      = 0,
    // The sample on x in cycle t has line position position + 1 - LAG
    parameter LAG          = 0,
    parameter PARITY_FIRST = 0,
    parameter PARITY_LAST  = 0,
    parameter TWIDDLE_DIR  = "build/fft/twiddle"
) (
    input  wire              clk,
    input  wire              enable_rst,
    input  wire [2:0]        en_ahead,
    // Only the position within a block of 4 * QUARTER is used
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [LOG2N-1:0]  position,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [17:0]       x_re,
    input  wire [17:0]       x_im,
    output wire [17:0]       y_re,
    output wire [17:0]       y_im,
    output wire [1:0]        parity_out,
    input  wire [1:0]        parity_in,
    // First flags describe the butterfly 1 output, last flags y, each one
    // cycle after their sample
    output wire              first_error,
    output wire              first_saturation,
    output wire              last_error,
    output wire              last_saturation,
    output wire              table_corrected,
    output wire              table_uncorrectable
);

    localparam QUARTER      = (1 << LOG2N) >> (2 * STAGE + 2);
    localparam QUARTER_BITS = $clog2(QUARTER);
    localparam BLOCK_BITS   = QUARTER_BITS + 2;
    localparam TWIDDLE      = QUARTER > 1;
    localparam ROM_BLOCK    = QUARTER >= 256;

    // =======================================================================
    // Enables
    // =======================================================================
    // The advance arrives one cycle early as three copies and each group
    // registers its own voted copy, so no enable net spreads beyond its group
    wire en_first;
    wire en_line;
    wire en_last;

    fft_tmr #(.INPUTS(3)) u_en_first (.clk(clk), .rst(enable_rst), .en(1'b1), .d(en_ahead), .q(en_first));
    fft_tmr #(.INPUTS(3)) u_en_last  (.clk(clk), .rst(enable_rst), .en(1'b1), .d(en_ahead), .q(en_last));

    // Butterfly 1 of the last pair has no delay line. Its enable register
    // is left out, because copies that vote inside themselves are kept by
    // synthesis even when nothing reads them.
    generate
        if (QUARTER > 1) begin : g_line
            fft_tmr #(.INPUTS(3)) u_en_line (
                .clk(clk), .rst(enable_rst), .en(1'b1), .d(en_ahead), .q(en_line)
            );
        end else begin : g_no_line
            assign en_line = en_first;
        end
    endgenerate

    // =======================================================================
    // Block position
    // =======================================================================
    // ahead(t) is the position of the sample on x four cycles later. The
    // twiddle exponent is formed from it seven cycles ahead of the multiplier
    // input, whose position is ahead + QUARTER.
    localparam integer AHEAD_OFFSET = 6 - LAG;

    reg [BLOCK_BITS-1:0] ahead;
    reg [1:0]            quarter_delay [1:6];

    always @(posedge clk)
        if (en_first) begin
            ahead            <= position[BLOCK_BITS-1:0] + AHEAD_OFFSET[BLOCK_BITS-1:0];
            quarter_delay[1] <= ahead[BLOCK_BITS-1 -: 2];
            quarter_delay[2] <= quarter_delay[1];
            quarter_delay[3] <= quarter_delay[2];
            quarter_delay[4] <= quarter_delay[3];
            quarter_delay[5] <= quarter_delay[4];
            quarter_delay[6] <= quarter_delay[5];
        end

    wire second_half_first = quarter_delay[4][1];
    wire rotate            = quarter_delay[5] == 2'b01;
    wire second_half_last  = quarter_delay[6][0];

    // =======================================================================
    // Butterfly 1 and trivial rotation
    // =======================================================================
    wire [17:0] first_re;
    wire [17:0] first_im;
    wire        first_bf_saturation;

    fft_butterfly #(
        .DELAY(2 * QUARTER), .PARITY(PARITY_FIRST), .TIME_BITS(BLOCK_BITS)
    ) u_first (
        .clk(clk), .en(en_first), .en_line(en_line), .time_base(ahead),
        .second_half(second_half_first),
        .x_re(x_re), .x_im(x_im), .y_re(first_re), .y_im(first_im),
        .parity_out(parity_out[0]), .parity_in(parity_in[0]),
        .error(first_error), .saturation(first_bf_saturation)
    );

    // A butterfly 1 difference reaches -131,072 when a tie of -131,071.5
    // rounds to even, so the negation is clamped.
    function [17:0] negate(input [17:0] value);
        negate = value == 18'h20000 ? 18'h1FFFF : 18'd0 - value;
    endfunction

    reg        rotation_saturation;
    reg [17:0] rotated_re;
    reg [17:0] rotated_im;

    // Both flags belong to the sample that left butterfly 1 a cycle earlier.
    // Rotated samples are never the first or last of a line, so the flag
    // stays with its line.
    assign first_saturation = first_bf_saturation | rotation_saturation;

    always @(posedge clk)
        if (en_last) begin
            rotation_saturation <= rotate & (INVERSE ? first_im == 18'h20000
                                                     : first_re == 18'h20000);
            if (!rotate) begin
                rotated_re <= first_re;
                rotated_im <= first_im;
            end else if (INVERSE) begin
                rotated_re <= negate(first_im);
                rotated_im <= first_re;
            end else begin
                rotated_re <= first_im;
                rotated_im <= negate(first_re);
            end
        end

    // =======================================================================
    // Butterfly 2
    // =======================================================================
    wire [17:0] last_re;
    wire [17:0] last_im;
    wire        last_bf_error;
    wire        last_bf_saturation;

    fft_butterfly #(
        .DELAY(QUARTER), .PARITY(PARITY_LAST), .TIME_BITS(BLOCK_BITS)
    ) u_last (
        .clk(clk), .en(en_last), .en_line(en_last), .time_base(ahead),
        .second_half(second_half_last),
        .x_re(rotated_re), .x_im(rotated_im), .y_re(last_re), .y_im(last_im),
        .parity_out(parity_out[1]), .parity_in(parity_in[1]),
        .error(last_bf_error), .saturation(last_bf_saturation)
    );

    // =======================================================================
    // Twiddle
    // =======================================================================
    generate
        if (TWIDDLE) begin : g_twiddle
            localparam integer THOUSANDS = 48 + QUARTER / 1000 % 10;
            localparam integer HUNDREDS  = 48 + QUARTER / 100 % 10;
            localparam integer TENS      = 48 + QUARTER / 10 % 10;
            localparam integer UNITS     = 48 + QUARTER % 10;

            wire en_twiddle;
            wire en_multiply;

            fft_tmr #(.INPUTS(3)) u_en_twiddle (
                .clk(clk), .rst(enable_rst), .en(1'b1), .d(en_ahead), .q(en_twiddle)
            );

            fft_tmr #(.INPUTS(3)) u_en_multiply (
                .clk(clk), .rst(enable_rst), .en(1'b1), .d(en_ahead), .q(en_multiply)
            );

            // Exponent m * n with m = 0, 2, 1, 3 by quarter of the block
            wire [1:0]              quarter = ahead[BLOCK_BITS-1 -: 2] + 2'd1;
            wire [QUARTER_BITS-1:0] index   = ahead[QUARTER_BITS-1:0];
            wire [BLOCK_BITS-1:0]   single  = {2'b00, index};
            wire [BLOCK_BITS-1:0]   double  = {1'b0, index, 1'b0};
            reg  [BLOCK_BITS-1:0]   exponent;

            always @(posedge clk)
                if (en_twiddle)
                    case (quarter)
                        2'd0:    exponent <= {BLOCK_BITS{1'b0}};
                        2'd1:    exponent <= double;
                        2'd2:    exponent <= single;
                        default: exponent <= single + double;
                    endcase

            wire signed [17:0] coefficient_re;
            wire signed [17:0] coefficient_im;
            wire               corrected;
            wire               uncorrectable;

            twiddle_rom #(
                .QUARTER(QUARTER), .INVERSE(INVERSE), .BLOCK(ROM_BLOCK),
                .TABLE_FILE({TWIDDLE_DIR, "/twiddle_q", THOUSANDS[7:0], HUNDREDS[7:0], TENS[7:0], UNITS[7:0], ".hex"})
            ) u_rom (
                .clk(clk), .en(en_twiddle), .exponent(exponent),
                .coefficient_re(coefficient_re), .coefficient_im(coefficient_im),
                .corrected(corrected), .uncorrectable(uncorrectable)
            );

            wire signed [17:0] product_re;
            wire signed [17:0] product_im;
            wire               product_saturation;

            fft_twiddle_mult u_mult (
                .clk(clk), .en(en_multiply),
                .x_re(last_re), .x_im(last_im),
                .c_re(coefficient_re), .c_im(coefficient_im),
                .y_re(product_re), .y_im(product_im), .saturation(product_saturation)
            );

            // Butterfly flags wait out the multiplier, table flags the
            // multiplier and one cycle more
            reg [2:0] butterfly_error_delay;
            reg [2:0] butterfly_saturation_delay;
            reg [3:0] table_error_delay;

            always @(posedge clk)
                if (en_multiply) begin
                    butterfly_error_delay      <= {butterfly_error_delay[1:0], last_bf_error};
                    butterfly_saturation_delay <= {butterfly_saturation_delay[1:0], last_bf_saturation};
                    table_error_delay          <= {table_error_delay[2:0], uncorrectable};
                end

            assign y_re                = product_re;
            assign y_im                = product_im;
            assign last_error          = butterfly_error_delay[2] | table_error_delay[3];
            assign last_saturation     = butterfly_saturation_delay[2] | product_saturation;
            assign table_corrected     = corrected;
            assign table_uncorrectable = uncorrectable;
        end else begin : g_plain
            assign y_re                = last_re;
            assign y_im                = last_im;
            assign last_error          = last_bf_error;
            assign last_saturation     = last_bf_saturation;
            assign table_corrected     = 1'b0;
            assign table_uncorrectable = 1'b0;
        end
    endgenerate

endmodule

`default_nettype wire
