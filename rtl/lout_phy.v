// ---------------------------------------------------------------------------
// lout_phy.v : output link 4:1 DDR transmitter
// ---------------------------------------------------------------------------
`default_nettype none

module lout_phy (
    input  wire        eclk,
    input  wire        sclk,
    input  wire        rst,
    input  wire [15:0] word,
    input  wire        frame,

    output wire        lout_clk,
    output wire        lout_frame,
    output wire [3:0]  lout_data
);

    // Fabric register ahead of the DDR cells
    reg [15:0] word_held;
    reg        frame_held;

    initial begin
        word_held  = 16'd0;
        frame_held = 1'b0;
    end

    always @(posedge sclk or posedge rst) begin
        if (rst) begin
            word_held  <= 16'd0;
            frame_held <= 1'b0;
        end else begin
            word_held  <= word;
            frame_held <= frame;
        end
    end

    // Lane i carries bits 4i+3 down to 4i, D0 first on the pin
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : data_lane
            ODDRX2F ddr (
                .SCLK (sclk),
                .ECLK (eclk),
                .RST  (1'b0),
                .D0   (word_held[4*lane+3]),
                .D1   (word_held[4*lane+2]),
                .D2   (word_held[4*lane+1]),
                .D3   (word_held[4*lane+0]),
                .Q    (lout_data[lane])
            );
        end
    endgenerate

    ODDRX2F frame_ddr (
        .SCLK (sclk),
        .ECLK (eclk),
        .RST  (1'b0),
        .D0   (frame_held),
        .D1   (frame_held),
        .D2   (frame_held),
        .D3   (frame_held),
        .Q    (lout_frame)
    );

    // Forwarded clock, edges on the bit boundaries. It runs through a
    // link_out reset so that the far end keeps its clock.
    ODDRX2F clock_ddr (
        .SCLK (sclk),
        .ECLK (eclk),
        .RST  (1'b0),
        .D0   (1'b1),
        .D1   (1'b0),
        .D2   (1'b1),
        .D3   (1'b0),
        .Q    (lout_clk)
    );

endmodule

`default_nettype wire
