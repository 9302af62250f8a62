// ---------------------------------------------------------------------------
// coverage_inventory.v : ends the inventory build at time zero
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

// Built beside every RTL module as a top of its own, so that the coverage
// file lists every line point with a count that the report ignores
module coverage_inventory;

    initial
        $finish;

endmodule
