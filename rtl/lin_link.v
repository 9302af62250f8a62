// ---------------------------------------------------------------------------
// lin_link.v : input link fabric, alignment to staging
// ---------------------------------------------------------------------------
`default_nettype none

module lin_link #(
    parameter LOG2N = 12
) (
    // link_in domain
    input  wire             link_clk,
    input  wire             link_rst,
    input  wire [3:0]       frame_bits,
    input  wire [15:0]      lane_bits,
    output wire             beacon,
    output wire             locked,
    output wire [1:0]       offset,
    output wire             link_held,
    output wire             line_committed,
    output wire [15:0]      crc_errors_gray,
    output wire [15:0]      dropped_frames_gray,
    output wire [15:0]      marker_errors_gray,

    // sdram domain
    input  wire             sdram_clk,
    input  wire             sdram_rst,
    output wire [1:0]       lines_ready,
    output wire [35:0]      ready_line,
    output wire [47:0]      ready_take,
    output wire [47:0]      ready_block,
    output wire [2:0]       lines_held,
    output wire             third_skipped,
    input  wire [LOG2N-1:0] read_index,
    output wire [95:0]      read_data,
    output wire [2:0]       read_parity_error,
    input  wire             line_release,
    output wire             staging_held,
    output wire             link_reset_event
);

    // Free-running, never reset, so the clock monitor sees it while the
    // domain is held in reset.
    /* verilator lint_off PROCASSINIT */
    reg [3:0] beacon_count = 4'd0;
    /* verilator lint_on PROCASSINIT */
    always @(posedge link_clk)
        beacon_count <= beacon_count + 4'd1;
    assign beacon = beacon_count[3];

    // Alignment
    wire [15:0] word;
    wire        frame_start;
    wire        marker_error;

    lin_align align (
        .clk          (link_clk),
        .rst          (link_rst),
        .frame_bits   (frame_bits),
        .lane_bits    (lane_bits),
        .word         (word),
        .frame_start  (frame_start),
        .locked       (locked),
        .offset       (offset),
        .marker_error (marker_error)
    );

    // Deframing
    wire             frame_begin;
    wire             sample_valid;
    wire [LOG2N-1:0] sample_index;
    wire [15:0]      sample_word;
    wire [15:0]      take;
    wire [15:0]      block;
    wire [11:0]      line_number;
    wire             line_end;
    wire             line_good;
    wire             crc_error;
    wire             header_error;
    wire             aborted;

    lin_deframe #(
        .LOG2N (LOG2N)
    ) deframe (
        .clk              (link_clk),
        .rst              (link_rst),
        .link_word        (word),
        .link_frame_start (frame_start),
        .frame_begin      (frame_begin),
        .sample_valid     (sample_valid),
        .sample_index     (sample_index),
        .sample_word      (sample_word),
        .take             (take),
        .block            (block),
        .line_number      (line_number),
        .line_end         (line_end),
        .line_good        (line_good),
        .crc_error        (crc_error),
        .header_error     (header_error),
        .aborted          (aborted)
    );

    // Staging
    wire overflow;

    lin_staging #(
        .LOG2N (LOG2N)
    ) staging (
        .write_clk         (link_clk),
        .write_rst         (link_rst),
        .frame_begin       (frame_begin),
        .sample_valid      (sample_valid),
        .sample_index      (sample_index),
        .sample_word       (sample_word),
        .take              (take),
        .block             (block),
        .line_number       (line_number),
        .line_end          (line_end),
        .line_good         (line_good),
        .committed         (line_committed),
        .overflow          (overflow),
        .write_held        (link_held),
        .read_clk          (sdram_clk),
        .read_rst          (sdram_rst),
        .lines_ready       (lines_ready),
        .ready_line        (ready_line),
        .ready_take        (ready_take),
        .ready_block       (ready_block),
        .lines_held        (lines_held),
        .third_skipped     (third_skipped),
        .read_index        (read_index),
        .read_data         (read_data),
        .read_parity_error (read_parity_error),
        .line_release      (line_release),
        .read_held         (staging_held),
        .link_reset_event  (link_reset_event)
    );

    // Counters, triplicated with a local reset stage
    wire [2:0] count_reset;
    wire       count_reset_voted;

    rst_fanout count_fanout (
        .clk      (link_clk),
        .rst_in   ({3{link_rst}}),
        .rst_copy (count_reset),
        .rst      (count_reset_voted)
    );

    wire        dropped = crc_error | header_error | aborted | overflow;
    wire [2:0]  events  = {crc_error, dropped, marker_error};
    wire [47:0] counts;
    wire [47:0] counts_next;
    wire [47:0] counts_gray;
    wire [47:0] published;

    genvar c;
    generate
        for (c = 0; c < 3; c = c + 1) begin : step
            wire [15:0] count = counts[16*c +: 16];

            assign counts_next[16*c +: 16] = events[c] ? count + 16'd1 : count;
            assign counts_gray[16*c +: 16] = count ^ (count >> 1);
        end
    endgenerate

    lin_triple #(
        .WIDTH (48)
    ) counters (
        .clk      (link_clk),
        .rst_copy (count_reset),
        .d        (counts_next),
        .q        (counts)
    );

    // Gray words for the other domains
    // They are registered again in three copies of their own, so that the
    // far consumers (the ctrl counters and the ingest mover) pull these
    // copies and not the count registers away from their adders. A count
    // steps by one, so its registered gray word still changes in one bit.
    lin_triple #(
        .WIDTH (48)
    ) publish (
        .clk      (link_clk),
        .rst_copy (count_reset),
        .d        (counts_gray),
        .q        (published)
    );

    assign crc_errors_gray     = published[47:32];
    assign dropped_frames_gray = published[31:16];
    assign marker_errors_gray  = published[15:0];

    // verilator lint_off UNUSED
    wire unused = count_reset_voted;
    // verilator lint_on UNUSED

endmodule

`default_nettype wire
