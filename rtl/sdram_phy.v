// ---------------------------------------------------------------------------
// sdram_phy.v : SDRAM pin registers, pads and clock outputs
// ---------------------------------------------------------------------------
`default_nettype none

module sdram_phy #(
    parameter OUTPUT_STAGES = 2
) (
    input  wire        clk,

    input  wire        cke,
    input  wire        cs_n,
    input  wire        ras_n,
    input  wire        cas_n,
    input  wire        we_n,
    input  wire [1:0]  ba,
    input  wire [12:0] a,
    input  wire [63:0] dq_out,
    input  wire        dq_drive,
    output wire [63:0] dq_in,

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

    // Clocks
    sdram_clock_out clock_a (.clk(clk), .sd_clk(sd_clk_a));
    sdram_clock_out clock_b (.clk(clk), .sd_clk(sd_clk_b));

    // Command and address
    sdram_io_reg #(.INIT(1'b0), .STAGES(OUTPUT_STAGES)) cke_reg   (.clk(clk), .d(cke),   .q(sd_cke));
    sdram_io_reg #(.INIT(1'b1), .STAGES(OUTPUT_STAGES)) cs_reg    (.clk(clk), .d(cs_n),  .q(sd_cs_n));
    sdram_io_reg #(.INIT(1'b1), .STAGES(OUTPUT_STAGES)) ras_reg   (.clk(clk), .d(ras_n), .q(sd_ras_n));
    sdram_io_reg #(.INIT(1'b1), .STAGES(OUTPUT_STAGES)) cas_reg   (.clk(clk), .d(cas_n), .q(sd_cas_n));
    sdram_io_reg #(.INIT(1'b1), .STAGES(OUTPUT_STAGES)) we_reg    (.clk(clk), .d(we_n),  .q(sd_we_n));

    genvar i;
    generate
        for (i = 0; i < 2; i = i + 1) begin : bank_pin
            sdram_io_reg #(.INIT(1'b0), .STAGES(OUTPUT_STAGES)) bank_reg (.clk(clk), .d(ba[i]), .q(sd_ba[i]));
        end
        for (i = 0; i < 13; i = i + 1) begin : address_pin
            sdram_io_reg #(.INIT(1'b0), .STAGES(OUTPUT_STAGES)) address_reg (.clk(clk), .d(a[i]), .q(sd_a[i]));
        end
    endgenerate

    // Data, channel A in bits 31:0, channel B in bits 63:32
    wire [63:0] pad_out;
    wire [63:0] pad_high_z;

    generate
        for (i = 0; i < 64; i = i + 1) begin : data_pin
            sdram_io_reg #(.INIT(1'b0), .STAGES(OUTPUT_STAGES)) data_reg   (.clk(clk), .d(dq_out[i]), .q(pad_out[i]));
            sdram_io_reg #(.INIT(1'b1), .STAGES(OUTPUT_STAGES)) enable_reg (.clk(clk), .d(!dq_drive), .q(pad_high_z[i]));
            if (i < 32) begin : channel_a
                sdram_pad buffer (.drive_data(pad_out[i]), .high_z(pad_high_z[i]), .receive_data(dq_in[i]),
                                  .pad(sd_dq_a[i]));
            end else begin : channel_b
                sdram_pad buffer (.drive_data(pad_out[i]), .high_z(pad_high_z[i]), .receive_data(dq_in[i]),
                                  .pad(sd_dq_b[i-32]));
            end
        end
    endgenerate

endmodule

`default_nettype wire
