// ---------------------------------------------------------------------------
// top_counters.v : counter events of every domain for the registers
// ---------------------------------------------------------------------------
`default_nettype none

module top_counters #(
    parameter CORE_WIDTH = 26
) (
    // link_in
    input  wire                   link_clk,
    input  wire                   link_rst,
    input  wire                   count_rst,
    input  wire                   line_committed,
    input  wire [15:0]            crc_errors_gray,
    input  wire [15:0]            dropped_frames_gray,

    // sdram
    input  wire                   sdram_clk,
    input  wire                   sdram_rst,
    input  wire                   frame_dropped,
    input  wire                   block_lost,
    input  wire                   ingest_parity_error,
    input  wire                   pass_parity_error,
    input  wire                   presence_corrected,
    input  wire                   presence_uncorrectable,
    input  wire                   message_error,

    // core
    input  wire                   core_clk,
    input  wire                   core_rst,
    input  wire [15:0]            lines_missing,
    input  wire [CORE_WIDTH-1:0]  saturations_pass1,
    input  wire [CORE_WIDTH-1:0]  saturations_pass2,
    input  wire [CORE_WIDTH-1:0]  saturations_pass3,
    input  wire [15:0]            core_parity_lines,
    input  wire [15:0]            core_corrected,
    input  wire [15:0]            core_uncorrectable,

    // ctrl
    input  wire                   clk,
    input  wire                   rst,
    input  wire [3:0]             count_select,
    output reg  [7:0]             count_delta
);

    localparam [3:0] FRAMES_RECEIVED   = 4'd0;
    localparam [3:0] CRC_ERRORS        = 4'd1;
    localparam [3:0] DROPPED_FRAMES    = 4'd2;
    localparam [3:0] LINES_MISSING     = 4'd3;
    localparam [3:0] BLOCKS_LOST       = 4'd5;
    localparam [3:0] SATURATIONS_PASS1 = 4'd7;
    localparam [3:0] SATURATIONS_PASS2 = 4'd8;
    localparam [3:0] SATURATIONS_PASS3 = 4'd9;
    localparam [3:0] CORRECTED         = 4'd10;
    localparam [3:0] UNCORRECTABLE     = 4'd11;
    localparam [3:0] PARITY_ERRORS     = 4'd12;
    localparam [3:0] SEQUENCE_ERRORS   = 4'd14;

    // =======================================================================
    // link_in events
    // =======================================================================
    // The deframer's counters advance together in the cycle of a frame's
    // result, so a step of the dropped count without a step of the CRC count
    // is a frame dropped with a good CRC (header, cut short or no staging
    // slot). A frame cut short by a new marker is counted as received too,
    // because the link exports no separate count of those. A gray count
    // steps exactly when its binary value does, so the steps are found on
    // the gray words and registered before the event adders, with the
    // commit pulse kept in step.
    reg  [15:0] crc_last;
    reg  [15:0] dropped_last;
    reg         crc_step;
    reg         dropped_step;
    reg         committed;

    // The last words follow the counts through a link_in reset, which
    // leaves the counts, so no step is seen when that reset ends. Both are
    // cleared by the board reset alone.
    always @(posedge link_clk or posedge count_rst)
        if (count_rst) begin
            crc_last     <= 16'd0;
            dropped_last <= 16'd0;
        end else begin
            crc_last     <= crc_errors_gray;
            dropped_last <= dropped_frames_gray;
        end

    always @(posedge link_clk or posedge link_rst)
        if (link_rst) begin
            crc_step     <= 1'b0;
            dropped_step <= 1'b0;
            committed    <= 1'b0;
        end else begin
            crc_step     <= crc_errors_gray != crc_last;
            dropped_step <= dropped_frames_gray != dropped_last;
            committed    <= line_committed;
        end

    wire other_drop = dropped_step & ~crc_step;

    wire [20:0] link_remaining;
    wire [2:0]  link_taken;

    // Frame events come at most one a frame, so 8-bit sums suffice
    top_event_link #(.FIELDS(3), .WIDTH(8)) link_events (
        .source_clk (link_clk),
        .source_rst (link_rst),
        .amount     ({7'd0, other_drop,
                      7'd0, crc_step,
                      7'd0, committed | other_drop}),
        .ctrl_clk   (clk),
        .ctrl_rst   (rst),
        .remaining  (link_remaining),
        .taken      (link_taken)
    );

    // =======================================================================
    // sdram events
    // =======================================================================
    wire [41:0] sdram_remaining;
    wire [5:0]  sdram_taken;

    // At most one event a cycle each, and a transfer every few tens of
    // cycles, so 8-bit sums suffice
    top_event_link #(.FIELDS(6), .WIDTH(8)) sdram_events (
        .source_clk (sdram_clk),
        .source_rst (sdram_rst),
        .amount     ({7'd0, message_error,
                      7'd0, presence_uncorrectable,
                      7'd0, presence_corrected,
                      6'd0, {1'b0, ingest_parity_error} + {1'b0, pass_parity_error},
                      7'd0, block_lost,
                      7'd0, frame_dropped}),
        .ctrl_clk   (clk),
        .ctrl_rst   (rst),
        .remaining  (sdram_remaining),
        .taken      (sdram_taken)
    );

    // =======================================================================
    // core events
    // =======================================================================
    // Saturation counts of a whole pass arrive at once and need the wide
    // sums, the other events fit 16 bits.
    wire [27:0] core_remaining;
    wire [3:0]  core_taken;

    top_event_link #(.FIELDS(4), .WIDTH(16)) core_events (
        .source_clk (core_clk),
        .source_rst (core_rst),
        .amount     ({core_uncorrectable, core_corrected, core_parity_lines, lines_missing}),
        .ctrl_clk   (clk),
        .ctrl_rst   (rst),
        .remaining  (core_remaining),
        .taken      (core_taken)
    );

    wire [20:0] saturation_remaining;
    wire [2:0]  saturation_taken;

    top_event_link #(.FIELDS(3), .WIDTH(CORE_WIDTH)) saturation_events (
        .source_clk (core_clk),
        .source_rst (core_rst),
        .amount     ({saturations_pass3, saturations_pass2, saturations_pass1}),
        .ctrl_clk   (clk),
        .ctrl_rst   (rst),
        .remaining  (saturation_remaining),
        .taken      (saturation_taken)
    );

    // =======================================================================
    // Hand-over
    // =======================================================================
    // A field holds at most 127 events, so two fields of one counter never
    // exceed the 8 bits of count_delta. A field is taken whole in the cycle
    // before its counter reaches the head of the ring, and count_delta is
    // registered, so it meets the head in the next cycle.
    assign link_taken       = {count_select == DROPPED_FRAMES, count_select == CRC_ERRORS,
                               count_select == FRAMES_RECEIVED};
    assign sdram_taken      = {count_select == SEQUENCE_ERRORS, count_select == UNCORRECTABLE,
                               count_select == CORRECTED, count_select == PARITY_ERRORS,
                               count_select == BLOCKS_LOST, count_select == DROPPED_FRAMES};
    assign core_taken       = {count_select == UNCORRECTABLE, count_select == CORRECTED,
                               count_select == PARITY_ERRORS, count_select == LINES_MISSING};
    assign saturation_taken = {count_select == SATURATIONS_PASS3, count_select == SATURATIONS_PASS2,
                               count_select == SATURATIONS_PASS1};

    function [7:0] share(input [6:0] left, input selected);
        share = selected ? {1'b0, left} : 8'd0;
    endfunction

    wire [7:0] dropped = share(link_remaining[14 +: 7], link_taken[2]) +
                         share(sdram_remaining[0 +: 7], sdram_taken[0]);
    wire [7:0] parity  = share(sdram_remaining[14 +: 7], sdram_taken[2]) +
                         share(core_remaining[7 +: 7], core_taken[1]);
    wire [7:0] fixed   = share(sdram_remaining[21 +: 7], sdram_taken[3]) +
                         share(core_remaining[14 +: 7], core_taken[2]);
    wire [7:0] double  = share(sdram_remaining[28 +: 7], sdram_taken[4]) +
                         share(core_remaining[21 +: 7], core_taken[3]);

    // Only one counter is selected at a time, so the rest are merged
    wire [7:0] delta = dropped | parity | fixed | double |
                       share(link_remaining[0 +: 7], link_taken[0]) |
                       share(link_remaining[7 +: 7], link_taken[1]) |
                       share(sdram_remaining[7 +: 7], sdram_taken[1]) |
                       share(sdram_remaining[35 +: 7], sdram_taken[5]) |
                       share(core_remaining[0 +: 7], core_taken[0]) |
                       share(saturation_remaining[0 +: 7], saturation_taken[0]) |
                       share(saturation_remaining[7 +: 7], saturation_taken[1]) |
                       share(saturation_remaining[14 +: 7], saturation_taken[2]);

    always @(posedge clk or posedge rst)
        if (rst)
            count_delta <= 8'd0;
        else
            count_delta <= delta;

endmodule

`default_nettype wire
