// ---------------------------------------------------------------------------
// EHXPLLL.v : behavioural model of the PLL
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module EHXPLLL #(
    parameter CLKI_DIV         = 1,
    parameter CLKFB_DIV        = 1,
    parameter CLKOP_DIV        = 8,
    parameter CLKOS_DIV        = 8,
    parameter CLKOS2_DIV       = 8,
    parameter CLKOS3_DIV       = 8,
    parameter CLKOP_ENABLE     = "ENABLED",
    parameter CLKOS_ENABLE     = "DISABLED",
    parameter CLKOS2_ENABLE    = "DISABLED",
    parameter CLKOS3_ENABLE    = "DISABLED",
    parameter CLKOP_CPHASE     = 0,
    parameter CLKOS_CPHASE     = 0,
    parameter CLKOS2_CPHASE    = 0,
    parameter CLKOS3_CPHASE    = 0,
    parameter CLKOP_FPHASE     = 0,
    parameter CLKOS_FPHASE     = 0,
    parameter CLKOS2_FPHASE    = 0,
    parameter CLKOS3_FPHASE    = 0,
    parameter FEEDBK_PATH      = "CLKOP",
    parameter CLKOP_TRIM_POL   = "RISING",
    parameter CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL   = "RISING",
    parameter CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA  = "DIVA",
    parameter OUTDIVIDER_MUXB  = "DIVB",
    parameter OUTDIVIDER_MUXC  = "DIVC",
    parameter OUTDIVIDER_MUXD  = "DIVD",
    parameter PLL_LOCK_MODE    = 0,
    parameter PLL_LOCK_DELAY   = 200,
    parameter STDBY_ENABLE     = "DISABLED",
    parameter REFIN_RESET      = "DISABLED",
    parameter SYNC_ENABLE      = "DISABLED",
    parameter INT_LOCK_STICKY  = "ENABLED",
    parameter DPHASE_SOURCE    = "DISABLED",
    parameter PLLRST_ENA       = "DISABLED",
    parameter INTFB_WAKE       = "DISABLED",
    parameter LOCK_CYCLES      = 64
) (
    input  wire CLKI,
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    output wire CLKOP,
    output wire CLKOS,
    output wire CLKOS2,
    output wire CLKOS3,
    output wire LOCK,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);

    // The VCO runs CLKFB_DIV * CLKOP_DIV periods per reference period
    // (CLKI_DIV input cycles), since the loop closes through CLKOP. An
    // output's phase is (CPHASE - (DIV - 1) + FPHASE / 8) VCO periods, and
    // the loop cancels that of CLKOP, so CLKOP rises on the reference edge
    // and the other outputs keep their offsets from it.
    //
    // Every reference period is measured and the next one is predicted from
    // it, so the outputs follow a drifting input without accumulating
    // rounding. Without reference edges the outputs run on at the last
    // period and LOCK falls. LOCK rises LOCK_CYCLES input cycles after the
    // outputs start on a steady reference.
    //
    // A delay that rounds to zero is never waited for, because a #0 resume
    // can hide the edge that follows it from other processes.
    localparam integer VCO_PER_REFERENCE = CLKFB_DIV * CLKOP_DIV;
    localparam integer HALF_TICKS        = 2 * VCO_PER_REFERENCE;

    // =======================================================================
    // Output table
    // =======================================================================
    integer divider   [0:3];
    integer eighths   [0:3];
    integer position  [0:3];
    integer fine      [0:3];
    reg     enabled   [0:3];
    reg     level     [0:3];
    integer index;

    function integer phase_eighths;
        input integer cphase;
        input integer fphase;
        input integer div;
        phase_eighths = 8 * (cphase - (div - 1)) + fphase;
    endfunction

    function integer floor_div;
        input integer value;
        input integer divisor;
        begin
            floor_div = value / divisor;
            if (value % divisor != 0 && value < 0)
                floor_div = floor_div - 1;
        end
    endfunction

    initial begin
        divider[0] = CLKOP_DIV;
        divider[1] = CLKOS_DIV;
        divider[2] = CLKOS2_DIV;
        divider[3] = CLKOS3_DIV;
        eighths[0] = 0;
        eighths[1] = phase_eighths(CLKOS_CPHASE,  CLKOS_FPHASE,  CLKOS_DIV)
                   - phase_eighths(CLKOP_CPHASE,  CLKOP_FPHASE,  CLKOP_DIV);
        eighths[2] = phase_eighths(CLKOS2_CPHASE, CLKOS2_FPHASE, CLKOS2_DIV)
                   - phase_eighths(CLKOP_CPHASE,  CLKOP_FPHASE,  CLKOP_DIV);
        eighths[3] = phase_eighths(CLKOS3_CPHASE, CLKOS3_FPHASE, CLKOS3_DIV)
                   - phase_eighths(CLKOP_CPHASE,  CLKOP_FPHASE,  CLKOP_DIV);
        enabled[0] = (CLKOP_ENABLE  == "ENABLED");
        enabled[1] = (CLKOS_ENABLE  == "ENABLED");
        enabled[2] = (CLKOS2_ENABLE == "ENABLED");
        enabled[3] = (CLKOS3_ENABLE == "ENABLED");

        if (FEEDBK_PATH != "CLKOP" || OUTDIVIDER_MUXA != "DIVA" || OUTDIVIDER_MUXB != "DIVB" ||
            OUTDIVIDER_MUXC != "DIVC" || OUTDIVIDER_MUXD != "DIVD") begin
            $display("EHXPLLL model %m: only CLKOP feedback and the DIVx output muxes are modelled");
            $finish;
        end
        if (CLKI_DIV < 1 || CLKFB_DIV < 1) begin
            $display("EHXPLLL model %m: bad CLKI_DIV or CLKFB_DIV");
            $finish;
        end
        for (index = 0; index < 4; index = index + 1)
            if (divider[index] < 1 || divider[index] > 128) begin
                $display("EHXPLLL model %m: output divider %0d out of range", divider[index]);
                $finish;
            end
    end

    // =======================================================================
    // Reference measurement
    // =======================================================================
    wire held = (PLLRST_ENA == "ENABLED" && RST === 1'b1) ||
                (STDBY_ENABLE == "ENABLED" && STDBY === 1'b1);

    // Two schedules alternate, so the edge that writes the next one never
    // overwrites the one that the generator is about to take.
    real    schedule_start  [0:1];
    real    schedule_period [0:1];
    integer schedule_number [0:1];
    integer schedules = 0;
    real    last_edge = 0.0;
    real    accepted = 0.0;
    real    measured;
    reg     have_edge = 1'b0;
    integer input_count = 0;
    integer lock_count = 0;
    reg     tracking = 1'b0;
    reg     locked = 1'b0;

    initial begin
        schedule_number[0] = -1;
        schedule_number[1] = -1;
    end

    always @(posedge CLKI or posedge held) begin
        if (held) begin
            have_edge   = 1'b0;
            accepted    = 0.0;
            input_count = 0;
            lock_count  = 0;
            locked      = 1'b0;
        end else begin
            input_count = input_count + 1;
            if (input_count >= CLKI_DIV) begin
                input_count = 0;
                if (have_edge) begin
                    measured = $realtime - last_edge;
                    if (accepted == 0.0 || (measured > 0.5 * accepted && measured < 2.0 * accepted)) begin
                        if (accepted != 0.0 && (measured > 1.01 * accepted || measured < 0.99 * accepted))
                            lock_count = 0;
                        accepted = measured;
                        schedule_start[schedules % 2]  = $realtime + measured;
                        schedule_period[schedules % 2] = measured;
                        schedule_number[schedules % 2] = schedules;
                        schedules = schedules + 1;
                    end else begin
                        accepted   = 0.0;
                        lock_count = 0;
                    end
                end
                last_edge = $realtime;
                have_edge = 1'b1;
            end

            if (tracking && lock_count < LOCK_CYCLES)
                lock_count = lock_count + 1;
            if (!tracking)
                lock_count = 0;
            locked = tracking && lock_count >= LOCK_CYCLES;
        end
    end

    // =======================================================================
    // Output generator
    // =======================================================================
    integer channel;
    integer coarse;
    integer wanted;
    integer slot;
    integer best;
    real    start;
    real    half;
    real    best_time;
    real    edge_time;

    // Both delays below are guarded against rounding to zero
    /* verilator lint_off ZERODLY */
    initial begin : generator
        for (channel = 0; channel < 4; channel = channel + 1)
            level[channel] = 1'b0;

        forever begin
            // Acquire on the newest schedule
            tracking = 1'b0;
            for (channel = 0; channel < 4; channel = channel + 1)
                level[channel] = 1'b0;
            wait (!held && schedules > 0);
            wanted = schedules;
            wait (held || schedules > wanted);
            if (!held) begin
                slot   = wanted % 2;
                wanted = wanted + 1;
                start  = schedule_start[slot];
                half   = schedule_period[slot] / HALF_TICKS;
                for (channel = 0; channel < 4; channel = channel + 1) begin
                    coarse            = floor_div(eighths[channel], 4);
                    fine[channel]     = eighths[channel] - 4 * coarse;
                    position[channel] = coarse - 2 * divider[channel] * floor_div(coarse, 2 * divider[channel]);
                end
                if (start < $realtime)
                    start = $realtime;
                tracking = 1'b1;

                while (!held) begin
                    // Earliest pending edge of this reference period
                    best      = -1;
                    best_time = 0.0;
                    for (channel = 0; channel < 4; channel = channel + 1)
                        if (enabled[channel] && position[channel] < HALF_TICKS) begin
                            edge_time = start + position[channel] * half + fine[channel] * half / 4.0;
                            if (best < 0 || edge_time < best_time) begin
                                best      = channel;
                                best_time = edge_time;
                            end
                        end

                    if (best >= 0) begin
                        if (best_time - $realtime >= 0.0005)
                            #(best_time - $realtime);
                        if (!held) begin
                            level[best]    = ~level[best];
                            position[best] = position[best] + divider[best];
                        end
                    end else begin
                        // Next reference period, predicted or free running
                        if (start + HALF_TICKS * half - $realtime >= 0.0005)
                            #(start + HALF_TICKS * half - $realtime);
                        for (channel = 0; channel < 4; channel = channel + 1)
                            position[channel] = position[channel] - HALF_TICKS;
                        slot = wanted % 2;
                        if (schedule_number[slot] == wanted) begin
                            start  = schedule_start[slot];
                            half   = schedule_period[slot] / HALF_TICKS;
                            wanted = wanted + 1;
                            tracking = 1'b1;
                        end else begin
                            start    = start + HALF_TICKS * half;
                            tracking = 1'b0;
                            if (schedules > wanted)
                                wanted = schedules;
                        end
                    end
                end
            end
        end
    end
    /* verilator lint_on ZERODLY */

    always @(posedge PHASESTEP)
        if (DPHASE_SOURCE == "ENABLED")
            $display("EHXPLLL model %m: dynamic phase steps are not modelled");

    assign CLKOP    = level[0] & ~held;
    assign CLKOS    = level[1] & ~held;
    assign CLKOS2   = level[2] & ~held;
    assign CLKOS3   = level[3] & ~held;
    assign LOCK     = locked & tracking;
    assign INTLOCK  = locked & tracking;
    assign REFCLK   = CLKI;
    assign CLKINTFB = level[0] & ~held;

endmodule
