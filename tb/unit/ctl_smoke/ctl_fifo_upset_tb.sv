// ---------------------------------------------------------------------------
// ctl_fifo_upset_tb.sv : upsets in the message FIFO and its crossing
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
`default_nettype none

module ctl_fifo_upset_tb;

    // Clocks of the core to sdram queue
    reg write_clk = 1'b0;
    reg read_clk  = 1'b0;
    always #5.556 write_clk = ~write_clk;
    always #4.0   read_clk  = ~read_clk;

    // Three synchronizer copies per side, staged in the queue as in the
    // engine
    reg        arst = 1'b1;
    wire [2:0] write_rst, read_rst;

    rst_domain write_reset (.clk(write_clk), .arst({3{arst}}), .rst_copy(write_rst), .rst());
    rst_domain read_reset  (.clk(read_clk), .arst({3{arst}}), .rst_copy(read_rst), .rst());

    integer failures = 0;

    task check(input condition, input [8*72-1:0] what);
        if (!condition) begin
            failures = failures + 1;
            $display("FAIL %0t %0s", $time, what);
        end
    endtask

    // =======================================================================
    // Queue under test
    // =======================================================================
    reg         write_valid = 1'b0;
    reg  [31:0] write_data  = 32'd0;
    wire        write_ready, write_held, write_peer;
    wire        read_valid, read_parity, read_held, read_peer;
    wire [31:0] read_data;
    reg         read_take_enable = 1'b0;
    wire        read_take = read_valid & read_take_enable;

    ctl_msg_fifo #(.RESET_COPIES(3), .WRITE_STAGE(1), .READ_STAGE(1)) fifo (
        .write_clk (write_clk), .write_rst (write_rst), .write_valid (write_valid),
        .write_data (write_data), .write_ready (write_ready), .write_held (write_held),
        .write_peer_reset (write_peer),
        .read_clk (read_clk), .read_rst (read_rst), .read_valid (read_valid),
        .read_data (read_data), .read_parity_error (read_parity), .read_take (read_take),
        .read_held (read_held), .read_peer_reset (read_peer)
    );

    // =======================================================================
    // Traffic
    // =======================================================================
    // The writer sends a count, and the reader must see every value once and
    // in order. Both stall at random.
    integer seed     = 5;
    reg     running  = 1'b0;
    reg     started  = 1'b0;
    integer sent     = 0;
    integer received = 0;
    integer wrong    = 0;
    integer helds    = 0;

    always @(posedge write_clk) begin
        if (write_valid && write_ready)
            sent <= sent + 1;
        write_valid <= running && ($random(seed) % 4 != 0);
        write_data  <= (write_valid && write_ready) ? sent + 1 : sent;
    end

    always @(posedge read_clk) begin
        read_take_enable <= $random(seed) % 3 != 0;
        if (read_take) begin
            if (read_data !== received || read_parity !== 1'b0) begin
                if (wrong < 5)
                    $display("     received %0d (parity error %b), expected %0d", read_data,
                             read_parity, received);
                wrong = wrong + 1;
            end
            received = received + 1;
        end
    end

    // A false crossing reset empties the queue, so held and the peer reset
    // flags must never rise once the crossing is up
    always @(posedge write_clk)
        if (started && (write_held || write_peer))
            helds = helds + 1;
    always @(posedge read_clk)
        if (started && (read_held || read_peer))
            helds = helds + 1;

    // =======================================================================
    // Upsets
    // =======================================================================
    // Groups: 0 write pointer, 1 read pointer, 2 write side of the crossing
    // reset, 3 its read side, 4 write flags, 5 head flags, 6 and 7 the local
    // reset stages of the write and read sides. The bit is flipped between
    // clock edges of its domain.
    localparam GROUPS = 8;

    function integer group_width(input integer group);
        case (group)
            0:       group_width = 16;
            1:       group_width = 17;
            2, 3:    group_width = 7;
            4:       group_width = 2;
            5:       group_width = 3;
            default: group_width = 1;
        endcase
    endfunction

    // The synchronizer stages of a copy are a register of their own, below
    // the logic bits
`define FLIP_LOGIC(copy_path) \
    copy_path.value[position] = ~copy_path.value[position]
