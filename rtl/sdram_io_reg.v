// ---------------------------------------------------------------------------
// sdram_io_reg.v : one register for an SDRAM pin's I/O cell
// ---------------------------------------------------------------------------
`default_nettype none

// Kept as its own hierarchy so that synthesis never merges the equal
// enables of the DQ pins, each of which needs its own I/O-cell register.
//
// The register has no reset. A reset net reaching every pad of two sides
// cannot meet 125 MHz, and the controller's own reset state already drives
// a deselect and released data pins, which the pads take one clock later.
// INIT holds the same values from configuration until the first clock.
(* keep_hierarchy *)
module sdram_io_reg #(
    parameter INIT = 1'b0
) (
    input  wire clk,
    input  wire d,
    output wire q
);

    (* syn_useioff *) reg pin;

    initial pin = INIT;

    always @(posedge clk)
        pin <= d;

    assign q = pin;

endmodule

`default_nettype wire
