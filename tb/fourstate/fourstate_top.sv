// ---------------------------------------------------------------------------
// fourstate_top.sv : unknown-value monitor on the engine's output pins
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
`default_nettype none

// Pins of one clock domain, checked at both edges of CLOCK and at every
// change of a pin, from the first release of the domain's reset on
module fourstate_group #(
    parameter NAME   = "",
    parameter FIELDS = "",
    parameter WIDTH  = 1
) (
    input wire             clock,
    input wire             reset,
    input wire [WIDTH-1:0] pins
);

    localparam REPORTED = 10;

    reg     asserted = 1'b0;
    reg     released = 1'b0;
    integer edges    = 0;
    integer unknown  = 0;

    // A reset that starts unknown and falls to zero is not a release
    always @(reset) begin
        if (reset === 1'b1)
            asserted = 1'b1;
        else if (reset === 1'b0 && asserted)
            released = 1'b1;
    end

    task automatic check;
        if (^pins === 1'bx) begin
            unknown = unknown + 1;
            if (unknown <= REPORTED)
                $display("fourstate: %0.3f ns %s {%s} = %b", $realtime, NAME, FIELDS, pins);
        end
    endtask

    // A reset that turns unknown later does not stop the check
    always @(clock)
        if (released && reset !== 1'b1) begin
            edges = edges + 1;
            check();
        end

    always @(pins)
        if (released && reset !== 1'b1)
            check();

endmodule

// First unknown of a signal after its domain's reset, printed once
module fourstate_first #(
    parameter NAME  = "",
    parameter WIDTH = 1
) (
    input wire             clock,
    input wire             reset,
    input wire [WIDTH-1:0] value
);

    reg asserted = 1'b0;
    reg released = 1'b0;
    reg reported = 1'b0;

    always @(reset) begin
        if (reset === 1'b1)
            asserted = 1'b1;
        else if (reset === 1'b0 && asserted)
            released = 1'b1;
    end

    always @(posedge clock)
        if (released && !reported && ^value === 1'bx) begin
            reported = 1'b1;
            $display("fourstate: first unknown %0.3f ns %s = %b", $realtime, NAME, value);
        end

endmodule

module fourstate_top;

    parameter LOG2N = 6;

    // Enough edges that a domain stuck in reset cannot pass
    localparam MINIMUM_EDGES = 1000;

    tb_top #(
        .LOG2N (LOG2N)
    ) bench ();

    // =======================================================================
    // Pin groups
    // =======================================================================
    // Each group follows the reset of the unit that drives its pins. The
    // SDRAM controller leaves reset through its own fanout, one cycle after
    // the domain synchronizers.
    fourstate_group #(
        .NAME   ("sdram"),
        .FIELDS ("sd_clk_a, sd_clk_b, sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_ba[1:0], sd_a[12:0]"),
        .WIDTH  (22)
    ) sdram (
        .clock (bench.dut.clk_sdram),
        .reset (bench.dut.fanout_sdram_controller.rst),
        .pins  ({bench.sd_clk_a, bench.sd_clk_b, bench.sd_cke, bench.sd_cs_n, bench.sd_ras_n,
                 bench.sd_cas_n, bench.sd_we_n, bench.sd_ba, bench.sd_a})
    );

    // The output pins change on both edges of the edge clock
    fourstate_group #(
        .NAME   ("link_out"),
        .FIELDS ("lout_clk, lout_frame, lout_data[3:0]"),
        .WIDTH  (6)
    ) link_out (
        .clock (bench.dut.eclk_out),
        .reset (bench.dut.reset_link_out.rst),
        .pins  ({bench.lout_clk, bench.lout_frame, bench.lout_data})
    );

    fourstate_group #(
        .NAME   ("ctrl"),
        .FIELDS ("spi_miso, irq, fault"),
        .WIDTH  (3)
    ) ctrl (
        .clock (bench.dut.clk_ctrl),
        .reset (bench.dut.reset_ctrl.rst),
        .pins  ({bench.spi_miso, bench.irq, bench.fault})
    );

    // =======================================================================
    // Counter flags
    // =======================================================================
    // An unknown SECDED flag is added to its counter once and stays there,
    // so the first unknown of each flag input is printed to find its source
    fourstate_first #(.NAME("presence_corrected")) first_presence_corrected (
        .clock (bench.dut.clk_sdram),
        .reset (bench.dut.fanout_sdram_counters.rst),
        .value (bench.dut.counters.presence_corrected)
    );

    fourstate_first #(.NAME("presence_uncorrectable")) first_presence_uncorrectable (
        .clock (bench.dut.clk_sdram),
        .reset (bench.dut.fanout_sdram_counters.rst),
        .value (bench.dut.counters.presence_uncorrectable)
    );

    fourstate_first #(.NAME("pass12.corrected_seen"), .WIDTH(6)) first_pass12_corrected (
        .clock (bench.dut.clk_core),
        .reset (bench.dut.fanout_core_counters.rst),
        .value (bench.dut.pass12.corrected_seen)
    );

    fourstate_first #(.NAME("pass12.uncorrectable_seen"), .WIDTH(6)) first_pass12_uncorrectable (
        .clock (bench.dut.clk_core),
        .reset (bench.dut.fanout_core_counters.rst),
        .value (bench.dut.pass12.uncorrectable_seen)
    );

    fourstate_first #(.NAME("pass3.table_corrected")) first_pass3_corrected (
        .clock (bench.dut.clk_core),
        .reset (bench.dut.fanout_core_counters.rst),
        .value (bench.dut.pass3.table_corrected)
    );

    fourstate_first #(.NAME("pass3.table_error")) first_pass3_error (
        .clock (bench.dut.clk_core),
        .reset (bench.dut.fanout_core_counters.rst),
        .value (bench.dut.pass3.table_error)
    );

    // =======================================================================
    // Planted unknowns
    // =======================================================================
    // With +plant one pin of each group is forced unknown for 100 ns once
    // its domain has run for a while, and the verdict must then be a failure.
    initial
        if ($test$plusargs("plant")) begin
            fork
                begin
                    wait (sdram.edges > 5000);
                    force bench.sd_cs_n = 1'bx;
                    #(100.0);
                    release bench.sd_cs_n;
                end
                begin
                    wait (link_out.edges > 6000);
                    force bench.lout_frame = 1'bz;
                    #(100.0);
                    release bench.lout_frame;
                end
                begin
                    wait (ctrl.edges > 2000);
                    force bench.irq = 1'bx;
                    #(100.0);
                    release bench.irq;
                end
            join
        end

    // =======================================================================
    // Verdict
    // =======================================================================
    // Final procedures cannot call tasks, so each group is written out here
    integer          summary = 0;
    reg     [1023:0] summary_name;
    reg     [8*64:1] line;
    reg              passed;

    final begin
        if ($value$plusargs("fourstate=%s", summary_name))
            summary = $fopen(summary_name, "w");
        passed = sdram.unknown == 0 && link_out.unknown == 0 && ctrl.unknown == 0 &&
                 sdram.edges >= MINIMUM_EDGES && link_out.edges >= MINIMUM_EDGES &&
                 ctrl.edges >= MINIMUM_EDGES;

        $sformat(line, "fourstate group sdram edges %0d unknown %0d", sdram.edges, sdram.unknown);
        $display("%0s", line);
        if (summary != 0) $fdisplay(summary, "%0s", line);
        $sformat(line, "fourstate group link_out edges %0d unknown %0d", link_out.edges, link_out.unknown);
        $display("%0s", line);
        if (summary != 0) $fdisplay(summary, "%0s", line);
        $sformat(line, "fourstate group ctrl edges %0d unknown %0d", ctrl.edges, ctrl.unknown);
        $display("%0s", line);
        if (summary != 0) $fdisplay(summary, "%0s", line);

        $sformat(line, "fourstate: %0s", passed ? "PASS" : "FAIL");
        $display("%0s", line);
        if (summary != 0) begin
            $fdisplay(summary, "%0s", line);
            $fclose(summary);
        end
    end

endmodule

`default_nettype wire
