// ---------------------------------------------------------------------------
// fft_butterfly.v : single-delay-feedback radix-2 butterfly with half
// ---------------------------------------------------------------------------
`default_nettype none

module fft_butterfly #(
    parameter DELAY     = 2048,
    parameter PARITY    = 0,
    parameter TIME_BITS = 12
) (
    input  wire                 clk,
    input  wire                 en,
    // Delay line enable, equal to en in every cycle but registered on its
    // own, address time base and stored parity, unused by short delays
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire                 en_line,
    input  wire [TIME_BITS-1:0] time_base,
    input  wire                 parity_in,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire                 second_half,
    input  wire [17:0]          x_re,
    input  wire [17:0]          x_im,
    output reg  [17:0]          y_re,
    output reg  [17:0]          y_im,
    output wire                 parity_out,
    // Both flags belong to the sample that was on y one cycle earlier
    output reg                  error,
    output reg                  saturation
);

    // Loop of DELAY cycles: output register, feedback register, delay line
    localparam LINE    = DELAY >= 2 ? DELAY - 2 : 0;
    localparam STORAGE = LINE >= 126 ? 2 : LINE >= 14 ? 1 : 0;

    // half(a + b) with ties to even is floor((s + (s0 & s1)) / 2) for the
    // sum s. Both low bits of s come from the low bits of a and b, so the
    // correction is the carry-in of the one adder. They are also returned
    // for the difference.
    // Bit 0 of the total is the half that the shift drops
    /* verilator lint_off UNUSEDSIGNAL */
    function [19:0] half_sum(input [17:0] a, input [17:0] b);
        reg [18:0] total;
        reg        low0;
        reg        low1;
        begin
            low0     = a[0] ^ b[0];
            low1     = a[1] ^ b[1] ^ (a[0] & b[0]);
            total    = {a[17], a} + {b[17], b} + {18'd0, low0 & low1};
            half_sum = {low1, low0, total[18:1]};
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // half(a - x) from y = half(a + x) and the low bits of a + x. The sum
    // and the difference differ by 2x, so bit 0 agrees and bit 1 differs by
    // bit 0 of x, and y - x needs a tie correction of -1, 0 or +1. As
    // y + ~x + carry, +1 is a carry of one with bit 0 of ~x set, which is
    // clear whenever that case arises. Clamped at 131,071.
    function [18:0] half_difference(input [17:0] half_total, input [1:0] low,
                                    input [17:0] x);
        reg        plus;
        reg        minus;
        reg [18:0] value;
        reg        over;
        begin
            plus  = low[0] & ~low[1] & x[0];
            minus = low[0] & low[1] & x[0];
            value = {half_total[17], half_total} + {~x[17], ~x[17:1], ~x[0] | plus}
                  + {18'd0, ~minus};
            over  = ~value[18] & value[17];
            half_difference = {over, over ? 18'h1FFFF : value[17:0]};
        end
    endfunction

    reg [17:0] x_re_1;
    reg [17:0] x_im_1;

    generate
        if (DELAY >= 2) begin : g_feedback
            wire [17:0] a_re;
            wire [17:0] a_im;
            reg  [17:0] feedback_re;
            reg  [17:0] feedback_im;
            reg         second_half_1;

            wire [17:0] b_re = second_half ? x_re : a_re;
            wire [17:0] b_im = second_half ? x_im : a_im;

            reg [1:0] low_re;
            reg [1:0] low_im;

            always @(posedge clk)
                if (en) begin
                    {low_re, y_re} <= half_sum(a_re, b_re);
                    {low_im, y_im} <= half_sum(a_im, b_im);
                    x_re_1        <= x_re;
                    x_im_1        <= x_im;
                    second_half_1 <= second_half;
                end

            wire [18:0] difference_re = half_difference(y_re, low_re, x_re_1);
            wire [18:0] difference_im = half_difference(y_im, low_im, x_im_1);

            always @(posedge clk)
                if (en) begin
                    feedback_re <= second_half_1 ? difference_re[17:0] : x_re_1;
                    feedback_im <= second_half_1 ? difference_im[17:0] : x_im_1;
                    saturation  <= second_half_1 & (difference_re[18] | difference_im[18]);
                end

            // ===============================================================
            // Delay line
            // ===============================================================
            if (LINE == 0) begin : g_direct
                assign a_re       = feedback_re;
                assign a_im       = feedback_im;
                assign parity_out = 1'b0;

                always @(posedge clk)
                    if (en)
                        error <= 1'b0;
            end else begin : g_line
                wire line_error;

                fft_delay #(
                    .DEPTH(LINE), .STORAGE(STORAGE), .PARITY(PARITY), .TIME_BITS(TIME_BITS)
                ) u_line (
                    .clk(clk), .en(en_line), .time_base(time_base),
                    .din({feedback_im, feedback_re}), .dout({a_im, a_re}),
                    .parity_out(parity_out), .parity_in(parity_in), .error(line_error)
                );

                always @(posedge clk)
                    if (en)
                        error <= line_error;
            end
        end else begin : g_pair
            // One-sample delay: the stored sample is the previous input, and
            // the difference of a pair is formed from the registered sum one
            // cycle later and sent straight to the output.
            reg       saturation_1;
            reg [1:0] low_re;
            reg [1:0] low_im;

            wire [19:0] sum_re = half_sum(x_re_1, x_re);
            wire [19:0] sum_im = half_sum(x_im_1, x_im);

            wire [18:0] difference_re = half_difference(y_re, low_re, x_re_1);
            wire [18:0] difference_im = half_difference(y_im, low_im, x_im_1);

            always @(posedge clk)
                if (en) begin
                    y_re         <= second_half ? sum_re[17:0] : difference_re[17:0];
                    y_im         <= second_half ? sum_im[17:0] : difference_im[17:0];
                    low_re       <= sum_re[19:18];
                    low_im       <= sum_im[19:18];
                    x_re_1       <= x_re;
                    x_im_1       <= x_im;
                    saturation_1 <= ~second_half & (difference_re[18] | difference_im[18]);
                    saturation   <= saturation_1;
                    error        <= 1'b0;
                end

            assign parity_out = 1'b0;
        end
    endgenerate

endmodule

`default_nettype wire
