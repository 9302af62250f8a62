// ---------------------------------------------------------------------------
// clock_gen.v : board oscillator to engine clocks
// ---------------------------------------------------------------------------
`default_nettype none

// Unused PLL outputs (INTLOCK, REFCLK, CLKINTFB) are left open
/* verilator lint_off PINMISSING */
module clock_gen #(
    parameter FORWARD_A_CPHASE = 7,
    parameter FORWARD_A_FPHASE = 4,
    parameter FORWARD_B_CPHASE = 7,
    parameter FORWARD_B_FPHASE = 4
) (
    input  wire clk_osc,
    output wire clk_sdram,
    output wire clk_forward_a,
    output wire clk_forward_b,
    output wire clk_edge_out,
    output wire clk_core,
    output wire clk_ctrl,
    output wire locked_a,
    output wire locked_b
);

    // =======================================================================
    // PLL A, VCO 750 MHz
    // =======================================================================
    // Feedback from CLKOP (125 MHz) with CLKFB_DIV 5 from the 25 MHz input.
    // CLKOS2 and CLKOS3 drive only the forwarded SDRAM clocks, and their
    // phase places the read window on the sdram clock. A phase is
    // CPHASE - 5 VCO periods (1.333 ns) plus FPHASE eighths of one, so the
    // default 7 and 4 put the forwarded clocks 3.333 ns after clk_sdram.
    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "125" *)
    (* FREQUENCY_PIN_CLKOS = "150" *)
    (* FREQUENCY_PIN_CLKOS2 = "125" *)
    (* FREQUENCY_PIN_CLKOS3 = "125" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA       ("DISABLED"),
        .INTFB_WAKE       ("DISABLED"),
        .STDBY_ENABLE     ("DISABLED"),
        .DPHASE_SOURCE    ("DISABLED"),
        .OUTDIVIDER_MUXA  ("DIVA"),
        .OUTDIVIDER_MUXB  ("DIVB"),
        .OUTDIVIDER_MUXC  ("DIVC"),
        .OUTDIVIDER_MUXD  ("DIVD"),
        .CLKI_DIV         (1),
        .CLKFB_DIV        (5),
        .FEEDBK_PATH      ("CLKOP"),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_DIV        (6),
        .CLKOP_CPHASE     (5),
        .CLKOP_FPHASE     (0),
        .CLKOS_ENABLE     ("ENABLED"),
        .CLKOS_DIV        (5),
        .CLKOS_CPHASE     (4),
        .CLKOS_FPHASE     (0),
        .CLKOS2_ENABLE    ("ENABLED"),
        .CLKOS2_DIV       (6),
        .CLKOS2_CPHASE    (FORWARD_A_CPHASE),
        .CLKOS2_FPHASE    (FORWARD_A_FPHASE),
        .CLKOS3_ENABLE    ("ENABLED"),
        .CLKOS3_DIV       (6),
        .CLKOS3_CPHASE    (FORWARD_B_CPHASE),
        .CLKOS3_FPHASE    (FORWARD_B_FPHASE)
    ) pll_a (
        .RST          (1'b0),
        .STDBY        (1'b0),
        .CLKI         (clk_osc),
        .CLKOP        (clk_sdram),
        .CLKOS        (clk_edge_out),
        .CLKOS2       (clk_forward_a),
        .CLKOS3       (clk_forward_b),
        .CLKFB        (clk_sdram),
        .PHASESEL0    (1'b0),
        .PHASESEL1    (1'b0),
        .PHASEDIR     (1'b1),
        .PHASESTEP    (1'b1),
        .PHASELOADREG (1'b1),
        .PLLWAKESYNC  (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .LOCK         (locked_a)
    );

    // =======================================================================
    // PLL B, VCO 450 MHz
    // =======================================================================
    // A 5 MHz phase detector: 25 MHz / 5, times 18 gives the 90 MHz output.
    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "90" *)
    (* FREQUENCY_PIN_CLKOS = "50" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA       ("DISABLED"),
        .INTFB_WAKE       ("DISABLED"),
        .STDBY_ENABLE     ("DISABLED"),
        .DPHASE_SOURCE    ("DISABLED"),
        .OUTDIVIDER_MUXA  ("DIVA"),
        .OUTDIVIDER_MUXB  ("DIVB"),
        .OUTDIVIDER_MUXC  ("DIVC"),
        .OUTDIVIDER_MUXD  ("DIVD"),
        .CLKI_DIV         (5),
        .CLKFB_DIV        (18),
        .FEEDBK_PATH      ("CLKOP"),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_DIV        (5),
        .CLKOP_CPHASE     (4),
        .CLKOP_FPHASE     (0),
        .CLKOS_ENABLE     ("ENABLED"),
        .CLKOS_DIV        (9),
        .CLKOS_CPHASE     (8),
        .CLKOS_FPHASE     (0)
    ) pll_b (
        .RST          (1'b0),
        .STDBY        (1'b0),
        .CLKI         (clk_osc),
        .CLKOP        (clk_core),
        .CLKOS        (clk_ctrl),
        .CLKFB        (clk_core),
        .PHASESEL0    (1'b0),
        .PHASESEL1    (1'b0),
        .PHASEDIR     (1'b1),
        .PHASESTEP    (1'b1),
        .PHASELOADREG (1'b1),
        .PLLWAKESYNC  (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .LOCK         (locked_b)
    );

endmodule
/* verilator lint_on PINMISSING */

`default_nettype wire
