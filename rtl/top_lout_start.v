// ---------------------------------------------------------------------------
// top_lout_start.v : output edge clock and divider start-up
// ---------------------------------------------------------------------------
`default_nettype none

module top_lout_start (
    input  wire clk,
    input  wire arst,
    output reg  eclk_stop,
    output reg  divider_reset,
    output reg  starting
);

    // The divider is reset while the edge clock is stopped, so the 75 MHz
    // clock and the edge clock leave together and the 4:1 transmitters keep
    // their word boundary. Runs on the sdram clock of the same PLL.
    localparam [4:0] STOP_ON   = 5'd4;
    localparam [4:0] RESET_ON  = 5'd8;
    localparam [4:0] RESET_OFF = 5'd16;
    localparam [4:0] STOP_OFF  = 5'd20;
    localparam [4:0] FINISHED  = 5'd28;

    wire rst;
    reg  [4:0] step;

    rst_sync sync (
        .clk  (clk),
        .arst (arst),
        .rst  (rst)
    );

    // Reset levels from configuration, so that the edge clock runs
    initial begin
        step          = 5'd0;
        eclk_stop     = 1'b0;
        divider_reset = 1'b0;
        starting      = 1'b1;
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            step          <= 5'd0;
            eclk_stop     <= 1'b0;
            divider_reset <= 1'b0;
            starting      <= 1'b1;
        end else if (starting) begin
            step          <= step + 5'd1;
            eclk_stop     <= step >= STOP_ON && step < STOP_OFF;
            divider_reset <= step >= RESET_ON && step < RESET_OFF;
            starting      <= step != FINISHED;
        end

endmodule

`default_nettype wire
