// ---------------------------------------------------------------------------
// phase_rotator.v : along-line phase recursion and weighted rotation
// ---------------------------------------------------------------------------
`default_nettype none

module phase_rotator #(
    parameter WEIGHT = 0
) (
    input  wire               clk,
    input  wire               rst,
    input  wire               enable_rst,
    input  wire               en_ahead,
    input  wire               in_valid,
    input  wire               in_sol,
    input  wire signed [17:0] in_re,
    input  wire signed [17:0] in_im,

    input  wire [47:0]        line_phase,
    input  wire [47:0]        line_step,
    input  wire [47:0]        line_curve,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [16:0]        line_weight,
    input  wire [16:0]        sample_weight,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire               line_taken,

    output wire [11:0]        table_index,
    input  wire [16:0]        table_near,
    input  wire [16:0]        table_far,

    output wire               out_valid,
    output wire               out_sol,
    output reg  signed [17:0] out_re,
    output reg  signed [17:0] out_im,
    output wire               out_saturation
);

    // WEIGHT 0: none, 1: line weight taken at in_sol, 2: sample weight that
    // arrives COEFFICIENT_STAGE - 1 enabled cycles after its sample
    localparam COEFFICIENT_STAGE = 8;
    localparam MULTIPLY_STAGE    = (WEIGHT != 0) ? COEFFICIENT_STAGE + 2 : COEFFICIENT_STAGE;
    localparam LATENCY           = MULTIPLY_STAGE + 4;

    // =======================================================================
    // Enables
    // =======================================================================
    wire en_recursion;
    wire en_sample;
    wire en_multiply;

    fft_tmr u_en_recursion (.clk(clk), .rst(enable_rst), .en(1'b1), .d(en_ahead), .q(en_recursion));
    fft_tmr u_en_sample    (.clk(clk), .rst(enable_rst), .en(1'b1), .d(en_ahead), .q(en_sample));
    fft_tmr u_en_multiply  (.clk(clk), .rst(enable_rst), .en(1'b1), .d(en_ahead), .q(en_multiply));

    // =======================================================================
    // Along-line recursion
    // =======================================================================
    wire start = in_valid & in_sol;
    assign line_taken = en_recursion & start;

    reg  [47:0] phase;
    reg  [47:0] step;
    reg  [47:0] curve;

    wire [14:0] phase_top = start ? line_phase[47:33] : phase[47:33];
    wire [47:0] curve_now = start ? line_curve : curve;

    // Both sums are formed ahead of the line start, so that the start
    // selects after the carry chains instead of feeding them
    wire [47:0] phase_line = line_phase + line_step;
    wire [47:0] phase_run  = phase + step;
    wire [47:0] step_line  = line_step + line_curve;
    wire [47:0] step_run   = step + curve;

    reg  [14:0] phase_1;
    reg  [13:0] index_2;

    // The table is read before the first line start loads the recursion,
    // so it starts at zero as after configuration, which keeps the check
    // flags of that read known
    initial begin
        phase   = 48'd0;
        step    = 48'd0;
        curve   = 48'd0;
        phase_1 = 15'd0;
        index_2 = 14'd0;
    end

    always @(posedge clk)
        if (en_recursion) begin
            phase   <= start ? phase_line : phase_run;
            step    <= start ? step_line  : step_run;
            curve   <= curve_now;
            phase_1 <= phase_top;
            index_2 <= phase_1[14:1] + {13'd0, phase_1[0]};
        end

    assign table_index = index_2[11:0];

    // =======================================================================
    // Quadrant
    // =======================================================================
    reg [1:0] quadrant [3:7];

    integer quadrant_stage;

    always @(posedge clk)
        if (en_recursion) begin
            quadrant[3] <= index_2[13:12];
            for (quadrant_stage = 4; quadrant_stage <= 7; quadrant_stage = quadrant_stage + 1)
                quadrant[quadrant_stage] <= quadrant[quadrant_stage - 1];
        end

    wire [1:0]  quadrant_7 = quadrant[7];
    wire        negate_re  = quadrant_7[0] ^ quadrant_7[1];
    wire        negate_im  = quadrant_7[1];
    wire [17:0] pick_re    = {1'b0, quadrant_7[0] ? table_near : table_far};
    wire [17:0] pick_im    = {1'b0, quadrant_7[0] ? table_far : table_near};

    reg signed [17:0] cosine_8;
    reg signed [17:0] sine_8;

    always @(posedge clk)
        if (en_recursion) begin
            cosine_8 <= negate_re ? 18'd0 - pick_re : pick_re;
            sine_8   <= negate_im ? 18'd0 - pick_im : pick_im;
        end

    // =======================================================================
    // Sample and marker delay
    // =======================================================================
    // A weighted rotator holds the sample two stages more beside its weight
    reg  [35:0] sample [1:COEFFICIENT_STAGE];
    wire [LATENCY:1] valid;
    wire [LATENCY:1] sol;
    wire [35:0] multiply_sample;

    integer sample_stage;

    always @(posedge clk)
        if (en_sample) begin
            sample[1] <= {in_re, in_im};
            for (sample_stage = 2; sample_stage <= COEFFICIENT_STAGE; sample_stage = sample_stage + 1)
                sample[sample_stage] <= sample[sample_stage - 1];
        end

    // The markers are triplicated, because a flip would add or drop a
    // sample of the line
    fft_tmr #(.WIDTH(2 * LATENCY)) u_markers (
        .clk(clk), .rst(rst), .en(en_recursion),
        .d({valid[LATENCY-1:1], in_valid, sol[LATENCY-1:1], start}),
        .q({valid, sol})
    );

    // =======================================================================
    // Weight
    // =======================================================================
    wire signed [17:0] coefficient_re;
    wire signed [17:0] coefficient_im;

    generate
        if (WEIGHT == 0) begin : g_plain
            assign coefficient_re  = cosine_8;
            assign coefficient_im  = sine_8;
            assign multiply_sample = sample[COEFFICIENT_STAGE];
        end else begin : g_weight
            wire       en_weight;
            reg [16:0] weight_8;
            reg [35:0] sample_9;
            reg [35:0] sample_10;

            fft_tmr u_en_weight (.clk(clk), .rst(enable_rst), .en(1'b1), .d(en_ahead), .q(en_weight));

            always @(posedge clk)
                if (en_weight) begin
                    sample_9  <= sample[COEFFICIENT_STAGE];
                    sample_10 <= sample_9;
                end

            assign multiply_sample = sample_10;

            if (WEIGHT == 1) begin : g_line
                reg [16:0] next_weight;

                // The weight changes when the line's first sample reaches
                // the multiplier, so the tail of the previous line keeps its own.
                always @(posedge clk)
                    if (en_weight) begin
                        if (start)
                            next_weight <= line_weight;
                        if (sol[COEFFICIENT_STAGE - 1])
                            weight_8 <= next_weight;
                    end
            end else begin : g_sample
                always @(posedge clk)
                    if (en_weight)
                        weight_8 <= sample_weight;
            end

            // rsh(w * c, 17) with ties to even, on 18 x 18 signed products
            wire signed [35:0] product_re_9;
            wire signed [35:0] product_im_9;
            reg  signed [17:0] weighted_re_10;
            reg  signed [17:0] weighted_im_10;

            /* verilator lint_off UNUSEDSIGNAL */
            wire [18:0] round_re = product_re_9[35:17] +
                                   {18'd0, product_re_9[16] & ((|product_re_9[15:0]) | product_re_9[17])};
            wire [18:0] round_im = product_im_9[35:17] +
                                   {18'd0, product_im_9[16] & ((|product_im_9[15:0]) | product_im_9[17])};
            /* verilator lint_on UNUSEDSIGNAL */

            // Weight on port A, cosine in the upper product
            wire [35:0] trigonometric = {cosine_8, sine_8};
            wire [71:0] weight_products;

            genvar product;
            for (product = 0; product < 2; product = product + 1) begin : g_product
                wire [17:0] a = {1'b0, weight_8};
                wire [17:0] b = trigonometric[18 * product +: 18];
                wire [35:0] p;

`ifdef SYNTHESIS
                // Product register in the block itself, as in fft_twiddle_mult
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
                    .CLK0(clk), .CE0(en_weight), .RST0(1'b0),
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
                    if (en_weight)
                        held <= $signed(a) * $signed(b);

                assign p = held;
`endif

                assign weight_products[36 * product +: 36] = p;
            end

            assign {product_re_9, product_im_9} = weight_products;

            always @(posedge clk)
                if (en_weight) begin
                    weighted_re_10 <= round_re[17:0];
                    weighted_im_10 <= round_im[17:0];
                end

            assign coefficient_re = weighted_re_10;
            assign coefficient_im = weighted_im_10;
        end
    endgenerate

    // =======================================================================
    // Complex multiply
    // =======================================================================
    wire signed [17:0] product_re;
    wire signed [17:0] product_im;
    wire               saturation;

    fft_twiddle_mult u_multiply (
        .clk        (clk),
        .en         (en_multiply),
        .x_re       (multiply_sample[35:18]),
        .x_im       (multiply_sample[17:0]),
        .c_re       (coefficient_re),
        .c_im       (coefficient_im),
        .y_re       (product_re),
        .y_im       (product_im),
        .saturation (saturation)
    );

    // The multiplier flags a sample one cycle after its product, which is
    // when the product sits in out_re and out_im.
    always @(posedge clk)
        if (en_multiply) begin
            out_re <= product_re;
            out_im <= product_im;
        end

    assign out_valid      = valid[LATENCY];
    assign out_sol        = sol[LATENCY];
    assign out_saturation = saturation & valid[LATENCY];

endmodule

`default_nettype wire
