// ---------------------------------------------------------------------------
// sdram_io_reg.v : fabric stages and I/O-cell register of an SDRAM pin
// ---------------------------------------------------------------------------
`default_nettype none

// Kept as its own hierarchy so that synthesis never merges the equal
// enables of the DQ pins, each of which needs its own I/O-cell register,
// nor the equal shared enable stages of the pin groups.
//
// The register has no reset. A reset net reaching every pad of two sides
// cannot meet 125 MHz, and the controller's own reset state already drives
// a deselect and released data pins, which the pads take after the stages
// and the pad register, three clocks later.
// INIT holds the same values from configuration until the first clock.
(* keep_hierarchy *)
module sdram_io_reg #(
    parameter INIT   = 1'b0,
    parameter STAGES = 0,
    parameter PAD    = 1
) (
    input  wire clk,
    input  wire d,
    output wire q
);

    // Fabric stages ahead of the pad register, so that a pin on the far
    // side of the die is reached in more than one cycle
    wire staged;

    generate
        if (STAGES == 0) begin : g_direct
            assign staged = d;
        end else begin : g_stages
            reg [STAGES-1:0] stage;
            integer          index;

            initial stage = {STAGES{INIT}};

            always @(posedge clk) begin
                stage[0] <= d;
                for (index = 1; index < STAGES; index = index + 1)
                    stage[index] <= stage[index - 1];
            end

            assign staged = stage[STAGES-1];
        end
    endgenerate

    // PAD = 0 leaves the fabric stages alone, for a stage that several pins
    // share
    generate
        if (PAD != 0) begin : g_pad
            (* syn_useioff *) reg pin;

            initial pin = INIT;

            always @(posedge clk)
                pin <= staged;

            assign q = pin;
        end else begin : g_fabric
            assign q = staged;
        end
    endgenerate

endmodule

`default_nettype wire
