// ---------------------------------------------------------------------------
// pll_check.sv : PLL model frequencies, phases, lock and reset
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
`default_nettype none

module pll_check;

    // =======================================================================
    // Stimulus
    // =======================================================================
    real    ppm = 100.0;
    real    osc_period;
    real    plant = 0.0;
    reg     clk_osc = 1'b0;
    reg     osc_run = 1'b1;
    reg     pll_reset = 1'b0;
    integer passed = 0;
    integer failed = 0;

    initial begin
        if ($test$plusargs("plant"))
            plant = 0.5;
        osc_period = 40.0 / (1.0 + ppm * 1.0e-6);
        #3.0;
        forever begin
            if (osc_run) begin
                clk_osc = 1'b1;
                #(osc_period / 2.0);
                clk_osc = 1'b0;
                #(osc_period / 2.0);
            end else
                #(osc_period);
        end
    end

    task check;
        input [8*48-1:0] what;
        input            condition;
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL: %0s at %0.3f ns", what, $realtime);
            end
        end
    endtask

    // =======================================================================
    // Devices
    // =======================================================================
    wire clk_sdram, clk_forward_a, clk_forward_b, eclk_out, clk_link_out, clk_core, clk_ctrl;
    wire locked_a, locked_b;

    clock_gen clocks (
        .clk_osc       (clk_osc),
        .clk_sdram     (clk_sdram),
        .clk_forward_a (clk_forward_a),
        .clk_forward_b (clk_forward_b),
        .eclk_out      (eclk_out),
        .clk_link_out  (clk_link_out),
        .clk_core      (clk_core),
        .clk_ctrl      (clk_ctrl),
        .locked_a      (locked_a),
        .locked_b      (locked_b)
    );

    // VCO 400 MHz, fine phases and a reset input
    wire fine_op, fine_os, fine_os2, fine_os3, fine_lock;

    EHXPLLL #(
        .PLLRST_ENA    ("ENABLED"),
        .CLKI_DIV      (2),
        .CLKFB_DIV     (4),
        .FEEDBK_PATH   ("CLKOP"),
        .CLKOP_ENABLE  ("ENABLED"),
        .CLKOP_DIV     (8),
        .CLKOP_CPHASE  (7),
        .CLKOP_FPHASE  (0),
        .CLKOS_ENABLE  ("ENABLED"),
        .CLKOS_DIV     (8),
        .CLKOS_CPHASE  (7),
        .CLKOS_FPHASE  (3),
        .CLKOS2_ENABLE ("ENABLED"),
        .CLKOS2_DIV    (4),
        .CLKOS2_CPHASE (4),
        .CLKOS2_FPHASE (0),
        .CLKOS3_ENABLE ("ENABLED"),
        .CLKOS3_DIV    (16),
        .CLKOS3_CPHASE (14),
        .CLKOS3_FPHASE (6)
    ) fine_pll (
        .CLKI (clk_osc), .CLKFB (fine_op), .PHASESEL1 (1'b0), .PHASESEL0 (1'b0),
        .PHASEDIR (1'b0), .PHASESTEP (1'b0), .PHASELOADREG (1'b0), .STDBY (1'b0),
        .PLLWAKESYNC (1'b0), .RST (pll_reset), .ENCLKOP (1'b0), .ENCLKOS (1'b0),
        .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
        .CLKOP (fine_op), .CLKOS (fine_os), .CLKOS2 (fine_os2), .CLKOS3 (fine_os3),
        .LOCK (fine_lock), .INTLOCK (), .REFCLK (), .CLKINTFB ()
    );

    // =======================================================================
    // Probes
    // =======================================================================
    // An anchor is a CLKI edge that a CLKOP rising edge meets within 1 ps.
    // Every rising edge of an output must then sit on the grid
    // anchor + phase + k * period, and every high time must be half a period.
    real last_osc = -1.0;
    real anchor_a = -1.0;
    real anchor_b = -1.0;
    real anchor_f = -1.0;
    real op_a = -1.0;
    real op_b = -1.0;
    real op_f = -1.0;
    integer anchors_a = 0;
    integer anchors_b = 0;
    integer anchors_f = 0;

    always @(posedge clk_osc) begin
        last_osc = $realtime;
        if ($realtime - op_a < 0.0015) begin anchor_a = $realtime; anchors_a = anchors_a + 1; end
        if ($realtime - op_b < 0.0015) begin anchor_b = $realtime; anchors_b = anchors_b + 1; end
        if ($realtime - op_f < 0.0015) begin anchor_f = $realtime; anchors_f = anchors_f + 1; end
    end
    always @(posedge clk_sdram) begin
        op_a = $realtime;
        if ($realtime - last_osc < 0.0015) begin anchor_a = $realtime; anchors_a = anchors_a + 1; end
    end
    always @(posedge clk_core) begin
        op_b = $realtime;
        if ($realtime - last_osc < 0.0015) begin anchor_b = $realtime; anchors_b = anchors_b + 1; end
    end
    always @(posedge fine_op) begin
        op_f = $realtime;
        if ($realtime - last_osc < 0.0015) begin anchor_f = $realtime; anchors_f = anchors_f + 1; end
    end

    reg checking = 1'b0;

    function real wrap;
        input real value;
        input real period;
        real r;
        begin
            r = value - period * $floor(value / period);
            if (r > period / 2.0)
                r = r - period;
            wrap = r;
        end
    endfunction

    // One probe per output: reference periods per output period, phase in
    // VCO periods and the VCO periods per reference period.
    `define PLL_PROBE(NAME, SIGNAL, ANCHOR, REFERENCE_INPUTS, CYCLES, PHASE_VCO, VCO) \
        real    NAME``_rise = -1.0; \
        integer NAME``_edges = 0; \
        integer NAME``_bad = 0; \
        always @(posedge SIGNAL) begin \
            if (checking && ANCHOR > 0.0) begin : NAME``_grid \
                real reference, period, error; \
                reference = REFERENCE_INPUTS * osc_period; \
                period = reference / CYCLES; \
                error = wrap($realtime - ANCHOR - (PHASE_VCO + plant) * reference / VCO, period); \
                NAME``_edges = NAME``_edges + 1; \
                if (error > 0.0015 || error < -0.0015) begin \
                    if (NAME``_bad < 3) \
                        $display("%s: rising edge %0.4f ns off its grid", `"NAME`", error); \
                    NAME``_bad = NAME``_bad + 1; \
                end \
            end \
            NAME``_rise = $realtime; \
        end \
        always @(negedge SIGNAL) begin \
            if (checking && NAME``_rise > 0.0) begin : NAME``_duty \
                real high, half; \
                high = $realtime - NAME``_rise; \
                half = REFERENCE_INPUTS * osc_period / CYCLES / 2.0; \
                if (high - half > 0.0015 || half - high > 0.0015) begin \
                    if (NAME``_bad < 3) \
                        $display("%s: high for %0.4f ns, expected %0.4f", `"NAME`", high, half); \
                    NAME``_bad = NAME``_bad + 1; \
                end \
            end \
        end

    // PLL A: VCO 30 periods per 40 ns, outputs 125, 150, 125, 125 MHz
    `PLL_PROBE(sdram,     clk_sdram,     anchor_a, 1, 5,  0.0, 30)
    `PLL_PROBE(edge,      eclk_out,      anchor_a, 1, 6,  0.0, 30)
    `PLL_PROBE(forward_a, clk_forward_a, anchor_a, 1, 5,  2.5, 30)
    `PLL_PROBE(forward_b, clk_forward_b, anchor_a, 1, 5,  2.5, 30)
    // PLL B: VCO 90 periods per 200 ns, outputs 90 and 50 MHz
    `PLL_PROBE(core,      clk_core,      anchor_b, 5, 18, 0.0, 90)
    `PLL_PROBE(ctrl,      clk_ctrl,      anchor_b, 5, 10, 0.0, 90)
    // Fine PLL: VCO 32 periods per 80 ns
    `PLL_PROBE(fine0,     fine_op,       anchor_f, 2, 4,  0.0, 32)
    `PLL_PROBE(fine1,     fine_os,       anchor_f, 2, 4,  0.375, 32)
    `PLL_PROBE(fine2,     fine_os2,      anchor_f, 2, 8,  1.0, 32)
    `PLL_PROBE(fine3,     fine_os3,      anchor_f, 2, 2,  -0.25, 32)

    // =======================================================================
    // Sequence
    // =======================================================================
    real    lock_time;
    integer op_edges;
    integer edges_before;

    always @(posedge clk_sdram)
        op_edges = op_edges + 1;

    initial begin
        op_edges = 0;

        // Lock time in input cycles
        wait (locked_a);
        lock_time = ($realtime - 3.0) / osc_period;
        $display("PLL A locked after %0.1f input cycles", lock_time);
        check("PLL A lock after 64 to 68 input cycles", lock_time >= 64.0 && lock_time <= 68.0);
        wait (locked_b && fine_lock);
        lock_time = ($realtime - 3.0) / osc_period;
        $display("PLL B and fine PLL locked after %0.1f input cycles", lock_time);
        check("PLL B lock after 64 to 80 input cycles", lock_time >= 64.0 && lock_time <= 80.0);

        // Grid and duty over 4,000 input cycles
        @(posedge clk_osc);
        checking = 1'b1;
        #(4000.0 * osc_period);
        checking = 1'b0;
        check("sdram 125 MHz",          sdram_bad == 0 && sdram_edges > 4900);
        check("edge 150 MHz",           edge_bad == 0 && edge_edges > 5900);
        check("forward A +150 degrees", forward_a_bad == 0 && forward_a_edges > 4900);
        check("forward B +150 degrees", forward_b_bad == 0 && forward_b_edges > 4900);
        check("core 90 MHz",            core_bad == 0 && core_edges > 3500);
        check("ctrl 50 MHz",            ctrl_bad == 0 && ctrl_edges > 1900);
        check("fine CLKOP",             fine0_bad == 0 && fine0_edges > 1900);
        check("fine CLKOS 3/8",         fine1_bad == 0 && fine1_edges > 1900);
        check("fine CLKOS2 +1",         fine2_bad == 0 && fine2_edges > 3900);
        check("fine CLKOS3 -2/8",       fine3_bad == 0 && fine3_edges > 900);
        check("anchors found",          anchors_a > 3900 && anchors_b > 700 && anchors_f > 1900);

        // Input stops: outputs run on, LOCK falls, and returns after relock
        osc_run = 1'b0;
        edges_before = op_edges;
        #(1000.0);
        check("LOCK falls without input", !locked_a && !locked_b && !fine_lock);
        check("free run near 125 MHz", op_edges - edges_before >= 124 && op_edges - edges_before <= 126);
        osc_run = 1'b1;
        #(100.0 * osc_period);
        check("relock after the input returns", locked_a && locked_b && fine_lock);

        // Reset of the fine PLL
        pll_reset = 1'b1;
        #(2.0);
        check("reset clears LOCK", !fine_lock);
        #(200.0);
        check("outputs low in reset", !fine_op && !fine_os && !fine_os2 && !fine_os3);
        pll_reset = 1'b0;
        #(40.0 * osc_period);
        check("no lock 40 cycles after reset", !fine_lock);
        #(60.0 * osc_period);
        check("lock after reset", fine_lock);
        anchor_f = -1.0;
        fine0_bad = 0;
        fine1_bad = 0;
        @(posedge clk_osc);
        checking = 1'b1;
        #(400.0 * osc_period);
        checking = 1'b0;
        check("fine grid after reset", fine0_bad == 0 && fine1_bad == 0 && fine2_bad == 0 && fine3_bad == 0);

        $display("pll_check: %0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "pll_check failed");
        $finish;
    end

    initial begin
        #(200000.0);
        $fatal(1, "pll_check: time-out");
    end

endmodule

`default_nettype wire
