// ---------------------------------------------------------------------------
// mult_pins.vh : pin connections of the multiplier under test
// ---------------------------------------------------------------------------

`define MULT_PINS(k, ce, rst) \
    .A0(a[0]), .A1(a[1]), .A2(a[2]), .A3(a[3]), .A4(a[4]), .A5(a[5]), \
    .A6(a[6]), .A7(a[7]), .A8(a[8]), .A9(a[9]), .A10(a[10]), .A11(a[11]), \
    .A12(a[12]), .A13(a[13]), .A14(a[14]), .A15(a[15]), .A16(a[16]), .A17(a[17]), \
    .B0(b[0]), .B1(b[1]), .B2(b[2]), .B3(b[3]), .B4(b[4]), .B5(b[5]), \
    .B6(b[6]), .B7(b[7]), .B8(b[8]), .B9(b[9]), .B10(b[10]), .B11(b[11]), \
    .B12(b[12]), .B13(b[13]), .B14(b[14]), .B15(b[15]), .B16(b[16]), .B17(b[17]), \
    .C0(c[0]), .C1(c[1]), .C2(c[2]), .C3(c[3]), .C4(c[4]), .C5(c[5]), \
    .C6(c[6]), .C7(c[7]), .C8(c[8]), .C9(c[9]), .C10(c[10]), .C11(c[11]), \
    .C12(c[12]), .C13(c[13]), .C14(c[14]), .C15(c[15]), .C16(c[16]), .C17(c[17]), \
    .SRIA0(shift_a[0]), .SRIA1(shift_a[1]), .SRIA2(shift_a[2]), .SRIA3(shift_a[3]), .SRIA4(shift_a[4]), .SRIA5(shift_a[5]), \
    .SRIA6(shift_a[6]), .SRIA7(shift_a[7]), .SRIA8(shift_a[8]), .SRIA9(shift_a[9]), .SRIA10(shift_a[10]), .SRIA11(shift_a[11]), \
    .SRIA12(shift_a[12]), .SRIA13(shift_a[13]), .SRIA14(shift_a[14]), .SRIA15(shift_a[15]), .SRIA16(shift_a[16]), .SRIA17(shift_a[17]), \
    .SRIB0(shift_b[0]), .SRIB1(shift_b[1]), .SRIB2(shift_b[2]), .SRIB3(shift_b[3]), .SRIB4(shift_b[4]), .SRIB5(shift_b[5]), \
    .SRIB6(shift_b[6]), .SRIB7(shift_b[7]), .SRIB8(shift_b[8]), .SRIB9(shift_b[9]), .SRIB10(shift_b[10]), .SRIB11(shift_b[11]), \
    .SRIB12(shift_b[12]), .SRIB13(shift_b[13]), .SRIB14(shift_b[14]), .SRIB15(shift_b[15]), .SRIB16(shift_b[16]), .SRIB17(shift_b[17]), \
    .SIGNEDA(signeda), .SIGNEDB(signedb), .SOURCEA(sourcea), .SOURCEB(sourceb), .CLK0(clocks[0]), .CLK1(clocks[1]), \
    .CLK2(clocks[2]), .CLK3(clocks[3]), .CE0(ce[0]), .CE1(ce[1]), .CE2(ce[2]), .CE3(ce[3]), \
    .RST0(rst[0]), .RST1(rst[1]), .RST2(rst[2]), .RST3(rst[3]), \
    .P0(product[k][0]), .P1(product[k][1]), .P2(product[k][2]), .P3(product[k][3]), .P4(product[k][4]), .P5(product[k][5]), \
    .P6(product[k][6]), .P7(product[k][7]), .P8(product[k][8]), .P9(product[k][9]), .P10(product[k][10]), .P11(product[k][11]), \
    .P12(product[k][12]), .P13(product[k][13]), .P14(product[k][14]), .P15(product[k][15]), .P16(product[k][16]), .P17(product[k][17]), \
    .P18(product[k][18]), .P19(product[k][19]), .P20(product[k][20]), .P21(product[k][21]), .P22(product[k][22]), .P23(product[k][23]), \
    .P24(product[k][24]), .P25(product[k][25]), .P26(product[k][26]), .P27(product[k][27]), .P28(product[k][28]), .P29(product[k][29]), \
    .P30(product[k][30]), .P31(product[k][31]), .P32(product[k][32]), .P33(product[k][33]), .P34(product[k][34]), .P35(product[k][35]), \
    .ROA0(operand_a[k][0]), .ROA1(operand_a[k][1]), .ROA2(operand_a[k][2]), .ROA3(operand_a[k][3]), .ROA4(operand_a[k][4]), .ROA5(operand_a[k][5]), \
    .ROA6(operand_a[k][6]), .ROA7(operand_a[k][7]), .ROA8(operand_a[k][8]), .ROA9(operand_a[k][9]), .ROA10(operand_a[k][10]), .ROA11(operand_a[k][11]), \
    .ROA12(operand_a[k][12]), .ROA13(operand_a[k][13]), .ROA14(operand_a[k][14]), .ROA15(operand_a[k][15]), .ROA16(operand_a[k][16]), .ROA17(operand_a[k][17]), \
    .ROB0(operand_b[k][0]), .ROB1(operand_b[k][1]), .ROB2(operand_b[k][2]), .ROB3(operand_b[k][3]), .ROB4(operand_b[k][4]), .ROB5(operand_b[k][5]), \
    .ROB6(operand_b[k][6]), .ROB7(operand_b[k][7]), .ROB8(operand_b[k][8]), .ROB9(operand_b[k][9]), .ROB10(operand_b[k][10]), .ROB11(operand_b[k][11]), \
    .ROB12(operand_b[k][12]), .ROB13(operand_b[k][13]), .ROB14(operand_b[k][14]), .ROB15(operand_b[k][15]), .ROB16(operand_b[k][16]), .ROB17(operand_b[k][17]), \
    .ROC0(operand_c[k][0]), .ROC1(operand_c[k][1]), .ROC2(operand_c[k][2]), .ROC3(operand_c[k][3]), .ROC4(operand_c[k][4]), .ROC5(operand_c[k][5]), \
    .ROC6(operand_c[k][6]), .ROC7(operand_c[k][7]), .ROC8(operand_c[k][8]), .ROC9(operand_c[k][9]), .ROC10(operand_c[k][10]), .ROC11(operand_c[k][11]), \
    .ROC12(operand_c[k][12]), .ROC13(operand_c[k][13]), .ROC14(operand_c[k][14]), .ROC15(operand_c[k][15]), .ROC16(operand_c[k][16]), .ROC17(operand_c[k][17]), \
    .SROA0(shift_out_a[k][0]), .SROA1(shift_out_a[k][1]), .SROA2(shift_out_a[k][2]), .SROA3(shift_out_a[k][3]), .SROA4(shift_out_a[k][4]), .SROA5(shift_out_a[k][5]), \
    .SROA6(shift_out_a[k][6]), .SROA7(shift_out_a[k][7]), .SROA8(shift_out_a[k][8]), .SROA9(shift_out_a[k][9]), .SROA10(shift_out_a[k][10]), .SROA11(shift_out_a[k][11]), \
    .SROA12(shift_out_a[k][12]), .SROA13(shift_out_a[k][13]), .SROA14(shift_out_a[k][14]), .SROA15(shift_out_a[k][15]), .SROA16(shift_out_a[k][16]), .SROA17(shift_out_a[k][17]), \
    .SROB0(shift_out_b[k][0]), .SROB1(shift_out_b[k][1]), .SROB2(shift_out_b[k][2]), .SROB3(shift_out_b[k][3]), .SROB4(shift_out_b[k][4]), .SROB5(shift_out_b[k][5]), \
    .SROB6(shift_out_b[k][6]), .SROB7(shift_out_b[k][7]), .SROB8(shift_out_b[k][8]), .SROB9(shift_out_b[k][9]), .SROB10(shift_out_b[k][10]), .SROB11(shift_out_b[k][11]), \
    .SROB12(shift_out_b[k][12]), .SROB13(shift_out_b[k][13]), .SROB14(shift_out_b[k][14]), .SROB15(shift_out_b[k][15]), .SROB16(shift_out_b[k][16]), .SROB17(shift_out_b[k][17]), \
    .SIGNEDP(signed_product[k])

// Signed operands, output register on CLK0 and CE0, the rest tied off
`define MULT_CORE_PINS(left, right, clock, enable, result) \
    .A0(left[0]), .A1(left[1]), .A2(left[2]), .A3(left[3]), .A4(left[4]), .A5(left[5]), \
    .A6(left[6]), .A7(left[7]), .A8(left[8]), .A9(left[9]), .A10(left[10]), .A11(left[11]), \
    .A12(left[12]), .A13(left[13]), .A14(left[14]), .A15(left[15]), .A16(left[16]), .A17(left[17]), \
    .B0(right[0]), .B1(right[1]), .B2(right[2]), .B3(right[3]), .B4(right[4]), .B5(right[5]), \
    .B6(right[6]), .B7(right[7]), .B8(right[8]), .B9(right[9]), .B10(right[10]), .B11(right[11]), \
    .B12(right[12]), .B13(right[13]), .B14(right[14]), .B15(right[15]), .B16(right[16]), .B17(right[17]), \
    .C0(1'b0), .C1(1'b0), .C2(1'b0), .C3(1'b0), .C4(1'b0), .C5(1'b0), \
    .C6(1'b0), .C7(1'b0), .C8(1'b0), .C9(1'b0), .C10(1'b0), .C11(1'b0), \
    .C12(1'b0), .C13(1'b0), .C14(1'b0), .C15(1'b0), .C16(1'b0), .C17(1'b0), \
    .SIGNEDA(1'b1), .SIGNEDB(1'b1), .SOURCEA(1'b0), .SOURCEB(1'b0), \
    .CLK0(clock), .CE0(enable), .RST0(1'b0), \
    .P0(result[0]), .P1(result[1]), .P2(result[2]), .P3(result[3]), .P4(result[4]), .P5(result[5]), \
    .P6(result[6]), .P7(result[7]), .P8(result[8]), .P9(result[9]), .P10(result[10]), .P11(result[11]), \
    .P12(result[12]), .P13(result[13]), .P14(result[14]), .P15(result[15]), .P16(result[16]), .P17(result[17]), \
    .P18(result[18]), .P19(result[19]), .P20(result[20]), .P21(result[21]), .P22(result[22]), .P23(result[23]), \
    .P24(result[24]), .P25(result[25]), .P26(result[26]), .P27(result[27]), .P28(result[28]), .P29(result[29]), \
    .P30(result[30]), .P31(result[31]), .P32(result[32]), .P33(result[33]), .P34(result[34]), .P35(result[35])
