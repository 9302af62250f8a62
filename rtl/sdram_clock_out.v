// ---------------------------------------------------------------------------
// sdram_clock_out.v : forwarded SDRAM clock on its PLL phase
// ---------------------------------------------------------------------------
`default_nettype none

module sdram_clock_out (
    input  wire clk,
    output wire sd_clk
);

`ifdef SYNTHESIS
    ODDRX1F forward (
        .SCLK (clk),
        .RST  (1'b0),
        .D0   (1'b1),
        .D1   (1'b0),
        .Q    (sd_clk)
    );
`else
    assign sd_clk = clk;
`endif

endmodule

`default_nettype wire
