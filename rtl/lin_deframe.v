// ---------------------------------------------------------------------------
// lin_deframe.v : input frame parsing, header and CRC checks
// ---------------------------------------------------------------------------
`default_nettype none

module lin_deframe #(
    parameter LOG2N = 12
) (
    input  wire             clk,
    input  wire             rst,
    input  wire [15:0]      link_word,
    input  wire             link_frame_start,

    output wire             frame_begin,
    output wire             sample_valid,
    output wire [LOG2N-1:0] sample_index,
    output wire [15:0]      sample_word,
    output wire [15:0]      take,
    output wire [15:0]      block,
    output wire [11:0]      line_number,

    output wire             line_end,
    output wire             line_good,
    output wire             crc_error,
    output wire             header_error,
    output wire             aborted
);

    localparam N  = 1 << LOG2N;
    localparam PW = LOG2N + 1;

    localparam [PW-1:0] WORD_TAKE      = 2;
    localparam [PW-1:0] WORD_BLOCK     = 3;
    localparam [PW-1:0] WORD_LINE      = 4;
    localparam [PW-1:0] WORD_FIRST     = 6;
    localparam [PW-1:0] WORD_LAST      = N + 5;
    localparam [PW-1:0] WORD_CRC_LOW   = N + 7;

    // Local reset stage
    wire [2:0] rst_copy;
    wire       rst_local;

    rst_fanout fanout (
        .clk      (clk),
        .rst_in   ({3{rst}}),
        .rst_copy (rst_copy),
        .rst      (rst_local)
    );

    // Input stage
    // The frame start fans out to every state bit, so it is registered here
    // in three copies beside the state instead of arriving from the
    // aligner's vote. The word is registered with it.
    wire       frame_start;
    reg [15:0] word;

    lin_triple #(
        .WIDTH (1)
    ) start_stage (
        .clk      (clk),
        .rst_copy (rst_copy),
        .d        (link_frame_start),
        .q        (frame_start)
    );

    always @(posedge clk)
        word <= link_word;

    // ------------------------------------------------------------------------
    // Triplicated state
    // ------------------------------------------------------------------------
    // {active, position, take, block, line, header_bad, closing, index,
    // sample, frame_begin, sample_valid, line_end, line_good, crc_error,
    // header_error, aborted}. The sample is voted too, because its parity
    // is formed only in the staging. closing marks word N+7 and is set a
    // cycle ahead, so the line result sees no position compare.
    localparam STATE = 1 + PW + 16 + 16 + 12 + 1 + 1 + LOG2N + 16 + 7;

    wire [STATE-1:0] state;
    wire             active;
    wire [PW-1:0]    position;
    wire             header_bad;
    wire             closing;

    assign {active, position, take, block, line_number, header_bad, closing, sample_index,
            sample_word, frame_begin, sample_valid, line_end, line_good, crc_error, header_error,
            aborted} = state;

    wire closing_next = active && !frame_start && position == WORD_CRC_LOW - 1;

    // ------------------------------------------------------------------------
    // Checksum
    // ------------------------------------------------------------------------
    // The checksum has a word register of its own, and its clear and enable
    // are registered a cycle ahead from the next frame start and position,
    // so the XOR tree sees neither the start vote nor the position compare.
    // Both halves are compared with the final CRC a cycle early, the high
    // word as it is held and the low word as it arrives, because the CRC
    // does not change after WORD_LAST. The results are triplicated, so that
    // one upset cannot pass a line whose CRC is wrong.
    wire crc_clear;
    wire crc_enable;
    wire high_equal;
    wire low_equal;
    wire high_match;
    wire low_match;

    // An active frame is always at WORD_TAKE or later
    wire enable_next = !link_frame_start && (frame_start || (active && position < WORD_LAST));

    lin_triple #(
        .WIDTH (2)
    ) crc_stage (
        .clk      (clk),
        .rst_copy (rst_copy),
        .d        ({link_frame_start, enable_next}),
        .q        ({crc_clear, crc_enable})
    );

    lin_deframe_checksum checksum (
        .clk        (clk),
        .rst        (rst_local),
        .clear      (crc_clear),
        .enable     (crc_enable),
        .link_word  (link_word),
        .high_equal (high_equal),
        .low_equal  (low_equal)
    );

    lin_triple #(
        .WIDTH (2)
    ) crc_match (
        .clk      (clk),
        .rst_copy (rst_copy),
        .d        ({high_equal, low_equal}),
        .q        ({high_match, low_match})
    );

    wire crc_ok = high_match && low_match;

    // Frame position, word 2 follows the start
    reg          active_next;
    reg [PW-1:0] position_next;

    always @* begin
        active_next   = active;
        position_next = position;
        if (frame_start) begin
            active_next   = 1'b1;
            position_next = WORD_TAKE;
        end else if (closing)
            active_next   = 1'b0;
        else if (active)
            position_next = position + {{(PW-1){1'b0}}, 1'b1};
    end

    // Header
    wire        header_word = active && !frame_start;
    wire [15:0] take_next   = header_word && position == WORD_TAKE ? word : take;
    wire [15:0] block_next  = header_word && position == WORD_BLOCK ? word : block;
    wire [11:0] line_next   = header_word && position == WORD_LINE ? word[11:0] : line_number;
    wire        bad_next    = header_word && position == WORD_LINE ? |word[15:LOG2N] : header_bad;

    // Samples and line result. A new marker inside a frame cuts the frame
    // short.
    wire             ending      = closing && !frame_start;
    wire [LOG2N-1:0] index_next  = position[LOG2N-1:0] - WORD_FIRST[LOG2N-1:0];
    wire [6:0]       events_next = {frame_start,
                                    header_word && position >= WORD_FIRST && position <= WORD_LAST,
                                    (active && frame_start) || ending,
                                    ending && crc_ok && !header_bad,
                                    ending && !crc_ok,
                                    ending && crc_ok && header_bad,
                                    active && frame_start};

    lin_triple #(
        .WIDTH (STATE)
    ) control (
        .clk      (clk),
        .rst_copy (rst_copy),
        .d        ({active_next, position_next, take_next, block_next, line_next, bad_next,
                    closing_next, index_next, word, events_next}),
        .q        (state)
    );

endmodule

// ---------------------------------------------------------------------------
// Checksum with its own word register, kept as its own hierarchy
// ---------------------------------------------------------------------------
// The word register loads the same value as the deframer's word, and
// synthesis would merge the two without the boundary.
// verilator lint_off DECLFILENAME
(* keep_hierarchy *)
module lin_deframe_checksum (
    input  wire        clk,
    input  wire        rst,
    input  wire        clear,
    input  wire        enable,
    input  wire [15:0] link_word,
    output wire        high_equal,
    output wire        low_equal
);

    reg  [15:0] word;
    wire [31:0] crc;

    always @(posedge clk)
        word <= link_word;

    crc32_bzip2 checksum (
        .clk    (clk),
        .rst    (rst),
        .clear  (clear),
        .enable (enable),
        .data   (word),
        .crc    (crc)
    );

    assign high_equal = word == crc[31:16];
    assign low_equal  = link_word == crc[15:0];

endmodule
// verilator lint_on DECLFILENAME

`default_nettype wire
