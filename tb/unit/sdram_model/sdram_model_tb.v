// ---------------------------------------------------------------------------
// sdram_model_tb.v : self-test of the SDR SDRAM device model
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
`default_nettype none

module sdram_model_tb;

    parameter FATAL = 0;

    // 125 MHz, as on the board
    localparam real PERIOD = 8.0;

    // clk stands for the forwarded clock at its pin register. The paths are
    // the model's defaults, and the engine's input registers take read data
    // CAPTURE_LEAD ahead of each forwarded edge.
    localparam real CLOCK_PATH   = 3.747;
    localparam real READ_PATH    = 1.945;
    localparam real ROUND_TRIP   = CLOCK_PATH + READ_PATH;
    localparam real CAPTURE_LEAD = 3.333;

    localparam [3:0] P_NOP   = 4'b0111,
                     P_ACT   = 4'b0011,
                     P_READ  = 4'b0101,
                     P_WRITE = 4'b0100,
                     P_PRE   = 4'b0010,
                     P_REF   = 4'b0001,
                     P_LMR   = 4'b0000,
                     P_BST   = 4'b0110;

    // burst length 1, sequential, CL 3
    localparam [12:0] MODE_BL1_CL3 = 13'h030;
    localparam [12:0] MODE_BL4_CL3 = 13'h032;
    localparam [12:0] MODE_BL4_INT = 13'h03a;
    localparam [12:0] MODE_PAGE    = 13'h037;
    localparam [12:0] MODE_BL1_CL2 = 13'h020;

    // =======================================================================
    // Clock and pins
    // =======================================================================
    reg clk = 1'b0;
    always #(PERIOD / 2) clk = ~clk;

    reg        refresh_clock_on = 1'b0;
    wire       refresh_clk = clk & refresh_clock_on;

    reg        cke   = 1'b1;
    reg        cs_n  = 1'b1;
    reg        ras_n = 1'b1;
    reg        cas_n = 1'b1;
    reg        we_n  = 1'b1;
    reg [1:0]  ba    = 2'd0;
    reg [12:0] a     = 13'd0;
    reg [1:0]  dqm   = 2'b00;
    reg [15:0] dq_drive = 16'h0000;
    reg        dq_enable = 1'b0;
    wire [15:0] dq;

    assign dq = dq_enable ? dq_drive : 16'bz;

    // tRAS is lowered to 24 ns so that tRC can be broken on its own
    sdr_sdram #(
        .ROWS           (64),
        .COLUMNS        (64),
        .STORE_BITS     (10),
        .T_RAS          (24.0),
        .T_CLOCK_PATH   (CLOCK_PATH),
        .T_READ_PATH    (READ_PATH),
        .T_INIT         (200.0),
        .REFRESH_PERIOD (1.0e12),
        .FATAL          (FATAL)
    ) dut (
        .clk   (clk),
        .cke   (cke),
        .cs_n  (cs_n),
        .ras_n (ras_n),
        .cas_n (cas_n),
        .we_n  (we_n),
        .ba    (ba),
        .a     (a),
        .dqm   (dqm),
        .dq    (dq)
    );

    // second device for the refresh window, clocked only in its own case
    sdr_sdram #(
        .ROWS           (64),
        .COLUMNS        (64),
        .STORE_BITS     (4),
        .T_INIT         (0.0),
        .INIT_REFRESHES (0),
        .T_RAS_MAX      (1000.0),
        .REFRESH_COUNT  (4),
        .REFRESH_PERIOD (2000.0)
    ) refresh_dut (
        .clk   (refresh_clk),
        .cke   (cke),
        .cs_n  (cs_n),
        .ras_n (ras_n),
        .cas_n (cas_n),
        .we_n  (we_n),
        .ba    (ba),
        .a     (a),
        .dqm   (dqm),
        .dq    ()
    );

    // =======================================================================
    // Bookkeeping
    // =======================================================================
    integer passed = 0;
    integer failed = 0;
    integer mark = 0;
    integer refresh_mark = 0;

    task start_case;
        begin
            mark         = dut.errors;
            refresh_mark = refresh_dut.errors;
        end
    endtask

    // The device takes the last command CLOCK_PATH after its edge at clk, so
    // the count waits for that device edge.
    task end_case;
        input [8*48-1:0] name;
        input integer    expected;
        integer          seen;
        begin
            @(posedge dut.device_clk);
            #0.1;
            seen = dut.errors - mark;
            if (seen == expected) begin
                passed = passed + 1;
                $display("case %0s: %0d error(s) as expected", name, seen);
            end else begin
                failed = failed + 1;
                $display("case %0s: FAIL, %0d error(s), %0d expected", name, seen, expected);
            end
        end
    endtask

    task check_word;
        input [8*48-1:0] name;
        input [15:0]     seen;
        input [15:0]     expected;
        begin
            if (seen === expected)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("check %0s: FAIL, DQ %h, %h expected", name, seen, expected);
            end
        end
    endtask

    // =======================================================================
    // Commands, one clock each, pins change at the falling edge
    // =======================================================================
    task command;
        input [3:0]  pins;
        input [1:0]  bank;
        input [12:0] address;
        begin
            @(negedge clk);
            {cs_n, ras_n, cas_n, we_n} = pins;
            ba = bank;
            a  = address;
            @(posedge clk);
            #1;
            {cs_n, ras_n, cas_n, we_n} = P_NOP;
        end
    endtask

    task idle;
        input integer cycles;
        begin
            repeat (cycles) @(posedge clk);
            #1;
        end
    endtask

    task activate;
        input [1:0]  bank;
        input [12:0] row;
        command(P_ACT, bank, row);
    endtask

    task read;
        input [1:0] bank;
        input [9:0] column;
        input       auto_precharge;
        command(P_READ, bank, {2'b00, auto_precharge, column});
    endtask

    task write;
        input [1:0]  bank;
        input [9:0]  column;
        input        auto_precharge;
        input [15:0] data;
        input [1:0]  mask;
        begin
            @(negedge clk);
            {cs_n, ras_n, cas_n, we_n} = P_WRITE;
            ba        = bank;
            a         = {2'b00, auto_precharge, column};
            dq_drive  = data;
            dq_enable = 1'b1;
            dqm       = mask;
            @(posedge clk);
            #1;
            {cs_n, ras_n, cas_n, we_n} = P_NOP;
            dq_enable = 1'b0;
            dqm       = 2'b00;
        end
    endtask

    task write_next;
        input [15:0] data;
        begin
            @(negedge clk);
            dq_drive  = data;
            dq_enable = 1'b1;
            @(posedge clk);
            #1;
            dq_enable = 1'b0;
        end
    endtask

    task precharge;
        input [1:0] bank;
        command(P_PRE, bank, 13'h0000);
    endtask

    task precharge_all;
        command(P_PRE, 2'd0, 13'h0400);
    endtask

    task refresh;
        command(P_REF, 2'd0, 13'h0000);
    endtask

    task load_mode;
        input [12:0] word;
        command(P_LMR, 2'd0, word);
    endtask

    // DQ as the input registers take it. The round trip moves the word of
    // device edge n + CL past clk edge n + CL, so it is taken CAPTURE_LEAD
    // ahead of the edge after.
    task sample_after;
        input  integer edges;
        output [15:0]  word;
        begin
            repeat (edges) @(posedge clk);
            #(PERIOD - CAPTURE_LEAD);
            word = dq;
        end
    endtask

    // =======================================================================
    // Cases
    // =======================================================================
    reg [15:0] word;
    reg [15:0] word2;
    integer    n;

    initial begin
        // power-up
        start_case;
        idle(2);
        precharge_all;
        end_case("command inside the power-up wait", 1);

        idle(30);
        start_case;
        activate(2'd0, 13'd1);
        end_case("ACTIVE before mode load and refreshes", 1);
        idle(10);
        precharge_all;
        idle(4);

        start_case;
        refresh;
        idle(9);
        refresh;
        idle(9);
        load_mode(MODE_BL1_CL3);
        idle(2);
        end_case("initialization", 0);

        // write, read back, timing of the read word
        start_case;
        activate(2'd0, 13'd3);
        idle(1);
        write(2'd0, 10'd5, 1'b0, 16'hA5C3, 2'b00);
        write(2'd0, 10'd6, 1'b0, 16'h1234, 2'b00);
        read(2'd0, 10'd5, 1'b0);
        sample_after(3, word);
        check_word("read after write", word, 16'hA5C3);
        end_case("write and read in one row", 0);

        start_case;
        read(2'd0, 10'd6, 1'b0);
        // A two-state simulator cannot show the unknown and released levels,
        // so they are checked under Icarus only
        #(2 * PERIOD + ROUND_TRIP + 5.4 - 1.0 - 0.2);
`ifndef VERILATOR
        check_word("DQ before tAC", dq, 16'hxxxx);
`endif
        #0.4;
        check_word("DQ after tAC", dq, 16'h1234);
        #(PERIOD + 2.7 - 5.4 - 0.4);
        check_word("DQ within tOH", dq, 16'h1234);
        #0.4;
`ifndef VERILATOR
        check_word("DQ after tOH", dq, 16'hxxxx);
`endif
        #(5.4 - 2.7);
`ifndef VERILATOR
        check_word("DQ released after tHZ", dq, 16'hzzzz);
`endif
        idle(2);
        precharge(2'd0);
        idle(2);
        end_case("read word timing", 0);

        // byte mask on write, read with auto precharge
        start_case;
        activate(2'd1, 13'd7);
        idle(1);
        write(2'd1, 10'd9, 1'b0, 16'hFFFF, 2'b00);
        write(2'd1, 10'd9, 1'b0, 16'h0000, 2'b10);
        read(2'd1, 10'd9, 1'b1);
        sample_after(3, word);
        check_word("write byte mask", word, 16'hFF00);
        idle(4);
        end_case("write mask and read with auto precharge", 0);

        // two banks interleaved, write with auto precharge
        start_case;
        activate(2'd2, 13'd10);
        idle(1);
        activate(2'd3, 13'd11);
        write(2'd2, 10'd1, 1'b1, 16'h2222, 2'b00);
        write(2'd3, 10'd1, 1'b1, 16'h3333, 2'b00);
        idle(8);
        activate(2'd2, 13'd10);
        idle(1);
        read(2'd2, 10'd1, 1'b1);
        sample_after(3, word);
        check_word("bank 2 after auto precharge", word, 16'h2222);
        activate(2'd3, 13'd11);
        idle(1);
        read(2'd3, 10'd1, 1'b1);
        sample_after(3, word);
        check_word("bank 3 after auto precharge", word, 16'h3333);
        idle(4);
        end_case("banks interleaved with auto precharge", 0);

        // burst of 4, sequential and interleaved, read DQM
        start_case;
        load_mode(MODE_BL4_CL3);
        idle(1);
        activate(2'd0, 13'd20);
        idle(1);
        write(2'd0, 10'd8, 1'b0, 16'h0008, 2'b00);
        write_next(16'h0009);
        write_next(16'h000A);
        write_next(16'h000B);
        idle(1);
        read(2'd0, 10'd10, 1'b0);
        sample_after(3, word);
        check_word("sequential burst word 0", word, 16'h000A);
        sample_after(1, word);
        check_word("sequential burst word 1", word, 16'h000B);
        sample_after(1, word);
        check_word("sequential burst wraps", word, 16'h0008);
        sample_after(1, word);
        check_word("sequential burst word 3", word, 16'h0009);
        idle(2);
        load_mode(MODE_BL4_INT);
        end_case("LOAD MODE with a bank open", 1);
        idle(1);
        start_case;
        read(2'd0, 10'd9, 1'b0);
        sample_after(3, word);
        check_word("interleaved burst word 0", word, 16'h0009);
        dqm = 2'b01;
        sample_after(1, word);
        dqm = 2'b00;
        check_word("interleaved burst word 1", word, 16'h0008);
        sample_after(1, word);
        check_word("interleaved burst word 2", word, 16'h000B);
        sample_after(1, word);
`ifndef VERILATOR
        check_word("read DQM, low byte released", word, 16'h00zz);
`endif
        idle(2);
        precharge(2'd0);
        idle(2);
        end_case("bursts of four and read DQM", 0);

        // full page with burst stop, then CAS latency 2
        start_case;
        load_mode(MODE_PAGE);
        idle(1);
        activate(2'd1, 13'd30);
        idle(1);
        write(2'd1, 10'd62, 1'b0, 16'hAAAA, 2'b00);
        write_next(16'hBBBB);
        write_next(16'hCCCC);
        command(P_BST, 2'd0, 13'd0);
        read(2'd1, 10'd63, 1'b0);
        sample_after(3, word);
        check_word("full page word 0", word, 16'hBBBB);
        sample_after(1, word);
        check_word("full page wraps to column 0", word, 16'hCCCC);
        command(P_BST, 2'd0, 13'd0);
        idle(4);
        precharge(2'd1);
        idle(2);
        load_mode(MODE_BL1_CL2);
        idle(1);
        activate(2'd1, 13'd30);
        idle(1);
        read(2'd1, 10'd62, 1'b1);
        sample_after(2, word);
        check_word("CAS latency 2", word, 16'hAAAA);
        idle(4);
        load_mode(MODE_BL1_CL3);
        idle(2);
        end_case("full page, burst stop, CAS latency 2", 0);

        // refresh with tRFC met
        start_case;
        refresh;
        idle(8);
        activate(2'd0, 13'd40);
        idle(6);
        precharge(2'd0);
        idle(2);
        end_case("refresh then ACTIVE after tRFC", 0);

        // one violation each
        start_case;
        activate(2'd0, 13'd1);
        read(2'd0, 10'd0, 1'b0);
        idle(6);
        precharge(2'd0);
        idle(4);
        end_case("tRCD", 1);

        idle(4);
        start_case;
        activate(2'd0, 13'd1);
        idle(6);
        precharge(2'd0);
        activate(2'd0, 13'd2);
        idle(6);
        precharge(2'd0);
        idle(4);
        end_case("tRP", 1);

        idle(4);
        start_case;
        activate(2'd1, 13'd1);
        idle(1);
        precharge(2'd1);
        idle(10);
        end_case("tRAS", 1);

        start_case;
        activate(2'd1, 13'd1);
        idle(2);
        precharge(2'd1);
        idle(1);
        activate(2'd1, 13'd2);
        idle(6);
        precharge(2'd1);
        idle(10);
        end_case("tRC", 1);

        start_case;
        activate(2'd0, 13'd1);
        activate(2'd1, 13'd1);
        idle(6);
        precharge_all;
        idle(10);
        end_case("tRRD", 1);

        start_case;
        activate(2'd2, 13'd1);
        idle(6);
        write(2'd2, 10'd0, 1'b0, 16'h5555, 2'b00);
        precharge(2'd2);
        idle(10);
        end_case("tWR", 1);

        start_case;
        refresh;
        idle(2);
        activate(2'd3, 13'd1);
        idle(6);
        precharge(2'd3);
        idle(10);
        end_case("tRFC", 1);

        start_case;
        load_mode(MODE_BL1_CL3);
        activate(2'd3, 13'd1);
        idle(6);
        precharge(2'd3);
        idle(10);
        end_case("tMRD", 1);

        start_case;
        read(2'd2, 10'd0, 1'b0);
        idle(6);
        end_case("READ to an idle bank", 1);

        start_case;
        activate(2'd2, 13'd1);
        idle(8);
        activate(2'd2, 13'd2);
        idle(6);
        precharge(2'd2);
        idle(10);
        end_case("ACTIVE to an open bank", 1);

        start_case;
        activate(2'd2, 13'd1);
        idle(8);
        write(2'd2, 10'd3, 1'b1, 16'h7777, 2'b00);
        activate(2'd2, 13'd1);
        idle(10);
        end_case("ACTIVE to a bank in auto precharge", 1);

        start_case;
        activate(2'd0, 13'd1);
        idle(8);
        refresh;
        idle(6);
        precharge(2'd0);
        idle(10);
        end_case("AUTO REFRESH with a bank open", 1);

        start_case;
        activate(2'd1, 13'd4);
        idle(1);
        read(2'd1, 10'd0, 1'b0);
        write(2'd1, 10'd1, 1'b0, 16'h9999, 2'b00);
        idle(6);
        precharge(2'd1);
        idle(10);
        end_case("WRITE with read data due", 1);

        start_case;
        activate(2'd1, 13'd4);
        idle(1);
        read(2'd1, 10'd0, 1'b0);
        idle(2);
        write(2'd1, 10'd1, 1'b0, 16'h9999, 2'b00);
        idle(6);
        precharge(2'd1);
        idle(10);
        end_case("WRITE on the edge of the last read word", 1);

        start_case;
        activate(2'd1, 13'd4);
        idle(1);
        read(2'd1, 10'd0, 1'b0);
        idle(3);
        write(2'd1, 10'd1, 1'b0, 16'h9999, 2'b00);
        idle(6);
        precharge(2'd1);
        idle(10);
        end_case("WRITE one edge after the last read word", 0);

`ifndef VERILATOR
        start_case;
        activate(2'd3, 13'd5);
        idle(1);
        write(2'd3, 10'd0, 1'b0, 16'h3C3C, 2'b00);
        read(2'd3, 10'd0, 1'b0);
        repeat (3) @(posedge clk);
        #1;
        dq_drive  = 16'h0F0F;
        dq_enable = 1'b1;
        @(posedge clk);
        #1;
        dq_enable = 1'b0;
        idle(4);
        precharge(2'd3);
        idle(4);
        end_case("DQ driven against the read word", 1);
`endif

        start_case;
        load_mode(13'h010);
        idle(2);
        load_mode(MODE_BL1_CL3);
        idle(2);
        end_case("mode register with CAS latency 1", 1);

`ifndef VERILATOR
        start_case;
        @(negedge clk);
        cs_n  = 1'b0;
        ras_n = 1'bx;
        @(posedge clk);
        #1;
        {cs_n, ras_n, cas_n, we_n} = P_NOP;
        idle(2);
        end_case("unknown level on RAS#", 1);
`endif

        start_case;
        activate(2'd0, 13'd63);
        idle(6);
        precharge(2'd0);
        idle(4);
        activate(2'd0, 13'd64);
        idle(6);
        precharge(2'd0);
        idle(4);
        end_case("row beyond the ROWS parameter", 1);

        // refresh window of the second device: 4 refreshes in 2 us
        start_case;
        @(negedge clk);
        refresh_clock_on = 1'b1;
        for (n = 0; n < 12; n = n + 1) begin
            refresh;
            idle(49);
        end
        if (refresh_dut.errors != refresh_mark) begin
            failed = failed + 1;
            $display("case refresh every 400 ns: FAIL, %0d error(s)", refresh_dut.errors - refresh_mark);
        end else begin
            passed = passed + 1;
            $display("case refresh every 400 ns: 0 error(s) as expected");
        end
        refresh_mark = refresh_dut.errors;
        idle(300);
        if (refresh_dut.errors - refresh_mark != 1) begin
            failed = failed + 1;
            $display("case refresh stopped for 2.4 us: FAIL, %0d error(s), 1 expected",
                     refresh_dut.errors - refresh_mark);
        end else begin
            passed = passed + 1;
            $display("case refresh stopped for 2.4 us: 1 error(s) as expected");
        end
        // tRAS limits on the second device, which keeps the default 42 ns
        for (n = 0; n < 4; n = n + 1) begin
            refresh;
            idle(9);
        end
        refresh_mark = refresh_dut.errors;
        load_mode(MODE_BL1_CL3);
        idle(2);
        activate(2'd0, 13'd1);
        idle(1);
        read(2'd0, 10'd0, 1'b1);
        idle(10);
        activate(2'd1, 13'd1);
        idle(130);
        precharge(2'd1);
        idle(4);
        if (refresh_dut.errors - refresh_mark != 2) begin
            failed = failed + 1;
            $display("case tRAS by auto precharge and tRAS maximum: FAIL, %0d error(s), 2 expected",
                     refresh_dut.errors - refresh_mark);
        end else begin
            passed = passed + 1;
            $display("case tRAS by auto precharge and tRAS maximum: 2 error(s) as expected");
        end
        @(negedge clk);
        refresh_clock_on = 1'b0;
        end_case("commands seen by the main device", 0);

        $display("device errors counted: %0d, refreshes: %0d", dut.errors, dut.refreshes);
        $display("sdram_model: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
