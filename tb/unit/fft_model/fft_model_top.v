// ---------------------------------------------------------------------------
// fft_model_top.v : eight fft_unit configurations of one length
// ---------------------------------------------------------------------------
`default_nettype none

// Configuration i has INVERSE = i[2], TOP_INVERT = i[1] and NORMALIZE = !i[0].
// Every configuration has its own clock, so the bench clocks only the one
// under test and the others cost nothing.
module fft_model_top #(
    parameter LOG2N       = 6,
    parameter TWIDDLE_DIR = "build/unit/twiddle"
) (
    input  wire [7:0]        clk,
    input  wire              rst,
    input  wire              enable_rst,
    input  wire              en_ahead,
    input  wire [2:0]        select,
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

    wire [7:0]  valid;
    wire [7:0]  sol;
    wire [17:0] re         [0:7];
    wire [17:0] im         [0:7];
    wire [4:0]  shift      [0:7];
    wire [17:0] peak       [0:7];
    wire [7:0]  error;
    wire [7:0]  saturation;
    wire [7:0]  corrected;
    wire [7:0]  uncorrectable;

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_config
            localparam [0:0] INVERSE    = (i / 4) != 0;
            localparam [0:0] TOP_INVERT = (i / 2) % 2 != 0;
            localparam [0:0] NORMALIZE  = i % 2 == 0;

            fft_unit #(
                .LOG2N(LOG2N), .INVERSE(INVERSE), .TOP_INVERT(TOP_INVERT),
                .NORMALIZE(NORMALIZE), .TWIDDLE_DIR(TWIDDLE_DIR)
            ) u_unit (
                .clk(clk[i]), .rst(rst), .enable_rst(enable_rst), .en_ahead({3{en_ahead}}),
                .in_valid(in_valid), .in_sol(in_sol), .in_re(in_re), .in_im(in_im),
                .out_valid(valid[i]), .out_sol(sol[i]), .out_re(re[i]), .out_im(im[i]),
                .out_shift(shift[i]), .out_peak(peak[i]), .out_error(error[i]),
                .out_saturation(saturation[i]), .table_corrected(corrected[i]),
                .table_error(uncorrectable[i])
            );
        end
    endgenerate

    assign out_valid       = valid[select];
    assign out_sol         = sol[select];
    assign out_re          = re[select];
    assign out_im          = im[select];
    assign out_shift       = shift[select];
    assign out_peak        = peak[select];
    assign out_error       = error[select];
    assign out_saturation  = saturation[select];
    assign table_corrected = corrected[select];
    assign table_error     = uncorrectable[select];

endmodule

`default_nettype wire
