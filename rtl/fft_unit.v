// ---------------------------------------------------------------------------
// fft_unit.v : streaming transform with reorder buffer
// ---------------------------------------------------------------------------
`default_nettype none

module fft_unit #(
    parameter LOG2N       = 12,
    parameter INVERSE     = 0,
    parameter TOP_INVERT  = 0,
    parameter NORMALIZE   = 1,
    parameter TWIDDLE_DIR = "build/fft/twiddle"
) (
    input  wire              clk,
    input  wire              rst,
    input  wire              enable_rst,
    input  wire [2:0]        en_ahead,
    input  wire              in_valid,
    input  wire              in_sol,
    input  wire [17:0]       in_re,
    input  wire [17:0]       in_im,
    output wire              out_valid,
    output wire              out_sol,
    output wire [17:0]       out_re,
    output wire [17:0]       out_im,
    output wire signed [4:0] out_shift,
    output wire [17:0]       out_peak,
    output wire              out_error,
    output wire              out_saturation,
    output wire              table_corrected,
    output wire              table_error
);

    // Enabled cycles from in_sol to out_sol of the same line
    /* verilator lint_off UNUSEDPARAM */
    localparam LATENCY = 2 * (1 << LOG2N) + 3 * LOG2N + 11;
    /* verilator lint_on UNUSEDPARAM */

    wire        core_valid;
    wire        core_sol;
    wire [17:0] core_re;
    wire [17:0] core_im;
    wire        core_error;
    wire        core_saturation;

    fft_r22sdf #(
        .LOG2N(LOG2N), .INVERSE(INVERSE), .TWIDDLE_DIR(TWIDDLE_DIR)
    ) u_core (
        .clk(clk), .rst(rst), .enable_rst(enable_rst), .en_ahead(en_ahead),
        .in_valid(in_valid), .in_sol(in_sol), .in_re(in_re), .in_im(in_im),
        .out_valid(core_valid), .out_sol(core_sol), .out_re(core_re), .out_im(core_im),
        .out_error(core_error), .out_saturation(core_saturation),
        .table_corrected(table_corrected), .table_error(table_error)
    );

    line_reorder #(
        .LOG2N(LOG2N), .TOP_INVERT(TOP_INVERT), .NORMALIZE(NORMALIZE)
    ) u_reorder (
        .clk(clk), .rst(rst), .enable_rst(enable_rst), .en_ahead(en_ahead),
        .in_valid(core_valid), .in_sol(core_sol), .in_re(core_re), .in_im(core_im),
        .in_error(core_error), .in_saturation(core_saturation),
        .out_valid(out_valid), .out_sol(out_sol), .out_re(out_re), .out_im(out_im),
        .out_shift(out_shift), .out_peak(out_peak),
        .out_error(out_error), .out_saturation(out_saturation)
    );

endmodule

`default_nettype wire
