// ---------------------------------------------------------------------------
// ctl_ooc.v : register file and counters for out-of-context timing
// ---------------------------------------------------------------------------
`default_nettype none

module ctl_ooc #(
    parameter LOG2N      = 12,
    parameter CORE_WIDTH = 26
) (
    input  wire                  clk,
    input  wire [2:0]            rst_copy,
    input  wire                  rst,

    input  wire                  spi_sck,
    input  wire                  spi_cs_n,
    input  wire                  spi_mosi,
    output wire                  spi_miso,
    output wire                  irq,
    output wire                  fault,
    input  wire                  link_loss_event,
    input  wire                  link_clock_present,
    output wire [7:0]            clock_loss_timeout,

    output wire                  core_valid,
    output wire [31:0]           core_data,
    input  wire                  core_ready,
    input  wire                  core_held,
    input  wire                  core_peer_reset,
    input  wire                  status_valid,
    input  wire [31:0]           status_data,
    input  wire                  status_parity_error,
    output wire                  status_take,
    input  wire                  status_peer_reset,

    input  wire                  link_clk,
    input  wire                  link_rst,
    input  wire                  line_committed,
    input  wire [15:0]           crc_errors_gray,
    input  wire [15:0]           dropped_frames_gray,
    input  wire                  sdram_clk,
    input  wire                  sdram_rst,
    input  wire [6:0]            sdram_events,
    input  wire                  core_clk,
    input  wire                  core_rst,
    input  wire [15:0]           lines_missing,
    input  wire [CORE_WIDTH-1:0] saturations_pass1,
    input  wire [CORE_WIDTH-1:0] saturations_pass2,
    input  wire [CORE_WIDTH-1:0] saturations_pass3,
    input  wire [15:0]           core_parity_lines,
    input  wire [15:0]           core_corrected,
    input  wire [15:0]           core_uncorrectable
);

    wire [3:0] count_select;
    wire [7:0] count_delta;

    ctl_regfile #(.LOG2N(LOG2N)) registers (
        .clk (clk), .rst_copy (rst_copy),
        .spi_sck (spi_sck), .spi_cs_n (spi_cs_n), .spi_mosi (spi_mosi), .spi_miso (spi_miso),
        .irq (irq), .fault (fault),
        .count_select (count_select), .count_delta (count_delta),
        .link_loss_event (link_loss_event), .link_clock_present (link_clock_present),
        .clock_loss_timeout (clock_loss_timeout),
        .core_valid (core_valid), .core_data (core_data), .core_ready (core_ready),
        .core_held (core_held), .core_peer_reset (core_peer_reset),
        .status_valid (status_valid), .status_data (status_data),
        .status_parity_error (status_parity_error), .status_take (status_take),
        .status_peer_reset (status_peer_reset)
    );

    top_counters #(.CORE_WIDTH(CORE_WIDTH)) counters (
        .link_clk (link_clk), .link_rst (link_rst), .line_committed (line_committed),
        .crc_errors_gray (crc_errors_gray), .dropped_frames_gray (dropped_frames_gray),
        .sdram_clk (sdram_clk), .sdram_rst (sdram_rst),
        .frame_dropped (sdram_events[0]), .block_lost (sdram_events[1]),
        .ingest_parity_error (sdram_events[2]), .pass_parity_error (sdram_events[3]),
        .presence_corrected (sdram_events[4]), .presence_uncorrectable (sdram_events[5]),
        .message_error (sdram_events[6]),
        .core_clk (core_clk), .core_rst (core_rst), .lines_missing (lines_missing),
        .saturations_pass1 (saturations_pass1), .saturations_pass2 (saturations_pass2),
        .saturations_pass3 (saturations_pass3), .core_parity_lines (core_parity_lines),
        .core_corrected (core_corrected), .core_uncorrectable (core_uncorrectable),
        .clk (clk), .rst (rst), .count_select (count_select), .count_delta (count_delta)
    );

endmodule

`default_nettype wire
