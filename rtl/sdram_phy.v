// ---------------------------------------------------------------------------
// sdram_phy.v : SDRAM pin registers, pads and pin stages
// ---------------------------------------------------------------------------
`default_nettype none

module sdram_phy #(
    parameter OUTPUT_STAGES = 2,
    parameter INPUT_STAGES  = 1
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

    // The forwarded clocks leave from engine_top on their own PLL phase, so
    // these two outputs only keep the controller's port list and stay low.
    assign sd_clk_a = 1'b0;
    assign sd_clk_b = 1'b0;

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

    // =======================================================================
    // Data enable groups
    // =======================================================================
    // The enable is the only output that fans out, to 64 pins on three
    // sides. Its first stage is one register per group of nearby pads, so
    // that it can be placed between the controller and a far group and the
    // route is split over two cycles. The groups follow the pin plan, and a
    // moved DQ pin needs its group checked: channel A by byte lane on the
    // top side, channel B bits 0 to 8 bottom left, 10 to 23 bottom right,
    // 9 and 24 to 31 top right.
    localparam ENABLE_GROUPS = 7;

    function integer enable_group(input integer pin);
        if (pin < 32)
            enable_group = pin / 8;
        else if (pin <= 40)
            enable_group = 4;
        else if (pin == 41 || pin >= 56)
            enable_group = 6;
        else
            enable_group = 5;
    endfunction

    wire [ENABLE_GROUPS-1:0] enable_shared;

    generate
        for (i = 0; i < ENABLE_GROUPS; i = i + 1) begin : enable_group_reg
            if (OUTPUT_STAGES == 0) begin : g_direct
                assign enable_shared[i] = !dq_drive;
            end else begin : g_shared
                sdram_io_reg #(.INIT(1'b1), .STAGES(1), .PAD(0)) shared_reg (
                    .clk (clk),
                    .d   (!dq_drive),
                    .q   (enable_shared[i])
                );
            end
        end
    endgenerate

    localparam PIN_STAGES = OUTPUT_STAGES == 0 ? 0 : OUTPUT_STAGES - 1;

    // =======================================================================
    // Data, channel A in bits 31:0, channel B in bits 63:32
    // =======================================================================
    wire [63:0] pad_out;
    wire [63:0] pad_high_z;
    wire [63:0] pad_in;
    wire [63:0] sampled;

    generate
        for (i = 0; i < 64; i = i + 1) begin : data_pin
            sdram_io_reg #(.INIT(1'b0), .STAGES(OUTPUT_STAGES)) data_reg (
                .clk (clk),
                .d   (dq_out[i]),
                .q   (pad_out[i])
            );
            sdram_io_reg #(.INIT(1'b1), .STAGES(PIN_STAGES)) enable_reg (
                .clk (clk),
                .d   (enable_shared[enable_group(i)]),
                .q   (pad_high_z[i])
            );
            if (i < 32) begin : channel_a
                sdram_pad buffer (.drive_data(pad_out[i]), .high_z(pad_high_z[i]), .receive_data(pad_in[i]),
                                  .pad(sd_dq_a[i]));
            end else begin : channel_b
                sdram_pad buffer (.drive_data(pad_out[i]), .high_z(pad_high_z[i]), .receive_data(pad_in[i]),
                                  .pad(sd_dq_b[i-32]));
            end

            // Read sample in the I/O cell, on the same clock as the output
            // and enable registers of the pin
            (* syn_useioff *) reg sample;

            always @(posedge clk)
                sample <= pad_in[i];

            assign sampled[i] = sample;
        end
    endgenerate

    // =======================================================================
    // Read stages
    // =======================================================================
    // Channel B's bottom pins are far from the controller, so the read word
    // passes INPUT_STAGES fabric registers on its way, channel A as many to
    // keep the two halves aligned.
    generate
        if (INPUT_STAGES == 0) begin : g_read_direct
            assign dq_in = sampled;
        end else begin : g_read_stages
            reg [63:0] stage [0:INPUT_STAGES-1];
            integer    index;

            always @(posedge clk) begin
                stage[0] <= sampled;
                for (index = 1; index < INPUT_STAGES; index = index + 1)
                    stage[index] <= stage[index - 1];
            end

            assign dq_in = stage[INPUT_STAGES-1];
        end
    endgenerate

endmodule

`default_nettype wire
