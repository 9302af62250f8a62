// ---------------------------------------------------------------------------
// reset_upset_tb.v : single upsets in a domain's reset synchronizers
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
`default_nettype none

module reset_upset_tb;

    reg        clk  = 1'b0;
    reg        arst = 1'b1;
    wire [2:0] rst_copy;
    wire       rst;

    integer failures = 0;
    integer copy;
    integer stage;
    integer cycle;

    always #5 clk = ~clk;

    rst_domain dut (.clk(clk), .arst({3{arst}}), .rst_copy(rst_copy), .rst(rst));

    // A local stage behind the domain, and a triplicated group with a stage
    // per copy, as in the queues and pass 3
    wire [2:0] local_copy;
    wire       local_rst;
    reg  [7:0] group_d = 8'd0;
    wire [7:0] group_q;

    rst_fanout fanout (.clk(clk), .rst_in(rst_copy), .rst_copy(local_copy), .rst(local_rst));
    core_staged_tmr #(.WIDTH(8), .RESET_VALUE(8'h5a)) group (
        .clk(clk), .rst_in(rst_copy), .en(1'b1), .d(group_d), .q(group_q)
    );

    always @(posedge clk)
        group_d <= group_d + 8'd1;

    // Board reset pin, its filters and a second domain behind them
    reg        rst_n = 1'b0;
    wire [2:0] board_reset;
    wire [2:0] board_copy;
    wire       board_rst;

    rst_board #(.COPIES(3)) board (.clk(clk), .rst_n(rst_n), .board_reset(board_reset));
    rst_domain board_domain (.clk(clk), .arst(board_reset), .rst_copy(board_copy), .rst(board_rst));

    task flip_board(input integer which, input integer register);
        begin
            case (which)
                0: if (register == 0)      board.copy[0].filter.earlier = ~board.copy[0].filter.earlier;
                   else if (register == 1) board.copy[0].filter.reset   = ~board.copy[0].filter.reset;
                   else                    board.copy[0].filter.staged  = ~board.copy[0].filter.staged;
                1: if (register == 0)      board.copy[1].filter.earlier = ~board.copy[1].filter.earlier;
                   else if (register == 1) board.copy[1].filter.reset   = ~board.copy[1].filter.reset;
                   else                    board.copy[1].filter.staged  = ~board.copy[1].filter.staged;
                2: if (register == 0)      board.copy[2].filter.earlier = ~board.copy[2].filter.earlier;
                   else if (register == 1) board.copy[2].filter.reset   = ~board.copy[2].filter.reset;
                   else                    board.copy[2].filter.staged  = ~board.copy[2].filter.staged;
                default: board.pin = ~board.pin;
            endcase
        end
    endtask

    task board_quiet(input integer which, input integer register);
        integer wait_cycle;
        begin
            for (wait_cycle = 0; wait_cycle < 8; wait_cycle = wait_cycle + 1) begin
                #1;
                if (board_rst !== 1'b0) begin
                    $display("FAIL board register %0d.%0d: voted reset asserted", which, register);
                    failures = failures + 1;
                end
                if (which < 3 && (board_copy & ~(3'b001 << which)) !== 3'b000
                        || which == 3 && board_copy !== 3'b000) begin
                    $display("FAIL board register %0d.%0d: copies %b reset", which, register, board_copy);
                    failures = failures + 1;
                end
                @(negedge clk);
            end
        end
    endtask

    task flip_stage(input integer which, input integer group_stage);
        begin
            case ({group_stage[0], which[1:0]})
                3'b000:  fanout.stage[0].held = ~fanout.stage[0].held;
                3'b001:  fanout.stage[1].held = ~fanout.stage[1].held;
                3'b010:  fanout.stage[2].held = ~fanout.stage[2].held;
                3'b100:  group.u_reset.stage[0].held = ~group.u_reset.stage[0].held;
                3'b101:  group.u_reset.stage[1].held = ~group.u_reset.stage[1].held;
                default: group.u_reset.stage[2].held = ~group.u_reset.stage[2].held;
            endcase
        end
    endtask

    task flip(input integer which, input integer bit_index);
        begin
            case (which)
                0: dut.sync0.chain[bit_index] = ~dut.sync0.chain[bit_index];
                1: dut.sync1.chain[bit_index] = ~dut.sync1.chain[bit_index];
                default: dut.sync2.chain[bit_index] = ~dut.sync2.chain[bit_index];
            endcase
        end
    endtask

    initial begin
        repeat (3) @(posedge clk);
        arst = 1'b0;
        repeat (5) @(posedge clk);
        if (rst !== 1'b0 || rst_copy !== 3'b000) begin
            $display("FAIL release: rst %b copies %b", rst, rst_copy);
            failures = failures + 1;
        end

        // Every bit of every synchronizer, flipped once between edges
        for (copy = 0; copy < 3; copy = copy + 1)
            for (stage = 0; stage < 3; stage = stage + 1) begin
                @(negedge clk);
                flip(copy, stage);
                for (cycle = 0; cycle < 6; cycle = cycle + 1) begin
                    #1;
                    if (rst !== 1'b0) begin
                        $display("FAIL copy %0d stage %0d: voted reset asserted", copy, stage);
                        failures = failures + 1;
                    end
                    if ((rst_copy & ~(3'b001 << copy)) !== 3'b000) begin
                        $display("FAIL copy %0d stage %0d: another copy reset (%b)",
                                 copy, stage, rst_copy);
                        failures = failures + 1;
                    end
                    @(negedge clk);
                end
                if (rst_copy !== 3'b000) begin
                    $display("FAIL copy %0d stage %0d: copy still in reset", copy, stage);
                    failures = failures + 1;
                end
            end

        // Every local stage bit, flipped once between edges. The group's
        // output must follow its input throughout.
        for (stage = 0; stage < 2; stage = stage + 1)
            for (copy = 0; copy < 3; copy = copy + 1) begin
                @(negedge clk);
                flip_stage(copy, stage);
                for (cycle = 0; cycle < 6; cycle = cycle + 1) begin
                    #1;
                    if (local_rst !== 1'b0) begin
                        $display("FAIL local stage %0d.%0d: voted reset asserted", stage, copy);
                        failures = failures + 1;
                    end
                    if ((local_copy & ~(3'b001 << (stage == 0 ? copy : 3))) !== 3'b000) begin
                        $display("FAIL local stage %0d.%0d: another copy reset (%b)",
                                 stage, copy, local_copy);
                        failures = failures + 1;
                    end
                    if (group_q !== group_d - 8'd1) begin
                        $display("FAIL local stage %0d.%0d: group reads %h, expected %h",
                                 stage, copy, group_q, group_d - 8'd1);
                        failures = failures + 1;
                    end
                    @(negedge clk);
                end
                if (local_copy !== 3'b000 || group.u_copy_a.q !== group.u_copy_b.q
                        || group.u_copy_b.q !== group.u_copy_c.q) begin
                    $display("FAIL local stage %0d.%0d: copies not restored", stage, copy);
                    failures = failures + 1;
                end
            end

        // A real reset still reaches every copy and the vote
        arst = 1'b1;
        #1;
        if (rst !== 1'b1 || rst_copy !== 3'b111) begin
            $display("FAIL assertion: rst %b copies %b", rst, rst_copy);
            failures = failures + 1;
        end
        @(posedge clk);
        #1;
        if (local_rst !== 1'b1 || local_copy !== 3'b111 || group_q !== 8'h5a) begin
            $display("FAIL local assertion: rst %b copies %b group %h", local_rst, local_copy, group_q);
            failures = failures + 1;
        end

        // Board reset: release, then every filter register and the pad
        // register flipped once
        @(negedge clk);
        rst_n = 1'b1;
        repeat (8) @(negedge clk);
        if (board_rst !== 1'b0 || board_copy !== 3'b000) begin
            $display("FAIL board release: rst %b copies %b", board_rst, board_copy);
            failures = failures + 1;
        end
        for (copy = 0; copy < 3; copy = copy + 1)
            for (stage = 0; stage < 3; stage = stage + 1) begin
                flip_board(copy, stage);
                board_quiet(copy, stage);
            end
        flip_board(3, 0);
        board_quiet(3, 0);

        // A pulse of one cycle is dropped, one of three cycles resets all
        rst_n = 1'b0;
        @(negedge clk);
        rst_n = 1'b1;
        board_quiet(3, 1);
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);
        #1;
        if (board_rst !== 1'b1 || board_copy !== 3'b111) begin
            $display("FAIL board assertion: rst %b copies %b", board_rst, board_copy);
            failures = failures + 1;
        end

        if (failures == 0)
            $display("PASS reset_upset: 25 single upsets masked, board pulse filtered");
        $finish;
    end

endmodule

`default_nettype wire
