// ---------------------------------------------------------------------------
// cdc_fifo_tb.v : dual-clock FIFO smoke test
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
`default_nettype none

module cdc_fifo_tb;

    reg write_clk = 1'b0, read_clk = 1'b0;
    reg write_rst_in = 1'b1, read_rst_in = 1'b1;
    always #5.0 write_clk = ~write_clk;
    always #6.5 read_clk  = ~read_clk;

    wire write_rst, read_rst;
    rst_sync write_reset (.clk(write_clk), .arst(write_rst_in), .rst(write_rst));
    rst_sync read_reset  (.clk(read_clk),  .arst(read_rst_in),  .rst(read_rst));

    reg         write_enable = 1'b0, read_enable = 1'b0;
    reg  [17:0] write_data = 18'd0;
    wire [17:0] read_data_lut, read_data_block;
    wire        full_lut, full_block, held_lut, held_block, write_peer_lut, write_peer_block;
    wire        valid_lut, valid_block, empty_lut, empty_block;
    wire [2:0]  full_lut_copies, full_block_copies, valid_lut_copies, valid_block_copies;
    wire [2:0]  empty_lut_copies, empty_block_copies;
    wire        read_held_lut, read_held_block, read_peer_lut, read_peer_block;
    integer     seed = 3, fault = 0;

    cdc_fifo #(.WIDTH(18), .ADDRESS_WIDTH(4), .DISTRIBUTED(1)) fifo_lut (
        .write_clk (write_clk), .write_rst (write_rst), .write_enable ({3{write_enable & ~full_block}}),
        .write_data (write_data), .write_full (full_lut_copies), .write_held (held_lut),
        .write_peer_reset (write_peer_lut),
        .read_clk (read_clk), .read_rst (read_rst), .read_enable ({3{read_enable & ~empty_block}}),
        .read_data (read_data_lut), .read_valid (valid_lut_copies), .read_empty (empty_lut_copies),
        .read_held (read_held_lut), .read_peer_reset (read_peer_lut)
    );

    cdc_fifo #(.WIDTH(18), .ADDRESS_WIDTH(4), .DISTRIBUTED(0)) fifo_block (
        .write_clk (write_clk), .write_rst (write_rst), .write_enable ({3{write_enable & ~full_lut}}),
        .write_data (write_data), .write_full (full_block_copies), .write_held (held_block),
        .write_peer_reset (write_peer_block),
        .read_clk (read_clk), .read_rst (read_rst), .read_enable ({3{read_enable & ~empty_lut}}),
        .read_data (read_data_block), .read_valid (valid_block_copies), .read_empty (empty_block_copies),
        .read_held (read_held_block), .read_peer_reset (read_peer_block)
    );

    // Each pointer copy forms its own flags, and every copy must agree
    assign full_lut    = full_lut_copies[0];
    assign full_block  = full_block_copies[0];
    assign valid_lut   = valid_lut_copies[0];
    assign valid_block = valid_block_copies[0];
    assign empty_lut   = empty_lut_copies[0];
    assign empty_block = empty_block_copies[0];

    integer failures = 0;

    always @(posedge write_clk)
        if (!(&full_lut_copies == |full_lut_copies) || !(&full_block_copies == |full_block_copies)) begin
            $display("FAIL: the full copies disagree");
            failures = failures + 1;
        end

    always @(posedge read_clk)
        if (!(&valid_lut_copies == |valid_lut_copies) || !(&valid_block_copies == |valid_block_copies) ||
            !(&empty_lut_copies == |empty_lut_copies) || !(&empty_block_copies == |empty_block_copies)) begin
            $display("FAIL: the valid or empty copies disagree");
            failures = failures + 1;
        end

    // ------------------------------------------------------------------------
    // Gray pointers
    // ------------------------------------------------------------------------
    // Every gray copy is watched on its own clock. A change of more than
    // one bit must come while the other side holds. While its own side is
    // out of the hold, a copy must equal the gray code of its copy's voted
    // binary pointer.
    wire [31:0] watch_errors  [0:11];
    wire [31:0] watch_steps   [0:11];
    wire [31:0] watch_clears  [0:11];

    `define WATCH(index, fifo, k, side, own_clk, far_clk, own_hold, far_hold) \
        gray_watch #(.WIDTH(5)) watch_``index ( \
            .clock       (own_clk), \
            .other_clock (far_clk), \
            .held        (own_hold), \
            .other_held  (far_hold), \
            .gray        (fifo.copy[k].side``_gray_pointer.q), \
            .binary      (fifo.copy[k].side``_own), \
            .errors      (watch_errors[index]), \
            .steps       (watch_steps[index]), \
            .clears      (watch_clears[index]) \
        );

    `WATCH(0,  fifo_lut,   0, write, write_clk, read_clk,  held_lut,        read_held_lut)
    `WATCH(1,  fifo_lut,   1, write, write_clk, read_clk,  held_lut,        read_held_lut)
    `WATCH(2,  fifo_lut,   2, write, write_clk, read_clk,  held_lut,        read_held_lut)
    `WATCH(3,  fifo_lut,   0, read,  read_clk,  write_clk, read_held_lut,   held_lut)
    `WATCH(4,  fifo_lut,   1, read,  read_clk,  write_clk, read_held_lut,   held_lut)
    `WATCH(5,  fifo_lut,   2, read,  read_clk,  write_clk, read_held_lut,   held_lut)
    `WATCH(6,  fifo_block, 0, write, write_clk, read_clk,  held_block,      read_held_block)
    `WATCH(7,  fifo_block, 1, write, write_clk, read_clk,  held_block,      read_held_block)
    `WATCH(8,  fifo_block, 2, write, write_clk, read_clk,  held_block,      read_held_block)
    `WATCH(9,  fifo_block, 0, read,  read_clk,  write_clk, read_held_block, held_block)
    `WATCH(10, fifo_block, 1, read,  read_clk,  write_clk, read_held_block, held_block)
    `WATCH(11, fifo_block, 2, read,  read_clk,  write_clk, read_held_block, held_block)

    // Planted fault 2 moves one gray copy by two bits in traffic
    initial begin
        #1;
        if (fault == 2) begin
            #5003;
            @(negedge write_clk);
            fifo_lut.copy[1].write_gray_pointer.value = fifo_lut.copy[1].write_gray_pointer.value ^ 5'b00110;
            $display("gray copy upset at %0t", $time);
        end
    end

    // ------------------------------------------------------------------------
    // Traffic and scoreboard
    // ------------------------------------------------------------------------
    // A word is {epoch, sequence}. The writer starts a new epoch whenever
    // its side enters a hold. Words still queued at a crossing reset are
    // lost, so the reader may see its epoch end early, but only at a hold,
    // and the next word must then be word 0 of a later epoch. The reader
    // starts in epoch 15, so that the first word opens epoch 0.
    reg  [3:0]  write_epoch = 4'd0;
    reg  [13:0] next_write  = 14'd0;
    reg  [3:0]  read_epoch  = 4'd15;
    reg  [13:0] next_read   = 14'd0;
    reg         write_was_held = 1'b1;
    reg         read_hold_seen = 1'b0;
    integer     written = 0, read_count = 0, epochs = 0, lost = 0;
    reg         running = 1'b0, draining = 1'b0;

    always @(posedge write_clk) begin
        if (held_lut !== held_block) begin
            $display("FAIL: the two FIFOs disagree on the write hold");
            failures = failures + 1;
        end
        write_enable <= running && ($random(seed) % 3 != 0);
        if (write_enable && !full_lut && !full_block) begin
            next_write = next_write + 14'd1;
            written    = written + 1;
        end
        if (held_lut && !write_was_held) begin
            write_epoch = write_epoch + 4'd1;
            next_write  = 14'd0;
        end
        write_was_held = held_lut;
        write_data <= {write_epoch, next_write};
    end

    always @(posedge read_clk) begin
        read_enable <= (running || draining) && ($random(seed) % 4 != 0);
        if (valid_lut !== valid_block || read_held_lut !== read_held_block) begin
            $display("FAIL: the two FIFOs disagree on valid or the read hold");
            failures = failures + 1;
        end
        if (valid_lut) begin
            if (read_data_lut !== read_data_block) begin
                $display("FAIL: read %h and %h", read_data_lut, read_data_block);
                failures = failures + 1;
            end
            if (!read_hold_seen && read_data_lut === {read_epoch, next_read}) begin
                next_read = next_read + 14'd1 + (fault == 1);
            end else if (read_hold_seen && read_data_lut[17:14] !== read_epoch && read_data_lut[13:0] === 14'd0) begin
                epochs     = epochs + 1;
                read_epoch = read_data_lut[17:14];
                next_read  = 14'd1;
            end else begin
                if (failures < 10)
                    $display("FAIL: read %h, expected %h%s", read_data_lut, {read_epoch, next_read},
                             read_hold_seen ? " or word 0 of a later epoch" : "");
                failures = failures + 1;
            end
            read_hold_seen = 1'b0;
            read_count     = read_count + 1;
        end
        if (read_held_lut)
            read_hold_seen = 1'b1;
    end

    // Reset of one side, traffic stopped first
    task restart;
        input integer side;
        begin
            running = 1'b0;
            repeat (3) @(posedge write_clk);
            if (side == 0) write_rst_in = 1'b1; else read_rst_in = 1'b1;
            #40;
            if (side == 0) write_rst_in = 1'b0; else read_rst_in = 1'b0;
            wait (held_lut && read_held_lut);
            wait (!held_lut && !read_held_lut && !held_block && !read_held_block);
            @(posedge write_clk);
            running = 1'b1;
        end
    endtask

    // Reset of one side in traffic, asserted at a chosen time after an
    // edge of that side's clock (0 is on the edge) and held for length ns.
    // Traffic goes on through the hold.
    task reset_in_traffic;
        input integer side;
        input real    after_edge;
        input real    length;
        begin
            if (side == 0) @(posedge write_clk); else @(posedge read_clk);
            #(after_edge);
            if (side == 0) write_rst_in = 1'b1; else read_rst_in = 1'b1;
            #(length);
            if (side == 0) write_rst_in = 1'b0; else read_rst_in = 1'b0;
            wait (held_lut && read_held_lut);
            wait (!held_lut && !read_held_lut && !held_block && !read_held_block);
            #(1500 + {$random(seed)} % 700);
        end
    endtask

    // Write side periods are 10 ns, read side 13 ns
    function real phase;
        input integer trial;
        begin
            case (trial)
                0:       phase = 0.0;
                1:       phase = 0.0;
                2:       phase = 2.5;
                3:       phase = 3.2;
                4:       phase = 5.0;
                5:       phase = 6.5;
                6:       phase = 7.5;
                7:       phase = 9.7;
                8:       phase = 9.5;
                9:       phase = 12.4;
                10:      phase = 9.99;
                default: phase = 12.99;
            endcase
        end
    endfunction

    integer trial, steps, clears, errors;

    initial begin
        if (!$value$plusargs("fault=%d", fault))
            fault = 0;
        #100 write_rst_in = 1'b0; read_rst_in = 1'b0;
        wait (!held_lut && !read_held_lut);
        running = 1'b1;
        #20000;
        restart(0);
        #20000;
        restart(1);
        #5000;

        // Each side alone, in traffic, at phases across its clock period,
        // among them on the edge and just before the next one
        for (trial = 0; trial < 12; trial = trial + 1)
            reset_in_traffic(trial % 2, phase(trial), trial < 6 ? 30.0 : 20.0 + {$random(seed)} % 300);

        // Writes stop and the queue drains
        #5000;
        draining = 1'b1;
        running  = 1'b0;
        #1000;

        steps  = 0;
        clears = 0;
        errors = 0;
        for (trial = 0; trial < 12; trial = trial + 1) begin
            steps  = steps + watch_steps[trial];
            clears = clears + watch_clears[trial];
            errors = errors + watch_errors[trial];
        end
        failures = failures + errors;
        $display("written %0d, read %0d, epochs %0d, last epoch %0d words written and %0d read",
                 written, read_count, epochs, next_write, next_read);
        $display("gray copies: %0d one-bit steps, %0d clears while the other side held, %0d errors",
                 steps, clears, errors);
        if (read_epoch !== write_epoch || next_read !== next_write) begin
            $display("FAIL: epoch %0d word %0d read last, epoch %0d word %0d written last",
                     read_epoch, next_read, write_epoch, next_write);
            failures = failures + 1;
        end
        if (read_count < 1000 || epochs != 15) begin
            $display("FAIL: too few words moved or too few epochs seen");
            failures = failures + 1;
        end
        // The watch must have seen steps and clears, or it checked nothing
        if (steps < 12 * 1000 || clears < 12) begin
            $display("FAIL: the gray watch saw too few steps or clears");
            failures = failures + 1;
        end
        if (failures == 0)
            $display("PASS cdc_fifo");
        else
            $display("FAIL cdc_fifo, %0d failures", failures);
        $finish;
    end

endmodule

// ---------------------------------------------------------------------------
// One gray pointer copy on its own clock
// ---------------------------------------------------------------------------
module gray_watch #(
    parameter WIDTH = 5
) (
    input  wire             clock,
    input  wire             other_clock,
    input  wire             held,
    input  wire             other_held,
    input  wire [WIDTH-1:0] gray,
    input  wire [WIDTH-1:0] binary,
    output reg  [31:0]      errors,
    output reg  [31:0]      steps,
    output reg  [31:0]      clears
);

    reg [WIDTH-1:0] last;
    integer         changed;

    // Icarus 13.0 miscounts $countones of an expression
    function integer ones(input [WIDTH-1:0] value);
        integer bit_index;
        begin
            ones = 0;
            for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1)
                ones = ones + value[bit_index];
        end
    endfunction

    initial begin
        errors = 0;
        steps  = 0;
        clears = 0;
        last   = {WIDTH{1'b0}};
    end

    // The code is compared on the values before the edge, those of the
    // cycle that ends. Every change of the copy is judged as it comes.
    always @(posedge clock)
        if (!held && gray !== (binary ^ (binary >> 1))) begin
            if (errors < 5)
                $display("FAIL: %m gray %b out of the hold, binary %b at %0t", gray, binary, $time);
            errors = errors + 1;
        end

    always @(gray) begin
        changed = ones(gray ^ last);
        if (changed == 1)
            steps = steps + 1;
        if (changed > 1) begin
            if (!other_held) begin
                if (errors < 5)
                    $display("FAIL: %m gray %b to %b while the other side runs at %0t", last, gray, $time);
                errors = errors + 1;
            end else begin
                clears = clears + 1;
                fork
                    other_side_holds;
                join_none
            end
        end
        last = gray;
    end

    // The other side must hold until both of its synchronizer stages have
    // taken the clear, and one cycle more
    task automatic other_side_holds;
        begin
            repeat (3) begin
                @(posedge other_clock);
                #0.01;
                if (!other_held) begin
                    $display("FAIL: %m the other side left its hold within 3 cycles of a clear, %0t", $time);
                    errors = errors + 1;
                end
            end
        end
    endtask

endmodule

`default_nettype wire
