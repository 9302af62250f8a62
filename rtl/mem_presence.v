// ---------------------------------------------------------------------------
// mem_presence.v : SECDED presence map of the four slots
// ---------------------------------------------------------------------------
`default_nettype none

module mem_presence #(
    parameter LOG2N        = 12,
    parameter SCRUB_PERIOD = 64
) (
    input  wire               clk,
    input  wire               rst,

    input  wire               write_enable,
    input  wire [LOG2N-3:0]   write_address,
    input  wire [15:0]        write_bits,

    input  wire [LOG2N-3:0]   read_address,
    output reg  [15:0]        read_bits,
    output reg                read_uncorrectable,

    output reg                corrected,
    output reg                uncorrectable
);

    // One word holds the present bits of 8 pairs of one slot, N/16 words a slot
    localparam ADDRESS_WIDTH = LOG2N - 2;
    localparam WORD_WIDTH    = 22;
    localparam DEPTH         = 1 << ADDRESS_WIDTH;

    // The writes of ingest are registered before they reach the RAM and the
    // scrubber. A word is written a cycle later, long before a pass reads it.
    reg                      write_enable_held;
    reg  [ADDRESS_WIDTH-1:0] write_address_held;
    reg  [15:0]              write_bits_held;
    wire [WORD_WIDTH-1:0]    write_word;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            write_enable_held  <= 1'b0;
            write_address_held <= {ADDRESS_WIDTH{1'b0}};
            write_bits_held    <= 16'd0;
        end else begin
            write_enable_held  <= write_enable;
            write_address_held <= write_address;
            write_bits_held    <= write_bits;
        end
    end

    secded_encode #(.DATA_WIDTH(16)) encode (
        .data (write_bits_held),
        .word (write_word)
    );

    // =======================================================================
    // Storage, port A for writes and scrub, port B for the pass 1 reader
    // =======================================================================
    // Both read ports take a second register, so no decode follows the slow
    // block RAM output in the same cycle.
    reg  [WORD_WIDTH-1:0] memory [0:DEPTH-1];
    reg  [WORD_WIDTH-1:0] port_a_data;
    reg  [WORD_WIDTH-1:0] port_a_held;
    reg  [WORD_WIDTH-1:0] port_b_data;
    reg  [WORD_WIDTH-1:0] port_b_held;

    wire                     scrub_read;
    wire                     scrub_write;
    reg  [ADDRESS_WIDTH-1:0] scrub_address;
    reg  [WORD_WIDTH-1:0]    scrub_word;

    wire                     port_a_write   = write_enable_held || scrub_write;
    wire [ADDRESS_WIDTH-1:0] port_a_address = write_enable_held ? write_address_held : scrub_address;
    wire [WORD_WIDTH-1:0]    port_a_word    = write_enable_held ? write_word : scrub_word;

    // Block RAM starts cleared, which is a valid code word
    integer index;
    initial
        for (index = 0; index < DEPTH; index = index + 1)
            memory[index] = {WORD_WIDTH{1'b0}};

    always @(posedge clk) begin
        if (port_a_write)
            memory[port_a_address] <= port_a_word;
        port_a_data <= memory[port_a_address];
        port_a_held <= port_a_data;
    end

    always @(posedge clk) begin
        port_b_data <= memory[read_address];
        port_b_held <= port_b_data;
    end

    // =======================================================================
    // Read port, corrected on read, four cycles from the address
    // =======================================================================
    wire [WORD_WIDTH-1:0] read_corrected;
    wire                  read_single_unused;
    wire                  read_double;

    mem_secded_pipe check_read (
        .clk            (clk),
        .word           (port_b_held),
        .corrected_word (read_corrected),
        .single_error   (read_single_unused),
        .double_error   (read_double)
    );

    always @* begin
        read_bits          = read_corrected[15:0];
        read_uncorrectable = read_double;
    end

    // =======================================================================
    // Scrubber
    // =======================================================================
    // A word is read when the ingest port is quiet, decoded in the two cycles
    // after its RAM registers, checked and written back corrected. The write-back is dropped when ingest wrote
    // the word after the scrub read, so an old value is never restored.
    localparam TIMER_WIDTH = $clog2(SCRUB_PERIOD);

    reg  [TIMER_WIDTH-1:0]   timer;
    reg  [3:0]               reading;
    reg                      repair;
    reg                      touched;
    reg                      hit;

    assign scrub_read  = timer == {TIMER_WIDTH{1'b0}} && !write_enable_held && !repair && reading == 4'd0;
    assign scrub_write = repair && !write_enable_held && !touched && !hit;

    wire [WORD_WIDTH-1:0] scrub_corrected;
    wire                  scrub_single;
    wire                  scrub_double;

    mem_secded_pipe check_scrub (
        .clk            (clk),
        .word           (port_a_held),
        .corrected_word (scrub_corrected),
        .single_error   (scrub_single),
        .double_error   (scrub_double)
    );

    // A write of ingest to the scrubbed word is registered as a hit. The hit
    // of the last cycle and the touched flag of the cycles before cover
    // every write since the scrub read, so the write-back never restores an
    // old value.
    wire overwritten = write_enable_held && write_address_held == scrub_address;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            timer         <= {TIMER_WIDTH{1'b0}};
            reading       <= 4'd0;
            repair        <= 1'b0;
            touched       <= 1'b0;
            hit           <= 1'b0;
            scrub_address <= {ADDRESS_WIDTH{1'b0}};
            scrub_word    <= {WORD_WIDTH{1'b0}};
            corrected     <= 1'b0;
            uncorrectable <= 1'b0;
        end else begin
            corrected     <= 1'b0;
            uncorrectable <= 1'b0;

            if (!(timer == {TIMER_WIDTH{1'b0}} && !scrub_read))
                timer <= timer + 1'b1;

            hit <= overwritten;
            if (scrub_read)
                touched <= 1'b0;
            else if (hit)
                touched <= 1'b1;

            // Check
            reading <= {reading[2:0], scrub_read};
            if (reading[3]) begin
                uncorrectable <= scrub_double;
                scrub_word    <= scrub_corrected;
                if (scrub_single && !touched && !hit)
                    repair <= 1'b1;
                else
                    scrub_address <= scrub_address + 1'b1;
            end

            // Write back
            if (repair && (touched || hit || scrub_write)) begin
                repair        <= 1'b0;
                corrected     <= scrub_write;
                scrub_address <= scrub_address + 1'b1;
            end
        end
    end

    // verilator lint_off UNUSED
    wire unused = &{1'b0, read_corrected[21:16], read_single_unused};
    // verilator lint_on UNUSED

endmodule

`default_nettype wire