`define FLIP_ANY(copy_path, sync) \
    if (position >= sync) \
        copy_path.value[position] = ~copy_path.value[position]; \
    else \
        copy_path.synchronizer.stages[position] = ~copy_path.synchronizer.stages[position]
// A pointer group holds {binary, gray, synchronized gray, first stage}, and
// the gray pointer is a register of its own
`define FLIP_POINTER(copy_index, side) \
    if (position >= 12) \
        fifo.queue.copy[copy_index].side``_pointer.value[position - 4] = \
            ~fifo.queue.copy[copy_index].side``_pointer.value[position - 4]; \
    else if (position >= 8) \
        fifo.queue.copy[copy_index].side``_gray_pointer.value[position - 8] = \
            ~fifo.queue.copy[copy_index].side``_gray_pointer.value[position - 8]; \
    else \
        fifo.queue.copy[copy_index].side``_pointer.synchronizer.stages[position] = \
            ~fifo.queue.copy[copy_index].side``_pointer.synchronizer.stages[position]

    task flip(input integer group, input integer copy, input integer position);
        case (group * 3 + copy)
            0:  `FLIP_POINTER(0, write);
            1:  `FLIP_POINTER(1, write);
            2:  `FLIP_POINTER(2, write);
            3:  `FLIP_POINTER(0, read);
            4:  `FLIP_POINTER(1, read);
            5:  `FLIP_POINTER(2, read);
            6:  `FLIP_ANY(fifo.queue.write_reset.copy[0].register, 4);
            7:  `FLIP_ANY(fifo.queue.write_reset.copy[1].register, 4);
            8:  `FLIP_ANY(fifo.queue.write_reset.copy[2].register, 4);
            9:  `FLIP_ANY(fifo.queue.read_reset.copy[0].register, 4);
            10: `FLIP_ANY(fifo.queue.read_reset.copy[1].register, 4);
            11: `FLIP_ANY(fifo.queue.read_reset.copy[2].register, 4);
            12: `FLIP_LOGIC(fifo.write_copy[0].register);
            13: `FLIP_LOGIC(fifo.write_copy[1].register);
            14: `FLIP_LOGIC(fifo.write_copy[2].register);
            15: `FLIP_LOGIC(fifo.head_copy[0].register);
            16: `FLIP_LOGIC(fifo.head_copy[1].register);
            17: `FLIP_LOGIC(fifo.head_copy[2].register);
            18: fifo.write_local.fanout.stage[0].held = ~fifo.write_local.fanout.stage[0].held;
            19: fifo.write_local.fanout.stage[1].held = ~fifo.write_local.fanout.stage[1].held;
            20: fifo.write_local.fanout.stage[2].held = ~fifo.write_local.fanout.stage[2].held;
            21: fifo.read_local.fanout.stage[0].held = ~fifo.read_local.fanout.stage[0].held;
            22: fifo.read_local.fanout.stage[1].held = ~fifo.read_local.fanout.stage[1].held;
            default:
                fifo.read_local.fanout.stage[2].held = ~fifo.read_local.fanout.stage[2].held;
        endcase
    endtask

    // Copies agree, first synchronizer stages aside
    function copies_agree(input dummy);
        copies_agree =
            fifo.queue.copy[0].write_pointer.q[11:4] == fifo.queue.copy[1].write_pointer.q[11:4] &&
            fifo.queue.copy[1].write_pointer.q[11:4] == fifo.queue.copy[2].write_pointer.q[11:4] &&
            fifo.queue.copy[0].write_gray_pointer.q == fifo.queue.copy[1].write_gray_pointer.q &&
            fifo.queue.copy[1].write_gray_pointer.q == fifo.queue.copy[2].write_gray_pointer.q &&
            fifo.queue.copy[0].read_pointer.q[12:4] == fifo.queue.copy[1].read_pointer.q[12:4] &&
            fifo.queue.copy[1].read_pointer.q[12:4] == fifo.queue.copy[2].read_pointer.q[12:4] &&
            fifo.queue.copy[0].read_gray_pointer.q == fifo.queue.copy[1].read_gray_pointer.q &&
            fifo.queue.copy[1].read_gray_pointer.q == fifo.queue.copy[2].read_gray_pointer.q &&
            fifo.queue.write_reset.copy[0].register.q[7:2] == fifo.queue.write_reset.copy[1].register.q[7:2] &&
            fifo.queue.write_reset.copy[1].register.q[7:2] == fifo.queue.write_reset.copy[2].register.q[7:2] &&
            fifo.queue.read_reset.copy[0].register.q[7:2] == fifo.queue.read_reset.copy[1].register.q[7:2] &&
            fifo.queue.read_reset.copy[1].register.q[7:2] == fifo.queue.read_reset.copy[2].register.q[7:2] &&
            fifo.write_copy[0].register.q == fifo.write_copy[1].register.q &&
            fifo.write_copy[1].register.q == fifo.write_copy[2].register.q &&
            fifo.head_copy[0].register.q == fifo.head_copy[1].register.q &&
            fifo.head_copy[1].register.q == fifo.head_copy[2].register.q;
    endfunction

    // With +bad=g two copies of one bit of group g are flipped, a bit that
    // changes the queue's behaviour: a pointer bit, the request of the
    // crossing reset, write_held, the head's valid and a local reset stage.
    function integer bad_position(input integer group);
        case (group)
            0:       bad_position = 13;
            1:       bad_position = 13;
            2, 3:    bad_position = 6;
            4:       bad_position = 0;
            5:       bad_position = 1;
            default: bad_position = 0;
        endcase
    endfunction

    integer bad = -1;
    integer flips = 0;
    integer group;
    integer copy;
    integer position;

    initial begin
        if (!$value$plusargs("bad=%d", bad))
            bad = -1;

        #100;
        arst = 1'b0;
        wait (!write_held && !read_held);
        repeat (10) @(posedge write_clk);
        started = 1'b1;
        running = 1'b1;

        repeat (3000) begin
            repeat (10 + $unsigned($random(seed)) % 20) @(posedge write_clk);
            group = $unsigned($random(seed)) % GROUPS;
            copy  = $unsigned($random(seed)) % 3;
            position = $unsigned($random(seed)) % group_width(group);
            if (group % 2 == 1)
                @(negedge read_clk);
            else
                @(negedge write_clk);
            flip(group, copy, position);
            flips = flips + 1;
        end

        // The head's valid is flipped while the queue is empty, so that it
        // shows the word already taken again
        if (bad >= 0) begin
            if (bad == 5) begin
                running = 1'b0;
                repeat (50) @(posedge write_clk);
            end
            @(negedge write_clk);
            if (bad % 2 == 1)
                @(negedge read_clk);
            flip(bad, 0, bad_position(bad));
            flip(bad, 1, bad_position(bad));
            repeat (200) @(posedge write_clk);
        end

        running = 1'b0;
        repeat (200) @(posedge write_clk);

        $display("     %0d single upsets, %0d words sent, %0d received, %0d wrong, %0d cycles held",
                 flips, sent, received, wrong, helds);
        check(sent > 20000, "traffic ran");
        check(received == sent, "every word received");
        check(wrong == 0, "every word once and in order");
        check(helds == 0, "no false crossing reset");
        check(copies_agree(1'b0), "copies agree after the upsets");

        if (failures == 0)
            $display("PASS ctl_fifo_upset");
        else
            $display("FAIL ctl_fifo_upset: %0d checks failed", failures);
        $finish;
    end

endmodule

`default_nettype wire
