// ---------------------------------------------------------------------------
// mult_check.sv : directed checks of the MULT18X18D model
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
`default_nettype none

`include "mult_pins.vh"

module mult_check;

    reg  [17:0] a        = 18'd0;
    reg  [17:0] b        = 18'd0;
    reg  [17:0] c        = 18'd0;
    reg  [17:0] shift_a  = 18'd0;
    reg  [17:0] shift_b  = 18'd0;
    reg         signeda  = 1'b0;
    reg         signedb  = 1'b0;
    reg         sourcea  = 1'b0;
    reg         sourceb  = 1'b0;
    reg  [3:0]  clocks   = 4'd0;
    reg  [3:0]  enables  = 4'b1111;
    reg  [3:0]  resets   = 4'd0;

    wire [35:0] product        [0:5];
    wire [17:0] operand_a      [0:5];
    wire [17:0] operand_b      [0:5];
    wire [17:0] operand_c      [0:5];
    wire [17:0] shift_out_a    [0:5];
    wire [17:0] shift_out_b    [0:5];
    wire [5:0]  signed_product;

    integer passed = 0;
    integer failed = 0;

    task check;
        input [8*48-1:0] what;
        input            condition;
        begin
            if (condition === 1'b1)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL: %0s at %0t", what, $time);
            end
        end
    endtask

    // =======================================================================
    // Instances
    // =======================================================================
    // 0: as synthesis leaves it, no register
    MULT18X18D combinational (`MULT_PINS(0, enables, resets));

    // 1: every register on CLK0, each stage on its own enable and reset line
    MULT18X18D #(
        .REG_INPUTA_CLK("CLK0"), .REG_INPUTA_CE("CE1"), .REG_INPUTA_RST("RST1"),
        .REG_INPUTB_CLK("CLK0"), .REG_INPUTB_CE("CE1"), .REG_INPUTB_RST("RST1"),
        .REG_INPUTC_CLK("CLK0"), .REG_INPUTC_CE("CE1"), .REG_INPUTC_RST("RST1"),
        .REG_PIPELINE_CLK("CLK0"), .REG_PIPELINE_CE("CE2"), .REG_PIPELINE_RST("RST2"),
        .REG_OUTPUT_CLK("CLK0"), .REG_OUTPUT_CE("CE3"), .REG_OUTPUT_RST("RST3"),
        .RESETMODE("SYNC")
    ) registered (`MULT_PINS(1, enables, resets));

    // 2: as 1 with asynchronous resets
    MULT18X18D #(
        .REG_INPUTA_CLK("CLK0"), .REG_INPUTA_CE("CE1"), .REG_INPUTA_RST("RST1"),
        .REG_INPUTB_CLK("CLK0"), .REG_INPUTB_CE("CE1"), .REG_INPUTB_RST("RST1"),
        .REG_INPUTC_CLK("CLK0"), .REG_INPUTC_CE("CE1"), .REG_INPUTC_RST("RST1"),
        .REG_PIPELINE_CLK("CLK0"), .REG_PIPELINE_CE("CE2"), .REG_PIPELINE_RST("RST2"),
        .REG_OUTPUT_CLK("CLK0"), .REG_OUTPUT_CE("CE3"), .REG_OUTPUT_RST("RST3"),
        .RESETMODE("ASYNC")
    ) asynchronous (`MULT_PINS(2, enables, resets));

    // 3: input registers on CLK1, output register on CLK2, no pipeline
    MULT18X18D #(
        .REG_INPUTA_CLK("CLK1"), .REG_INPUTB_CLK("CLK1"),
        .REG_OUTPUT_CLK("CLK2"), .REG_OUTPUT_CE("CE0"), .REG_OUTPUT_RST("RST0")
    ) split (`MULT_PINS(3, enables, resets));

    // 4: shift chain with the cascade match register
    MULT18X18D #(
        .REG_INPUTA_CLK("CLK3"), .REG_INPUTB_CLK("CLK3"), .CAS_MATCH_REG("TRUE")
    ) cascade (`MULT_PINS(4, enables, resets));

    // 5: output register with CE and RST left unconnected
    wire [3:0] floating = 4'bzzzz;

    MULT18X18D #(
        .REG_OUTPUT_CLK("CLK0")
    ) unconnected (`MULT_PINS(5, floating, floating));

    // 6: as the core uses it, signed, output register on CLK0 and CE0 only,
    // with the other pins tied as in the RTL
    reg         core_clock  = 1'b0;
    reg         core_enable = 1'b0;
    reg  [17:0] left        = 18'd0;
    reg  [17:0] right       = 18'd0;
    wire [35:0] core_product;

    MULT18X18D #(
        .REG_OUTPUT_CLK("CLK0"), .REG_OUTPUT_CE("CE0"), .REG_OUTPUT_RST("RST0")
    ) core (`MULT_CORE_PINS(left, right, core_clock, core_enable, core_product));

    // The product register of the RTL, which the block replaces
    reg signed [35:0] core_reference = 36'd0;

    always @(posedge core_clock)
        if (core_enable)
            core_reference <= $signed(left) * $signed(right);

    // =======================================================================
    // Reference
    // =======================================================================
    function [35:0] expected;
        input [17:0] x;
        input        x_signed;
        input [17:0] y;
        input        y_signed;
        reg signed [63:0] wide_x;
        reg signed [63:0] wide_y;
        reg signed [63:0] wide;
        begin
            wide_x   = x_signed ? {{46{x[17]}}, x} : {46'd0, x};
            wide_y   = y_signed ? {{46{y[17]}}, y} : {46'd0, y};
            wide     = wide_x * wide_y;
            expected = wide[35:0];
        end
    endfunction

    // Stage models of instances 1 (index 0) and 2 (index 1)
    reg [17:0] model_a        [0:1];
    reg [17:0] model_b        [0:1];
    reg        model_signeda  [0:1];
    reg        model_signedb  [0:1];
    reg [35:0] model_pipeline [0:1];
    reg        model_signed   [0:1];
    reg [35:0] model_output   [0:1];

    task clear_model;
        input integer copy;
        input [3:0]   lines;
        begin
            if (lines[3])
                model_output[copy] = 36'd0;
            if (lines[2]) begin
                model_pipeline[copy] = 36'd0;
                model_signed[copy]   = 1'b0;
            end
            if (lines[1]) begin
                model_a[copy]       = 18'd0;
                model_b[copy]       = 18'd0;
                model_signeda[copy] = 1'b0;
                model_signedb[copy] = 1'b0;
            end
        end
    endtask

    task advance_model;
        input integer copy;
        begin
            if (enables[3])
                model_output[copy] = model_pipeline[copy];
            if (enables[2]) begin
                model_pipeline[copy] = expected(model_a[copy], model_signeda[copy],
                                                model_b[copy], model_signedb[copy]);
                model_signed[copy]   = model_signeda[copy] | model_signedb[copy];
            end
            if (enables[1]) begin
                model_a[copy]       = a;
                model_b[copy]       = b;
                model_signeda[copy] = signeda;
                model_signedb[copy] = signedb;
            end
            clear_model(copy, resets);
        end
    endtask

    task pulse;
        input integer line;
        begin
            #1 clocks[line] = 1'b1;
            #1 clocks[line] = 1'b0;
        end
    endtask

    // =======================================================================
    // Checks
    // =======================================================================
    reg [17:0] corner [0:7];
    integer    i;
    integer    j;
    integer    mode;
    integer    cycle;
    reg [35:0] held_product;

    task core_edge;
        begin
            #1 core_clock = 1'b1;
            #1 core_clock = 1'b0;
        end
    endtask

    initial begin
        corner[0] = 18'h00000;  corner[1] = 18'h00001;  corner[2] = 18'h3ffff;
        corner[3] = 18'h20000;  corner[4] = 18'h1ffff;  corner[5] = 18'h20001;
        corner[6] = 18'h15555;  corner[7] = 18'h2aaaa;

        // Products in all four sign modes
        for (mode = 0; mode < 4; mode = mode + 1) begin
            signeda = mode[0];
            signedb = mode[1];
            for (i = 0; i < 8; i = i + 1)
                for (j = 0; j < 8; j = j + 1) begin
                    a = corner[i];
                    b = corner[j];
                    #1 check("corner product", product[0] === expected(a, signeda, b, signedb));
                end
            for (i = 0; i < 500; i = i + 1) begin
                a = $random;
                b = $random;
                #1 check("random product", product[0] === expected(a, signeda, b, signedb));
            end
            check("sign flag", signed_product[0] === (signeda | signedb));
        end

        // -131,072 squared is the one signed product that needs bit 34
        signeda = 1'b1;
        signedb = 1'b1;
        a = 18'h20000;
        b = 18'h20000;
        #1 check("largest signed product", product[0] === 36'h4_0000_0000);
        signeda = 1'b0;
        signedb = 1'b0;
        a = 18'h3ffff;
        b = 18'h3ffff;
        #1 check("largest unsigned product", product[0] === 36'hf_fff8_0001);

        // Pass-through outputs and the shift inputs
        c       = 18'h12345;
        shift_a = 18'h00007;
        shift_b = 18'h00009;
        a       = 18'h00003;
        b       = 18'h00005;
        #1 check("operand outputs", operand_a[0] === a && operand_b[0] === b && operand_c[0] === c);
        check("shift outputs", shift_out_a[0] === a && shift_out_b[0] === b);
        sourcea = 1'b1;
        #1 check("SOURCEA takes SRIA", product[0] === 36'd35 && shift_out_a[0] === 18'd7);
        sourceb = 1'b1;
        #1 check("SOURCEB takes SRIB", product[0] === 36'd63 && operand_b[0] === 18'd9);
        sourcea = 1'b0;
        sourceb = 1'b0;
        a = 18'bx;
        #1 check("unknown operand", ^product[0] === 1'bx);
        a = 18'd0;

        // Three register stages, each with its own enable and reset line.
        // The asynchronous copy clears a stage as soon as its reset rises,
        // so the next stage then takes zero at the edge.
        clear_model(0, 4'b1111);
        clear_model(1, 4'b1111);
        for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
            a       = $random;
            b       = $random;
            signeda = $random;
            signedb = $random;
            enables = {$random} % 8 == 0 ? {$random} : 4'b1111;
            resets  = {$random} % 16 == 0 ? {$random} & 4'b1110 : 4'd0;
            clear_model(1, resets);
            advance_model(0);
            advance_model(1);
            pulse(0);
            check("registered product", product[1] === model_output[0]);
            check("registered sign flag", signed_product[1] === model_signed[0]);
            check("registered operand", operand_a[1] === model_a[0] && operand_b[1] === model_b[0]);
            check("asynchronous product", product[2] === model_output[1]);
            check("asynchronous sign flag", signed_product[2] === model_signed[1]);
        end

        // Latency is exactly three CLK0 edges
        enables = 4'b1111;
        resets  = 4'd0;
        signeda = 1'b1;
        signedb = 1'b1;
        a       = 18'd0;
        b       = 18'd0;
        repeat (3) pulse(0);
        a = 18'h3fffe;
        b = 18'h00003;
        pulse(0);
        a = 18'd0;
        pulse(0);
        check("no product after two edges", product[1] === 36'd0);
        pulse(0);
        check("product after three edges", product[1] === 36'hf_ffff_fffa);

        // Unconnected CE reads as high and RST as low
        a = 18'd5;
        b = 18'd7;
        pulse(0);
        a = 18'd9;
        #1 check("unconnected CE and RST", product[5] === 36'd35);

        // A reset between edges clears only the asynchronous copy
        held_product    = product[1];
        resets[3] = 1'b1;
        #1 check("synchronous reset waits for the edge", product[1] === held_product);
        check("asynchronous reset acts at once", product[2] === 36'd0);
        pulse(0);
        #1 check("synchronous reset at the edge", product[1] === 36'd0);
        resets[3] = 1'b0;

        // Clock selection: CLK1 loads the inputs, CLK2 the output
        a       = 18'd6;
        b       = 18'd7;
        signeda = 1'b0;
        signedb = 1'b0;
        pulse(1);
        a = 18'd100;
        pulse(0);
        pulse(3);
        check("output waits for its own clock", product[3] === 36'd0);
        pulse(2);
        check("input on CLK1, output on CLK2", product[3] === 36'd42);
        pulse(1);
        enables[0] = 1'b0;
        pulse(2);
        check("CE0 low holds the output", product[3] === 36'd42);
        enables[0] = 1'b1;
        pulse(2);
        check("CE0 high loads the output", product[3] === 36'd700);

        // Cascade match register delays the shift-out by one more edge
        a = 18'd11;
        pulse(3);
        a = 18'd12;
        pulse(3);
        check("cascade shift-out", shift_out_a[4] === 18'd11 && operand_a[4] === 18'd12);

        // Core configuration against the RTL product register: every pair
        // of corners, then random operands under a random enable
        core_enable = 1'b1;
        for (i = 0; i < 8; i = i + 1)
            for (j = 0; j < 8; j = j + 1) begin
                left  = corner[i];
                right = corner[j];
                core_edge;
                check("core corner product", core_product === core_reference &&
                                             core_product === expected(left, 1'b1, right, 1'b1));
            end
        for (cycle = 0; cycle < 4000; cycle = cycle + 1) begin
            left        = $random;
            right       = $random;
            core_enable = {$random} % 4 != 0;
            core_edge;
            check("core random product", core_product === core_reference);
        end

        // -131,072 squared, then held while CE0 is low
        core_enable = 1'b1;
        left        = 18'h20000;
        right       = 18'h20000;
        core_edge;
        check("core largest product", core_product === 36'h4_0000_0000 &&
                                      core_reference === 36'h4_0000_0000);
        core_enable = 1'b0;
        left        = 18'h00003;
        right       = 18'h3fffe;
        core_edge;
        check("core CE0 low holds", core_product === 36'h4_0000_0000);
        core_enable = 1'b1;
        core_edge;
        check("core CE0 high loads", core_product === 36'hf_ffff_fffa);

        // Weight times coefficient of the phase rotator, weight zero-extended
        left  = {1'b0, 17'h1ffff};
        right = 18'h20000;
        core_edge;
        check("core weight product", core_product === 36'hc_0002_0000 &&
                                     core_product === core_reference);

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "mult_check failed");
        $finish;
    end

endmodule

`default_nettype wire
