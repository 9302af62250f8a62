// ---------------------------------------------------------------------------
// lin_model_top.v : lin_deframe at three lengths
// ---------------------------------------------------------------------------
`default_nettype none

// Configuration 0, 1 and 2 has LOG2N = 6, 8 and 12, each on its own clock.
module lin_model_top (
    input  wire [2:0]  clk,
    input  wire        rst,
    input  wire [1:0]  select,
    input  wire [15:0] word,
    input  wire        frame_start,
    output wire        frame_begin,
    output wire        sample_valid,
    output wire [11:0] sample_index,
    output wire [15:0] sample_word,
    output wire [15:0] take,
    output wire [15:0] block,
    output wire [11:0] line_number,
    output wire        line_end,
    output wire        line_good,
    output wire        crc_error,
    output wire        header_error,
    output wire        aborted
);

    wire [2:0]  begins;
    wire [2:0]  valid;
    wire [11:0] index   [0:2];
    wire [15:0] samples [0:2];
    wire [15:0] takes   [0:2];
    wire [15:0] blocks  [0:2];
    wire [11:0] lines   [0:2];
    wire [2:0]  ends;
    wire [2:0]  good;
    wire [2:0]  crc;
    wire [2:0]  header;
    wire [2:0]  cut;

    genvar i;
    generate
        for (i = 0; i < 3; i = i + 1) begin : g_config
            localparam integer LOG2N = i == 0 ? 6 : i == 1 ? 8 : 12;

            wire [LOG2N-1:0] unit_index;

            lin_deframe #(.LOG2N(LOG2N)) u_deframe (
                .clk(clk[i]), .rst(rst), .link_word(word), .link_frame_start(frame_start),
                .frame_begin(begins[i]), .sample_valid(valid[i]), .sample_index(unit_index),
                .sample_word(samples[i]), .take(takes[i]), .block(blocks[i]),
                .line_number(lines[i]), .line_end(ends[i]), .line_good(good[i]),
                .crc_error(crc[i]), .header_error(header[i]), .aborted(cut[i])
            );

            assign index[i] = {{(12 - LOG2N){1'b0}}, unit_index};
        end
    endgenerate

    assign frame_begin  = begins[select];
    assign sample_valid = valid[select];
    assign sample_index = index[select];
    assign sample_word  = samples[select];
    assign take         = takes[select];
    assign block        = blocks[select];
    assign line_number  = lines[select];
    assign line_end     = ends[select];
    assign line_good    = good[select];
    assign crc_error    = crc[select];
    assign header_error = header[select];
    assign aborted      = cut[select];

endmodule

`default_nettype wire
