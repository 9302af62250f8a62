// ---------------------------------------------------------------------------
// ingest_release_check.v : ingest line release against the phase rule
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
`default_nettype none

// Second top level beside mem_smoke_tb. Every cycle the voted line_release
// must equal the release that the voted state, the action register and the
// registered hold of copy 0 call for in that same cycle. +shift=1 compares
// with the rule of the cycle before, and must fail. +upset=1 inverts one
// copy's release register for a cycle every 613 cycles, and must pass.
// +upset=2 inverts two copies at once, and must fail.
module ingest_release_check;

    localparam integer PLACE    = 3;
    localparam integer RELEASE2 = 4;
    localparam integer RELEASE3 = 13;

    wire clk = mem_smoke_tb.clk;
    wire rst = mem_smoke_tb.rst;

    // Rule, from copy 0
    wire        execute  = mem_smoke_tb.dut.ingest.copy[0].control.rules.execute;
    wire [5:0]  act      = mem_smoke_tb.dut.ingest.copy[0].control.rules.act;
    wire [18:0] phase    = mem_smoke_tb.dut.ingest.copy[0].control.rules.phase_q;
    wire        aborted  = mem_smoke_tb.dut.ingest.copy[0].control.rules.aborted_q;
    wire        held     = mem_smoke_tb.dut.ingest.copy[0].control.rules.staging_held;
    wire        released = mem_smoke_tb.dut.ingest.line_release;

    wire rule = (execute && (act[5] || act[1]))
                || (phase[PLACE] && !(aborted || held))
                || ((phase[RELEASE3] || phase[RELEASE2]) && !held);

    integer shift;
    integer upset;
    integer cycle;
    integer upsets;
    integer checked;
    integer mismatches;
    reg     rule_before;

    initial begin
        if (!$value$plusargs("shift=%d", shift))
            shift = 0;
        if (!$value$plusargs("upset=%d", upset))
            upset = 0;
        cycle       = 0;
        upsets      = 0;
        checked     = 0;
        mismatches  = 0;
        rule_before = 1'b0;
    end

    // Comparison
    always @(posedge clk) begin
        if (!rst) begin
            if (released !== (shift != 0 ? rule_before : rule)) begin
                mismatches = mismatches + 1;
                if (mismatches <= 10)
                    $display("ingest_release: mismatch at %0t, line_release %b, rule %b",
                             $time, released, shift != 0 ? rule_before : rule);
            end
            if (rule)
                checked = checked + 1;
        end
        rule_before = rule;
    end

    // Register upsets, one or two copies inverted until the next edge
    task invert;
        input integer copy;
        begin
            case (copy)
                0: if (mem_smoke_tb.dut.ingest.copy[0].control.release_line)
                       force mem_smoke_tb.dut.ingest.copy[0].control.release_line = 1'b0;
                   else
                       force mem_smoke_tb.dut.ingest.copy[0].control.release_line = 1'b1;
                1: if (mem_smoke_tb.dut.ingest.copy[1].control.release_line)
                       force mem_smoke_tb.dut.ingest.copy[1].control.release_line = 1'b0;
                   else
                       force mem_smoke_tb.dut.ingest.copy[1].control.release_line = 1'b1;
                default: if (mem_smoke_tb.dut.ingest.copy[2].control.release_line)
                             force mem_smoke_tb.dut.ingest.copy[2].control.release_line = 1'b0;
                         else
                             force mem_smoke_tb.dut.ingest.copy[2].control.release_line = 1'b1;
            endcase
        end
    endtask

    task restore;
        begin
            release mem_smoke_tb.dut.ingest.copy[0].control.release_line;
            release mem_smoke_tb.dut.ingest.copy[1].control.release_line;
            release mem_smoke_tb.dut.ingest.copy[2].control.release_line;
        end
    endtask

    always @(posedge clk) begin
        if (!rst && upset != 0) begin
            cycle = cycle + 1;
            if (cycle == 613) begin
                cycle = 0;
                #1;
                invert(upsets % 3);
                if (upset == 2)
                    invert((upsets + 1) % 3);
                upsets = upsets + 1;
                @(negedge clk);
                restore;
            end
        end
    end

    // Summary when the smoke test ends
    final begin
        $display("ingest_release: %0d releases checked, %0d upsets, %0d mismatches",
                 checked, upsets, mismatches);
        if (checked != 0 && mismatches == 0)
            $display("ingest_release: 1 passed, 0 failed");
        else
            $display("ingest_release: 0 passed, 1 failed");
    end

endmodule

`default_nettype wire
