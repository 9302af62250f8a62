// ---------------------------------------------------------------------------
// mem_secded_pipe.v : two-cycle SECDED check of a 16-bit word
// ---------------------------------------------------------------------------
`default_nettype none

// The code is the one of secded_encode, data bit i at the i-th position
// from 3 up that is not a power of two. The syndrome is taken in the first
// cycle, the flags and the corrected word in the second.
module mem_secded_pipe (
    input  wire        clk,
    input  wire [21:0] word,
    output reg  [21:0] corrected_word,
    output reg         single_error,
    output reg         double_error
);

    // Syndrome
    wire [21:0] recoded;

    secded_encode #(.DATA_WIDTH(16)) encode (
        .data (word[15:0]),
        .word (recoded)
    );

    reg  [21:0] held;
    reg  [4:0]  syndrome;
    reg         odd;

    always @(posedge clk) begin
        held     <= word;
        syndrome <= recoded[20:16] ^ word[20:16];
        odd      <= ^word;
    end

    // Flags and correction
    function integer data_position(input integer data_bit);
        integer position;
        integer count;
        begin
            data_position = 0;
            count = 0;
            for (position = 3; position < 40; position = position + 1)
                if ((position & (position - 1)) != 0) begin
                    if (count == data_bit)
                        data_position = position;
                    count = count + 1;
                end
        end
    endfunction

    localparam integer LAST_POSITION = 21;

    wire [21:0] flip;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin : data_flip
            localparam integer POSITION = data_position(bit_index);
            assign flip[bit_index] = odd && syndrome == POSITION[4:0];
        end
        for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin : check_flip
            assign flip[16 + bit_index] = odd && syndrome == (5'd1 << bit_index);
        end
    endgenerate

    assign flip[21] = odd && syndrome == 5'd0;

    wire pointed = syndrome <= LAST_POSITION[4:0];

    always @(posedge clk) begin
        corrected_word <= held ^ flip;
        single_error   <= odd && pointed;
        double_error   <= (!odd && syndrome != 5'd0) || (odd && !pointed);
    end

    // verilator lint_off UNUSED
    wire unused = &{1'b0, recoded[21], recoded[15:0]};
    // verilator lint_on UNUSED

endmodule

`default_nettype wire
