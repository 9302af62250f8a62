// ---------------------------------------------------------------------------
// sdram_pack_top.v : pin-placed harness for the I/O register check
// ---------------------------------------------------------------------------
`default_nettype none

module sdram_pack_top (
    input  wire        clk,
    input  wire        clk_forward_a,
    input  wire        clk_forward_b,
    input  wire        rst,
    output wire        status,

    output wire        sd_clk_a,
    output wire        sd_clk_b,
    output wire        sd_cke,
    output wire        sd_cs_n,
    output wire        sd_ras_n,
    output wire        sd_cas_n,
    output wire        sd_we_n,
    output wire [1:0]  sd_ba,
    output wire [12:0] sd_a,
    inout  wire [31:0] sd_dq_a,
    inout  wire [31:0] sd_dq_b
);

    // Pseudo-random clients keep every data and control path alive
    reg [63:0] noise;

    always @(posedge clk or posedge rst) begin
        if (rst)
            noise <= 64'h0123_4567_89ab_cdef;
        else
            noise <= {noise[62:0], noise[63] ^ noise[62] ^ noise[60] ^ noise[59]};
    end

    wire [11:0] accept;
    wire [11:0] idle;
    wire [11:0] done;
    wire [5:0]  credit;
    wire [1:0]  word_error;
    wire [5:0]  read_valid;
    wire [63:0] drain_data;
    wire [63:0] pass_read_data;

    wire sd_clk_unused_a;
    wire sd_clk_unused_b;

    sdram_controller #(
        .LOG2N        (12),
        .READ_LATENCY (11)
    ) controller (
        .clk                    (clk),
        .clk_read_a             (clk),
        .clk_read_b             (clk),
        .rst_copy               ({3{rst}}),
        .ingest_request         ({3{noise[0]}}),
        .ingest_walk_slot       ({3{noise[2:1]}}),
        .ingest_walk_range      ({3{noise[3]}}),
        .ingest_walk_index      ({3{noise[15:4]}}),
        .ingest_flush           ({3{noise[16] & noise[17] & noise[18]}}),
        .ingest_accept          (accept[2:0]),
        .ingest_idle            (idle[2:0]),
        .ingest_done            (done[2:0]),
        .ingest_push            ({3{noise[19]}}),
        .ingest_word            ({noise[1:0], noise}),
        .ingest_credit          (credit[2:0]),
        .ingest_word_error      (word_error[0]),
        .drain_request          ({3{noise[20]}}),
        .drain_walk_slot        ({3{noise[22:21]}}),
        .drain_walk_range       ({3{noise[23]}}),
        .drain_walk_index       ({3{noise[35:24]}}),
        .drain_flush            ({3{noise[36] & noise[37] & noise[38]}}),
        .drain_accept           (accept[5:3]),
        .drain_idle             (idle[5:3]),
        .drain_done             (done[5:3]),
        .drain_credit           ({3{noise[39]}}),
        .drain_data             (drain_data),
        .drain_valid            (read_valid[2:0]),
        .pass_read_request      ({3{noise[40]}}),
        .pass_read_walk_slot    ({3{noise[42:41]}}),
        .pass_read_walk_range   ({3{noise[43]}}),
        .pass_read_walk_index   ({3{noise[55:44]}}),
        .pass_read_flush        ({3{noise[56] & noise[57] & noise[58]}}),
        .pass_read_accept       (accept[8:6]),
        .pass_read_idle         (idle[8:6]),
        .pass_read_done         (done[8:6]),
        .pass_read_credit       ({3{noise[59]}}),
        .pass_read_data         (pass_read_data),
        .pass_read_valid        (read_valid[5:3]),
        .pass_write_request     ({3{noise[60]}}),
        .pass_write_walk_slot   ({3{noise[62:61]}}),
        .pass_write_walk_range  ({3{noise[63]}}),
        .pass_write_walk_index  ({3{noise[11:0]}}),
        .pass_write_flush       ({3{noise[12] & noise[13] & noise[14]}}),
        .pass_write_accept      (accept[11:9]),
        .pass_write_idle        (idle[11:9]),
        .pass_write_done        (done[11:9]),
        .pass_write_push        ({3{noise[50]}}),
        .pass_write_word        ({noise[3:2], noise[31:0], noise[63:32]}),
        .pass_write_credit      (credit[5:3]),
        .pass_write_word_error  (word_error[1]),
        .sd_clk_a               (sd_clk_unused_a),
        .sd_clk_b               (sd_clk_unused_b),
        .sd_cke                 (sd_cke),
        .sd_cs_n                (sd_cs_n),
        .sd_ras_n               (sd_ras_n),
        .sd_cas_n               (sd_cas_n),
        .sd_we_n                (sd_we_n),
        .sd_ba                  (sd_ba),
        .sd_a                   (sd_a),
        .sd_dq_a                (sd_dq_a),
        .sd_dq_b                (sd_dq_b)
    );

    sdram_clock_out clock_out_a (.clk(clk_forward_a), .sd_clk(sd_clk_a));
    sdram_clock_out clock_out_b (.clk(clk_forward_b), .sd_clk(sd_clk_b));

    // Register every output, as a client would, then fold them into one pin
    // through registers, so that no harness path limits the clock
    reg [111:0] taken;
    reg [6:0]   part;
    reg         fold;

    integer g;
    always @(posedge clk) begin
        taken <= {accept, idle, done, credit, word_error, read_valid, read_valid[0] ? drain_data : pass_read_data};
        for (g = 0; g < 7; g = g + 1)
            part[g] <= ^taken[16*g +: 16];
        fold <= ^part;
    end

    assign status = fold;

endmodule

`default_nettype wire
