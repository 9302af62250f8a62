// ---------------------------------------------------------------------------
// twiddle_rom.v : twiddle coefficients from octant words
// ---------------------------------------------------------------------------
`default_nettype none

module twiddle_rom #(
    parameter QUARTER    = 1024,
    parameter INVERSE    = 0,
    parameter BLOCK      = 1,
    parameter TABLE_FILE = "twiddle_q1024.hex"
) (
    input  wire                        clk,
    input  wire                        en,
    input  wire [$clog2(QUARTER)+1:0]  exponent,
    output reg  signed [17:0]          coefficient_re,
    output reg  signed [17:0]          coefficient_im,
    output wire                        corrected,
    output wire                        uncorrectable
);

    localparam QUARTER_BITS = $clog2(QUARTER);
    localparam ADDRESS_BITS = QUARTER_BITS - 1;
    localparam WORDS        = QUARTER / 2;
    localparam integer BOUNDARY = (QUARTER + 2) / 3;
    localparam DATA_WIDTH   = 29;
    localparam WORD_WIDTH   = 36;

    localparam integer HALF_QUARTER = QUARTER / 2;

    // =======================================================================
    // Octant fold
    // =======================================================================
    wire [1:0]              quadrant = exponent[QUARTER_BITS +: 2];
    wire [QUARTER_BITS-1:0] residue  = exponent[QUARTER_BITS-1:0];
    wire                    swap     = residue > HALF_QUARTER[QUARTER_BITS-1:0];
    wire [QUARTER_BITS-1:0] point    = swap ? {QUARTER_BITS{1'b0}} - residue : residue;

    reg [ADDRESS_BITS-1:0] address_1;
    reg [1:0]              quadrant_1;
    reg                    swap_1;
    reg                    zero_1;
    reg                    region_1;

    // The address and every stage of the check flags start at zero, as the
    // flip-flops and the block RAM output latch do after configuration.
    // Without it the flags are unknown for the first enabled cycles.
    initial address_1 = {ADDRESS_BITS{1'b0}};

    always @(posedge clk)
        if (en) begin
            address_1  <= point[ADDRESS_BITS-1:0];
            quadrant_1 <= quadrant;
            swap_1     <= swap;
            zero_1     <= residue == {QUARTER_BITS{1'b0}};
            region_1   <= point >= BOUNDARY[QUARTER_BITS-1:0];
        end

    reg [4:0]              side_2;
    reg [4:0]              side_3;
    reg [4:0]              side_4;

    always @(posedge clk)
        if (en) begin
            side_2    <= {quadrant_1, swap_1, zero_1, region_1};
            side_3    <= side_2;
            side_4    <= side_3;
        end

    // =======================================================================
    // Table
    // =======================================================================
    function integer data_position(input integer index);
        integer position;
        integer count;
        begin
            data_position = 0;
            count = 0;
            for (position = 3; position < 2 * DATA_WIDTH + 8; position = position + 1)
                if ((position & (position - 1)) != 0) begin
                    if (count == index)
                        data_position = position;
                    count = count + 1;
                end
        end
    endfunction

    function [DATA_WIDTH-1:0] check_mask(input integer check);
        integer index;
        begin
            for (index = 0; index < DATA_WIDTH; index = index + 1)
                check_mask[index] = ((data_position(index) >> check) & 1) != 0;
        end
    endfunction

    // data_4 and its flags are formed from the registers of cycle 4
    wire [DATA_WIDTH-1:0] data_4;
    wire                  corrected_4;
    wire                  uncorrectable_4;

    generate
        if (BLOCK) begin : g_block
            localparam HAMMING_WIDTH = WORD_WIDTH - DATA_WIDTH - 1;

            (* no_rw_check *)
            reg [WORD_WIDTH-1:0] table_words [0:WORDS-1];
            reg [WORD_WIDTH-1:0]   read_2;
            reg [WORD_WIDTH-1:0]   word_3;
            reg [ADDRESS_BITS-1:0] address_2;
            reg [ADDRESS_BITS-1:0] address_3;

            initial $readmemh(TABLE_FILE, table_words);

            initial begin
                read_2    = {WORD_WIDTH{1'b0}};
                word_3    = {WORD_WIDTH{1'b0}};
                address_2 = {ADDRESS_BITS{1'b0}};
                address_3 = {ADDRESS_BITS{1'b0}};
            end

            // The check is split over the register of cycle 4. The syndrome
            // and the parity of the word are registered, and the decoder
            // then sees a word of zero data with the syndrome as its check
            // bits, so only the bit select is left after the register. Data
            // bit i sits at the i-th Hamming position from 3 up that is not
            // a power of two, as in secded_encode.
            wire [HAMMING_WIDTH-1:0] syndrome;

            genvar check;
            for (check = 0; check < HAMMING_WIDTH; check = check + 1) begin : g_syndrome
                localparam [DATA_WIDTH-1:0] MASK = check_mask(check);
                assign syndrome[check] = word_3[DATA_WIDTH + check] ^ (^(word_3[DATA_WIDTH-1:0] & MASK));
            end

            reg [WORD_WIDTH-1:0]    word_4;
            reg [HAMMING_WIDTH-1:0] syndrome_4;
            reg                     odd_4;
            reg [ADDRESS_BITS-1:0]  address_4;

            initial begin
                word_4     = {WORD_WIDTH{1'b0}};
                syndrome_4 = {HAMMING_WIDTH{1'b0}};
                odd_4      = 1'b0;
                address_4  = {ADDRESS_BITS{1'b0}};
            end

            wire [WORD_WIDTH-1:0] pattern = {odd_4 ^ (^syndrome_4), syndrome_4, {DATA_WIDTH{1'b0}}};
            wire [WORD_WIDTH-1:0] flipped;
            /* verilator lint_off UNUSEDSIGNAL */
            wire [DATA_WIDTH-1:0] unused_data;
            /* verilator lint_on UNUSEDSIGNAL */

            secded_decode #(.DATA_WIDTH(DATA_WIDTH)) u_locate (
                .word(pattern), .data(unused_data), .corrected_word(flipped),
                .single_error(corrected_4), .double_error(uncorrectable_4)
            );

            wire [WORD_WIDTH-1:0] repaired = word_4 ^ pattern ^ flipped;

            assign data_4 = repaired[DATA_WIDTH-1:0];

            // The repaired word is registered and written back through the
            // second port a cycle after the check, so the decoder does not
            // drive the block RAM's address and enable pins. The write is
            // skipped when the read port samples the same word in the same
            // cycle, because that collision returns undefined data; the next
            // read of the word repairs it again.
            reg                    repair_5;
            reg [WORD_WIDTH-1:0]   repaired_5;
            reg [ADDRESS_BITS-1:0] address_5;

            initial begin
                repair_5   = 1'b0;
                repaired_5 = {WORD_WIDTH{1'b0}};
                address_5  = {ADDRESS_BITS{1'b0}};
            end

            wire write_back = repair_5 & (address_1 != address_5);

            always @(posedge clk)
                if (en) begin
                    address_2 <= address_1;
                    address_3 <= address_2;
                    read_2    <= table_words[address_1];
                    if (write_back)
                        table_words[address_5] <= repaired_5;
                end

            always @(posedge clk)
                if (en) begin
                    word_3     <= read_2;
                    word_4     <= word_3;
                    syndrome_4 <= syndrome;
                    odd_4      <= ^word_3;
                    address_4  <= address_3;
                    repair_5   <= corrected_4;
                    repaired_5 <= repaired;
                    address_5  <= address_4;
                end
        end else begin : g_logic
            // Check bits are not needed in LUTs, where configuration
            // scrubbing covers the table
            (* rom_style = "logic" *)
            reg [WORD_WIDTH-1:0] table_words [0:WORDS-1];
            reg [DATA_WIDTH-1:0] read_2;
            reg [DATA_WIDTH-1:0] word_3;
            reg [DATA_WIDTH-1:0] word_4;

            initial $readmemh(TABLE_FILE, table_words);

            /* verilator lint_off UNUSEDSIGNAL */
            wire [WORD_WIDTH-1:0] entry = table_words[address_1];
            /* verilator lint_on UNUSEDSIGNAL */

            always @(posedge clk)
                if (en) begin
                    read_2 <= entry[DATA_WIDTH-1:0];
                    word_3 <= read_2;
                    word_4 <= word_3;
                end

            assign data_4          = word_4;
            assign corrected_4     = 1'b0;
            assign uncorrectable_4 = 1'b0;
        end
    endgenerate

    // =======================================================================
    // Unfold
    // =======================================================================
    wire [1:0] quadrant_4 = side_4[4:3];
    wire       swap_4     = side_4[2];
    wire       zero_4     = side_4[1];
    wire       region_4   = side_4[0];

    wire        extra      = data_4[28];
    wire [15:0] sine       = zero_4 ? 16'd0 : {region_4, ~region_4 & extra, data_4[27:14]};
    wire [14:0] complement = zero_4 ? 15'd0 : {region_4 & extra, data_4[13:0]};

    // Each coefficient is +-sine or +-(65,536 - complement), written as
    // (magnitude ^ invert) + constant so that one adder finishes it.
    wire odd_quadrant = quadrant_4 == 2'd1;
    wire sine_re      = swap_4 ^ odd_quadrant;
    wire negate_re    = quadrant_4 != 2'd0;
    wire negate_im    = INVERSE ? quadrant_4 == 2'd2 : quadrant_4 != 2'd2;

    function [35:0] operands(input use_sine, input negate, input [15:0] s, input [14:0] c);
        reg [17:0] magnitude;
        reg [17:0] constant;
        reg        invert;
        begin
            magnitude = use_sine ? {2'b00, s} : {3'b000, c};
            case ({use_sine, negate})
                2'b10:   begin invert = 1'b0; constant = 18'h00000; end
                2'b11:   begin invert = 1'b1; constant = 18'h00001; end
                2'b00:   begin invert = 1'b1; constant = 18'h10001; end
                default: begin invert = 1'b0; constant = 18'h30000; end
            endcase
            operands = {magnitude ^ {18{invert}}, constant};
        end
    endfunction

    reg [35:0] operands_re;
    reg [35:0] operands_im;
    reg [1:0]  flags_5;
    reg [1:0]  flags_6;

    initial begin
        flags_5 = 2'b00;
        flags_6 = 2'b00;
    end

    always @(posedge clk)
        if (en) begin
            operands_re    <= operands(sine_re, negate_re, sine, complement);
            operands_im    <= operands(~sine_re, negate_im, sine, complement);
            coefficient_re <= operands_re[35:18] + operands_re[17:0];
            coefficient_im <= operands_im[35:18] + operands_im[17:0];
            flags_5        <= {uncorrectable_4, corrected_4};
            flags_6        <= flags_5;
        end

    assign corrected     = flags_6[0];
    assign uncorrectable = flags_6[1];

endmodule

`default_nettype wire
