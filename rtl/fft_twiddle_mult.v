// ---------------------------------------------------------------------------
// fft_twiddle_mult.v : complex multiply with rsh 16 and sat18
// ---------------------------------------------------------------------------
`default_nettype none

module fft_twiddle_mult (
    input  wire               clk,
    input  wire               en,
    input  wire signed [17:0] x_re,
    input  wire signed [17:0] x_im,
    input  wire signed [17:0] c_re,
    input  wire signed [17:0] c_im,
    output reg  signed [17:0] y_re,
    output reg  signed [17:0] y_im,
    // Belongs to the sample that was on y one cycle earlier
    output reg                saturation
);

    wire signed [35:0] product_rr;
    wire signed [35:0] product_ii;
    wire signed [35:0] product_ri;
    wire signed [35:0] product_ir;
    reg  signed [36:0] sum_re;
    reg  signed [36:0] sum_im;

    // rsh(value, 16) with ties to even, then sat18
    function [18:0] round_saturate(input [36:0] value);
        reg [20:0] rounded;
        reg        high;
        reg        low;
        begin
            rounded = value[36:16] + {20'd0, value[15] & ((|value[14:0]) | value[16])};
            high    = ~rounded[20] & (rounded[19:17] != 3'b000);
            low     = rounded[20] & (rounded[19:17] != 3'b111);
            round_saturate = {high | low, high ? 18'h1FFFF : low ? 18'h20000 : rounded[17:0]};
        end
    endfunction

    wire [18:0] result_re = round_saturate(sum_re);
    wire [18:0] result_im = round_saturate(sum_im);

    // =======================================================================
    // Products
    // =======================================================================
    // rr, ii, ri, ir from the top, x on port A and c on port B
    wire [71:0]  left_operands  = {x_re, x_im, x_re, x_im};
    wire [71:0]  right_operands = {c_re, c_im, c_im, c_re};
    wire [143:0] products;

    genvar product;
    generate
        for (product = 0; product < 4; product = product + 1) begin : g_product
            wire [17:0] a = left_operands[18 * product +: 18];
            wire [17:0] b = right_operands[18 * product +: 18];
            wire [35:0] p;

`ifdef SYNTHESIS
            // The product register is the block's own output register, so
            // that the routes to and from the block fall in separate paths.
            MULT18X18D #(
                .REG_OUTPUT_CLK ("CLK0"),
                .REG_OUTPUT_CE  ("CE0"),
                .REG_OUTPUT_RST ("RST0")
            ) block (
                .A17(a[17]), .A16(a[16]), .A15(a[15]), .A14(a[14]), .A13(a[13]), .A12(a[12]),
                .A11(a[11]), .A10(a[10]), .A9(a[9]),   .A8(a[8]),   .A7(a[7]),   .A6(a[6]),
                .A5(a[5]),   .A4(a[4]),   .A3(a[3]),   .A2(a[2]),   .A1(a[1]),   .A0(a[0]),
                .B17(b[17]), .B16(b[16]), .B15(b[15]), .B14(b[14]), .B13(b[13]), .B12(b[12]),
                .B11(b[11]), .B10(b[10]), .B9(b[9]),   .B8(b[8]),   .B7(b[7]),   .B6(b[6]),
                .B5(b[5]),   .B4(b[4]),   .B3(b[3]),   .B2(b[2]),   .B1(b[1]),   .B0(b[0]),
                .C17(1'b0),  .C16(1'b0),  .C15(1'b0),  .C14(1'b0),  .C13(1'b0),  .C12(1'b0),
                .C11(1'b0),  .C10(1'b0),  .C9(1'b0),   .C8(1'b0),   .C7(1'b0),   .C6(1'b0),
                .C5(1'b0),   .C4(1'b0),   .C3(1'b0),   .C2(1'b0),   .C1(1'b0),   .C0(1'b0),
                .SIGNEDA(1'b1), .SIGNEDB(1'b1), .SOURCEA(1'b0), .SOURCEB(1'b0),
                .CLK0(clk), .CE0(en), .RST0(1'b0),
                .P35(p[35]), .P34(p[34]), .P33(p[33]), .P32(p[32]), .P31(p[31]), .P30(p[30]),
                .P29(p[29]), .P28(p[28]), .P27(p[27]), .P26(p[26]), .P25(p[25]), .P24(p[24]),
                .P23(p[23]), .P22(p[22]), .P21(p[21]), .P20(p[20]), .P19(p[19]), .P18(p[18]),
                .P17(p[17]), .P16(p[16]), .P15(p[15]), .P14(p[14]), .P13(p[13]), .P12(p[12]),
                .P11(p[11]), .P10(p[10]), .P9(p[9]),   .P8(p[8]),   .P7(p[7]),   .P6(p[6]),
                .P5(p[5]),   .P4(p[4]),   .P3(p[3]),   .P2(p[2]),   .P1(p[1]),   .P0(p[0])
            );
`else
            reg signed [35:0] held;

            always @(posedge clk)
                if (en)
                    held <= $signed(a) * $signed(b);

            assign p = held;
`endif

            assign products[36 * product +: 36] = p;
        end
    endgenerate

    assign {product_rr, product_ii, product_ri, product_ir} = products;

    // =======================================================================
    // Sums, rounding and saturation
    // =======================================================================
    reg saturation_1;

    always @(posedge clk)
        if (en) begin
            sum_re       <= product_rr - product_ii;
            sum_im       <= product_ri + product_ir;
            y_re         <= result_re[17:0];
            y_im         <= result_im[17:0];
            saturation_1 <= result_re[18] | result_im[18];
            saturation   <= saturation_1;
        end

endmodule

`default_nettype wire
