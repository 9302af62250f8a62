// ---------------------------------------------------------------------------
// io_check.v : input link placed on its package pins
// ---------------------------------------------------------------------------
`default_nettype none

module io_check (
    input  wire       clk_osc,
    input  wire       lin_clk,
    input  wire       lin_frame,
    input  wire [3:0] lin_data,
    output reg        fault
);

    // clk_osc stands in for ctrl and sdram, and every output of the link is
    // folded into one pin so that nothing is trimmed.
    wire        link_clk, link_rst, count_rst, osc_rst;
    wire        eclk_stop, divider_reset, beacon, link_reset_request;
    wire [3:0]  frame_bits;
    wire [15:0] lane_bits;
    wire        clock_present, loss_event, return_event;

    lin_phy phy (
        .lin_clk       (lin_clk),
        .lin_frame     (lin_frame),
        .lin_data      (lin_data),
        .eclk_stop     (eclk_stop),
        .divider_reset (divider_reset),
        .link_clk      (link_clk),
        .frame_bits    (frame_bits),
        .lane_bits     (lane_bits)
    );

    rst_sync osc_reset (.clk(clk_osc), .arst(1'b0), .rst(osc_rst));
    rst_sync link_reset (.clk(link_clk), .arst(link_reset_request), .rst(link_rst));
    rst_sync count_reset (.clk(link_clk), .arst(1'b0), .rst(count_rst));

    lin_monitor monitor (
        .clk                (clk_osc),
        .rst                (osc_rst),
        .beacon             (beacon),
        .loss_cycles        (8'd16),
        .link_reset_request (link_reset_request),
        .eclk_stop          (eclk_stop),
        .divider_reset      (divider_reset),
        .clock_present      (clock_present),
        .loss_event         (loss_event),
        .return_event       (return_event)
    );

    wire        locked, link_held, line_committed, staging_held, link_reset_event;
    wire [1:0]  offset, lines_ready;
    wire [15:0] crc_errors, dropped_frames, marker_errors;
    wire [35:0] ready_line;
    wire [47:0] ready_take, ready_block;
    wire [95:0] read_data;
    wire [2:0]  read_parity_error;
    reg  [11:0] read_index;

    lin_link #(
        .LOG2N (12)
    ) link (
        .link_clk            (link_clk),
        .link_rst            (link_rst),
        .count_rst           (count_rst),
        .frame_bits          (frame_bits),
        .lane_bits           (lane_bits),
        .beacon              (beacon),
        .locked              (locked),
        .offset              (offset),
        .link_held           (link_held),
        .line_committed      (line_committed),
        .crc_errors_gray     (crc_errors),
        .dropped_frames_gray (dropped_frames),
        .marker_errors_gray  (marker_errors),
        .sdram_clk           (clk_osc),
        .sdram_rst           (osc_rst),
        .lines_ready         (lines_ready),
        .ready_line          (ready_line),
        .ready_take          (ready_take),
        .ready_block         (ready_block),
        .read_index          (read_index),
        .read_data           (read_data),
        .read_parity_error   (read_parity_error),
        .line_release        (lines_ready[0]),
        .staging_held        (staging_held),
        .link_reset_event    (link_reset_event)
    );

    // Output fold, two register stages per domain
    reg [15:0] link_fold;
    reg        link_bit;
    reg [7:0]  osc_fold;
    reg [3:0]  header_fold;

    always @(posedge link_clk) begin
        link_fold <= crc_errors ^ dropped_frames ^ marker_errors ^
                     {11'd0, locked, offset, link_held, line_committed};
        link_bit  <= ^link_fold;
    end

    integer part;
    always @(posedge clk_osc or posedge osc_rst) begin
        if (osc_rst) begin
            read_index <= 12'd0;
            osc_fold    <= 8'd0;
            header_fold <= 4'd0;
            fault       <= 1'b0;
        end else begin
            read_index <= read_index + 12'd1;
            for (part = 0; part < 8; part = part + 1)
                osc_fold[part] <= ^read_data[12*part +: 12];
            for (part = 0; part < 3; part = part + 1)
                header_fold[part] <= ^{ready_line[12*part +: 12], ready_take[16*part +: 16],
                                       ready_block[16*part +: 16]};
            header_fold[3] <= ^{read_parity_error, lines_ready, staging_held, link_reset_event};
            fault <= ^{osc_fold, header_fold, clock_present, loss_event, return_event, link_bit};
        end
    end

endmodule

`default_nettype wire
