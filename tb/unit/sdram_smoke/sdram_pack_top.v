// ---------------------------------------------------------------------------
// sdram_pack_top.v : pin-placed harness for the I/O register check
// ---------------------------------------------------------------------------
`default_nettype none

module sdram_pack_top (
    input  wire        clk,
    input  wire        clk_read_a,
    input  wire        clk_read_b,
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

    wire [3:0]  walk_ready;
    wire [3:0]  idle;
    wire [3:0]  done;
    wire [1:0]  write_ready;
    wire [1:0]  read_valid;
    wire [63:0] drain_data;
    wire [63:0] pass_read_data;

    sdram_controller #(
        .LOG2N (12)
    ) controller (
        .clk                    (clk),
        .clk_read_a             (clk_read_a),
        .clk_read_b             (clk_read_b),
        .rst_copy               ({3{rst}}),
        .ingest_walk_valid      (noise[0]),
        .ingest_walk_ready      (walk_ready[0]),
        .ingest_walk_slot       (noise[2:1]),
        .ingest_walk_range      (noise[3]),
        .ingest_walk_index      (noise[15:4]),
        .ingest_flush           (noise[16] & noise[17] & noise[18]),
        .ingest_idle            (idle[0]),
        .ingest_done            (done[0]),
        .ingest_data            (noise),
        .ingest_valid           (noise[19]),
        .ingest_ready           (write_ready[0]),
        .drain_walk_valid       (noise[20]),
        .drain_walk_ready       (walk_ready[1]),
        .drain_walk_slot        (noise[22:21]),
        .drain_walk_range       (noise[23]),
        .drain_walk_index       (noise[35:24]),
        .drain_flush            (noise[36] & noise[37] & noise[38]),
        .drain_idle             (idle[1]),
        .drain_done             (done[1]),
        .drain_credit           (noise[39]),
        .drain_data             (drain_data),
        .drain_valid            (read_valid[0]),
        .pass_read_walk_valid   (noise[40]),
        .pass_read_walk_ready   (walk_ready[2]),
        .pass_read_walk_slot    (noise[42:41]),
        .pass_read_walk_range   (noise[43]),
        .pass_read_walk_index   (noise[55:44]),
        .pass_read_flush        (noise[56] & noise[57] & noise[58]),
        .pass_read_idle         (idle[2]),
        .pass_read_done         (done[2]),
        .pass_read_credit       (noise[59]),
        .pass_read_data         (pass_read_data),
        .pass_read_valid        (read_valid[1]),
        .pass_write_walk_valid  (noise[60]),
        .pass_write_walk_ready  (walk_ready[3]),
        .pass_write_walk_slot   (noise[62:61]),
        .pass_write_walk_range  (noise[63]),
        .pass_write_walk_index  (noise[11:0]),
        .pass_write_flush       (noise[12] & noise[13] & noise[14]),
        .pass_write_idle        (idle[3]),
        .pass_write_done        (done[3]),
        .pass_write_data        ({noise[31:0], noise[63:32]}),
        .pass_write_valid       (noise[50]),
        .pass_write_ready       (write_ready[1]),
        .sd_clk_a               (sd_clk_a),
        .sd_clk_b               (sd_clk_b),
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

    // Register every output, as a client would, then fold them into one pin
    // through registers, so that no harness path limits the clock
    reg [79:0] taken;
    reg [4:0]  part;
    reg        fold;

    integer g;
    always @(posedge clk) begin
        taken <= {walk_ready, idle, done, write_ready, read_valid, read_valid[0] ? drain_data : pass_read_data};
        for (g = 0; g < 5; g = g + 1)
            part[g] <= ^taken[16*g +: 16];
        fold <= ^part;
    end

    assign status = fold;

endmodule

`default_nettype wire
