// ---------------------------------------------------------------------------
// lin_align.v : bit alignment of the input link to 16-bit words
// ---------------------------------------------------------------------------
`default_nettype none

module lin_align (
    input  wire        clk,
    input  wire        rst,
    input  wire [3:0]  frame_bits,
    input  wire [15:0] lane_bits,

    output reg  [15:0] word,
    output wire        frame_start,
    output wire        locked,
    output wire [1:0]  offset,
    output wire        marker_error
);

    localparam [15:0] MARKER_FIRST  = 16'h1ACF;
    localparam [15:0] MARKER_SECOND = 16'hFC1D;

    // Four captures of history per lane, index 0 the earliest bit. The
    // earliest capture of the frame lane is read only by the search, which
    // takes it from the next history.
    /* verilator lint_off UNUSEDSIGNAL */
    reg [15:0] frame_history;
    /* verilator lint_on UNUSEDSIGNAL */
    reg [63:0] lane_history;

    integer lane;

    wire [15:0] frame_next = {frame_bits, frame_history[15:4]};
    reg  [63:0] lane_next;

    always @(*)
        for (lane = 0; lane < 4; lane = lane + 1)
            lane_next[16*lane +: 16] = {lane_bits[4*lane +: 4], lane_history[16*lane+4 +: 12]};

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            frame_history <= 16'd0;
            lane_history  <= 64'd0;
        end else begin
            frame_history <= frame_next;
            lane_history  <= lane_next;
        end
    end

    // Word starting at bit time s, each lane most significant bit first
    function [15:0] word_at;
        input [63:0] history;
        input integer start;
        integer i, k;
        begin
            word_at = 16'd0;
            for (i = 0; i < 4; i = i + 1)
                for (k = 0; k < 4; k = k + 1)
                    word_at[4*i+3-k] = history[16*i + start + k];
        end
    endfunction

    // Marker search at the four offsets. The search runs on the history
    // of the next cycle and is registered, so that the compare and the
    // word select fall in different cycles.
    wire [3:0]  hit_next;
    wire [3:0]  hit;
    wire [63:0] candidate;
    wire [3:0]  frame_candidate;

    genvar o;
    generate
        for (o = 0; o < 4; o = o + 1) begin : search
            assign hit_next[o] = (frame_next[o +: 4] == 4'b0000) &&
                                 (frame_next[o+4 +: 4] == 4'b1111) &&
                                 (word_at(lane_next, o + 4) == MARKER_FIRST) &&
                                 (word_at(lane_next, o + 8) == MARKER_SECOND);
            assign candidate[16*o +: 16] = word_at(lane_history, o + 8);
            assign frame_candidate[o]    = |frame_history[o+8 +: 4];
        end
    endgenerate

    reg [1:0] hit_offset;
    always @(*) begin
        casez (hit)
            4'b???1: hit_offset = 2'd0;
            4'b??10: hit_offset = 2'd1;
            4'b?100: hit_offset = 2'd2;
            default: hit_offset = 2'd3;
        endcase
    end

    wire       any_hit = |hit;
    wire [1:0] select  = any_hit ? hit_offset : offset;

    // A frame lane pulse that is not followed by a marker at the locked
    // offset means loss of marker sync. The offset is kept until the next
    // marker is found at any offset. The search hits and the alignment
    // state are triplicated, the word is checked by the frame CRC.
    wire [2:0] rst_copy;
    wire       rst_local;

    rst_fanout fanout (
        .clk      (clk),
        .rst_in   ({3{rst}}),
        .rst_copy (rst_copy),
        .rst      (rst_local)
    );

    wire frame_seen;
    wire locked_next = any_hit || (locked && !frame_seen);

    lin_triple #(
        .WIDTH (10)
    ) control (
        .clk      (clk),
        .rst_copy (rst_copy),
        .d        ({hit_next, any_hit, locked_next, select, frame_candidate[select],
                    frame_seen & ~any_hit}),
        .q        ({hit, frame_start, locked, offset, frame_seen, marker_error})
    );

    always @(posedge clk or posedge rst_local)
        if (rst_local)
            word <= 16'd0;
        else
            word <= candidate[16*select +: 16];

endmodule

`default_nettype wire
