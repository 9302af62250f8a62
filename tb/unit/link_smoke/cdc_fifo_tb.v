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

    // Data carry an epoch in the top bits so that a word from before a
    // crossing reset is recognised if it ever comes out afterwards.
    reg  [1:0]  epoch = 2'd0;
    reg  [15:0] next_write = 16'd0;
    reg  [15:0] next_read  = 16'd0;
    integer     written = 0, read_count = 0, failures = 0;
    reg         running = 1'b0;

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

    always @(posedge write_clk) begin
        write_enable <= running && ($random(seed) % 3 != 0);
        if (write_enable && !full_lut && !full_block) begin
            next_write = next_write + 16'd1;
            written    = written + 1;
        end
        write_data <= {epoch, next_write};
    end

    always @(posedge read_clk) begin
        read_enable <= running && ($random(seed) % 4 != 0);
        if (valid_lut !== valid_block) begin
            $display("FAIL: the two FIFOs disagree on valid");
            failures = failures + 1;
        end
        if (valid_lut) begin
            if (read_data_lut !== {epoch, next_read} || read_data_block !== {epoch, next_read}) begin
                if (failures < 10)
                    $display("FAIL: read %h and %h, expected %h", read_data_lut, read_data_block, {epoch, next_read});
                failures = failures + 1;
            end
            next_read  = next_read + 16'd1 + fault;
            read_count = read_count + 1;
        end
    end

    task restart;
        input integer side;
        begin
            running = 1'b0;
            repeat (3) @(posedge write_clk);
            if (side == 0) write_rst_in = 1'b1; else read_rst_in = 1'b1;
            #40;
            if (side == 0) write_rst_in = 1'b0; else read_rst_in = 1'b0;
            wait (held_lut && read_held_lut);
            epoch      = epoch + 2'd1;
            next_write = 16'd0;
            next_read  = 16'd0;
            wait (!held_lut && !read_held_lut && !held_block && !read_held_block);
            @(posedge write_clk);
            running = 1'b1;
        end
    endtask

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
        #20000;
        running = 1'b0;
        #500;
        $display("written %0d, read %0d", written, read_count);
        if (read_count < 1000) begin
            $display("FAIL: too few words moved");
            failures = failures + 1;
        end
        if (failures == 0)
            $display("PASS cdc_fifo");
        else
            $display("FAIL cdc_fifo, %0d failures", failures);
        $finish;
    end

endmodule

`default_nettype wire
