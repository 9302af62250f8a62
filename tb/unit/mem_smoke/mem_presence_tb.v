// ---------------------------------------------------------------------------
// mem_presence_tb.v : presence map reads, scrub and error flags
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
`default_nettype none

module mem_presence_tb;

    localparam LOG2N = 6;
    localparam WORDS = 1 << (LOG2N - 2);

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #4.0 clk = ~clk;

    reg              write_enable  = 1'b0;
    reg  [LOG2N-3:0] write_address = {(LOG2N-2){1'b0}};
    reg  [15:0]      write_bits    = 16'd0;
    reg  [LOG2N-3:0] read_address  = {(LOG2N-2){1'b0}};
    wire [15:0]      read_bits;
    wire             read_uncorrectable;
    wire             corrected;
    wire             uncorrectable;

    mem_presence #(
        .LOG2N (LOG2N)
    ) dut (
        .clk                (clk),
        .rst                (rst),
        .write_enable       (write_enable),
        .write_address      (write_address),
        .write_bits         (write_bits),
        .read_address       (read_address),
        .read_bits          (read_bits),
        .read_uncorrectable (read_uncorrectable),
        .corrected          (corrected),
        .uncorrectable      (uncorrectable)
    );

    integer errors;
    integer corrections;
    integer doubles;
    integer k;
    integer fault;
    reg [15:0] expected [0:WORDS-1];

    always @(posedge clk) begin
        if (corrected)
            corrections = corrections + 1;
        if (uncorrectable)
            doubles = doubles + 1;
    end

    task read_check;
        input integer address;
        input         want_double;
        begin
            @(posedge clk);
            read_address <= address;
            repeat (6) @(posedge clk);
            if (!want_double && (read_bits !== expected[address] || read_uncorrectable !== 1'b0)) begin
                errors = errors + 1;
                $display("ERROR: word %0d read %h flag %b, expected %h", address, read_bits,
                         read_uncorrectable, expected[address]);
            end
            if (want_double && read_uncorrectable !== 1'b1) begin
                errors = errors + 1;
                $display("ERROR: word %0d double error not flagged", address);
            end
        end
    endtask

    initial begin
        errors      = 0;
        corrections = 0;
        doubles     = 0;
        if (!$value$plusargs("fault=%d", fault))
            fault = 0;
        repeat (4) @(posedge clk);
        rst = 1'b0;

        // Write every word
        for (k = 0; k < WORDS; k = k + 1) begin
            expected[k] = 16'h1234 * (k + 3) ^ (fault == 1 && k == 5 ? 16'h0001 : 16'h0000);
            @(posedge clk);
            write_enable  <= 1'b1;
            write_address <= k;
            write_bits    <= 16'h1234 * (k + 3);
        end
        @(posedge clk);
        write_enable <= 1'b0;
        repeat (4) @(posedge clk);
        for (k = 0; k < WORDS; k = k + 1)
            read_check(k, 1'b0);

        // One upset in a data bit and one in a check bit, read corrected
        dut.memory[3] = dut.memory[3] ^ 22'h000010;
        dut.memory[7] = dut.memory[7] ^ 22'h040000;
        read_check(3, 1'b0);
        read_check(7, 1'b0);

        // The scrubber repairs both within one sweep
        repeat (64 * WORDS + 200) @(posedge clk);
        if (corrections != 2) begin
            errors = errors + 1;
            $display("ERROR: %0d words corrected by the scrubber, expected 2", corrections);
        end
        corrections = 0;
        repeat (64 * WORDS + 200) @(posedge clk);
        if (corrections != 0) begin
            errors = errors + 1;
            $display("ERROR: %0d corrections on a clean map", corrections);
        end

        // A double error is flagged on read and by the scrubber
        dut.memory[9] = dut.memory[9] ^ 22'h000011;
        read_check(9, 1'b1);
        repeat (64 * WORDS + 200) @(posedge clk);
        if (doubles == 0) begin
            errors = errors + 1;
            $display("ERROR: the scrubber did not flag the double error");
        end

        if (errors == 0)
            $display("mem_presence: 1 passed, 0 failed");
        else
            $display("mem_presence: 0 passed, 1 failed (%0d errors)", errors);
        $finish;
    end

endmodule

`default_nettype wire
