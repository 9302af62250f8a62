// ---------------------------------------------------------------------------
// sdram_controller.v : SDRAM controller with tiled walks and pin cells
// ---------------------------------------------------------------------------
`default_nettype none

module sdram_controller #(
    parameter LOG2N            = 12,
    parameter OUTPUT_STAGES    = 2,
    parameter READ_LATENCY     = 6 + OUTPUT_STAGES,
    parameter POWERUP_CYCLES   = 12500,
    parameter REFRESH_INTERVAL = 976,
    parameter T_RCD            = 3,
    parameter T_RP             = 3,
    parameter T_RAS            = 6,
    parameter T_RRD            = 2,
    parameter T_WR             = 2,
    parameter T_RFC            = 9,
    parameter T_MRD            = 2,
    parameter READ_TO_WRITE    = 5,
    parameter PASS_RUN         = 8
) (
    input  wire               clk,
    input  wire               clk_read_a,
    input  wire               clk_read_b,
    input  wire [2:0]         rst_copy,

    input  wire               ingest_walk_valid,
    output wire               ingest_walk_ready,
    input  wire [1:0]         ingest_walk_slot,
    input  wire               ingest_walk_range,
    input  wire [LOG2N-1:0]   ingest_walk_index,
    input  wire               ingest_flush,
    output wire               ingest_idle,
    output wire               ingest_done,
    input  wire [63:0]        ingest_data,
    input  wire               ingest_valid,
    output wire               ingest_ready,

    input  wire               drain_walk_valid,
    output wire               drain_walk_ready,
    input  wire [1:0]         drain_walk_slot,
    input  wire               drain_walk_range,
    input  wire [LOG2N-1:0]   drain_walk_index,
    input  wire               drain_flush,
    output wire               drain_idle,
    output wire               drain_done,
    input  wire               drain_credit,
    output wire [63:0]        drain_data,
    output wire               drain_valid,

    input  wire               pass_read_walk_valid,
    output wire               pass_read_walk_ready,
    input  wire [1:0]         pass_read_walk_slot,
    input  wire               pass_read_walk_range,
    input  wire [LOG2N-1:0]   pass_read_walk_index,
    input  wire               pass_read_flush,
    output wire               pass_read_idle,
    output wire               pass_read_done,
    input  wire               pass_read_credit,
    output wire [63:0]        pass_read_data,
    output wire               pass_read_valid,

    input  wire               pass_write_walk_valid,
    output wire               pass_write_walk_ready,
    input  wire [1:0]         pass_write_walk_slot,
    input  wire               pass_write_walk_range,
    input  wire [LOG2N-1:0]   pass_write_walk_index,
    input  wire               pass_write_flush,
    output wire               pass_write_idle,
    output wire               pass_write_done,
    input  wire [63:0]        pass_write_data,
    input  wire               pass_write_valid,
    output wire               pass_write_ready,

    output wire               sd_clk_a,
    output wire               sd_clk_b,
    output wire               sd_cke,
    output wire               sd_cs_n,
    output wire               sd_ras_n,
    output wire               sd_cas_n,
    output wire               sd_we_n,
    output wire [1:0]         sd_ba,
    output wire [12:0]        sd_a,
    inout  wire [31:0]        sd_dq_a,
    inout  wire [31:0]        sd_dq_b
);

    wire        cke;
    wire        cs_n;
    wire        ras_n;
    wire        cas_n;
    wire        we_n;
    wire [1:0]  ba;
    wire [12:0] a;
    wire [63:0] dq_out;
    wire        dq_drive;
    wire [63:0] dq_in;

    sdram_core #(
        .LOG2N            (LOG2N),
        .READ_LATENCY     (READ_LATENCY),
        .POWERUP_CYCLES   (POWERUP_CYCLES),
        .REFRESH_INTERVAL (REFRESH_INTERVAL),
        .T_RCD            (T_RCD),
        .T_RP             (T_RP),
        .T_RAS            (T_RAS),
        .T_RRD            (T_RRD),
        .T_WR             (T_WR),
        .T_RFC            (T_RFC),
        .T_MRD            (T_MRD),
        .READ_TO_WRITE    (READ_TO_WRITE),
        .PASS_RUN         (PASS_RUN)
    ) core (
        .clk                    (clk),
        .clk_read_a             (clk_read_a),
        .clk_read_b             (clk_read_b),
        .rst_copy               (rst_copy),
        .ingest_walk_valid      (ingest_walk_valid),
        .ingest_walk_ready      (ingest_walk_ready),
        .ingest_walk_slot       (ingest_walk_slot),
        .ingest_walk_range      (ingest_walk_range),
        .ingest_walk_index      (ingest_walk_index),
        .ingest_flush           (ingest_flush),
        .ingest_idle            (ingest_idle),
        .ingest_done            (ingest_done),
        .ingest_data            (ingest_data),
        .ingest_valid           (ingest_valid),
        .ingest_ready           (ingest_ready),
        .drain_walk_valid       (drain_walk_valid),
        .drain_walk_ready       (drain_walk_ready),
        .drain_walk_slot        (drain_walk_slot),
        .drain_walk_range       (drain_walk_range),
        .drain_walk_index       (drain_walk_index),
        .drain_flush            (drain_flush),
        .drain_idle             (drain_idle),
        .drain_done             (drain_done),
        .drain_credit           (drain_credit),
        .drain_data             (drain_data),
        .drain_valid            (drain_valid),
        .pass_read_walk_valid   (pass_read_walk_valid),
        .pass_read_walk_ready   (pass_read_walk_ready),
        .pass_read_walk_slot    (pass_read_walk_slot),
        .pass_read_walk_range   (pass_read_walk_range),
        .pass_read_walk_index   (pass_read_walk_index),
        .pass_read_flush        (pass_read_flush),
        .pass_read_idle         (pass_read_idle),
        .pass_read_done         (pass_read_done),
        .pass_read_credit       (pass_read_credit),
        .pass_read_data         (pass_read_data),
        .pass_read_valid        (pass_read_valid),
        .pass_write_walk_valid  (pass_write_walk_valid),
        .pass_write_walk_ready  (pass_write_walk_ready),
        .pass_write_walk_slot   (pass_write_walk_slot),
        .pass_write_walk_range  (pass_write_walk_range),
        .pass_write_walk_index  (pass_write_walk_index),
        .pass_write_flush       (pass_write_flush),
        .pass_write_idle        (pass_write_idle),
        .pass_write_done        (pass_write_done),
        .pass_write_data        (pass_write_data),
        .pass_write_valid       (pass_write_valid),
        .pass_write_ready       (pass_write_ready),
        .cke                    (cke),
        .cs_n                   (cs_n),
        .ras_n                  (ras_n),
        .cas_n                  (cas_n),
        .we_n                   (we_n),
        .ba                     (ba),
        .a                      (a),
        .dq_out                 (dq_out),
        .dq_drive               (dq_drive),
        .dq_in                  (dq_in)
    );

    sdram_phy #(.OUTPUT_STAGES(OUTPUT_STAGES)) phy (
        .clk      (clk),
        .cke      (cke),
        .cs_n     (cs_n),
        .ras_n    (ras_n),
        .cas_n    (cas_n),
        .we_n     (we_n),
        .ba       (ba),
        .a        (a),
        .dq_out   (dq_out),
        .dq_drive (dq_drive),
        .dq_in    (dq_in),
        .sd_clk_a (sd_clk_a),
        .sd_clk_b (sd_clk_b),
        .sd_cke   (sd_cke),
        .sd_cs_n  (sd_cs_n),
        .sd_ras_n (sd_ras_n),
        .sd_cas_n (sd_cas_n),
        .sd_we_n  (sd_we_n),
        .sd_ba    (sd_ba),
        .sd_a     (sd_a),
        .sd_dq_a  (sd_dq_a),
        .sd_dq_b  (sd_dq_b)
    );

endmodule

`default_nettype wire
