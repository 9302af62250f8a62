// ---------------------------------------------------------------------------
// DELAYG.v : behavioural model of the fixed input delay
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module DELAYG #(
    parameter DEL_MODE  = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input  wire A,
    output reg  Z
);

    // The named modes only cancel the clock tree insertion delay, which the
    // clock models here do not have, so they delay by zero. USER_DEFINED
    // delays by DEL_VALUE steps of 25 ps.
    localparam real STEP = 0.025;
    localparam real DELAY = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE * STEP : 0.0;

    initial Z = 1'b0;

    // A zero delay is taken without a delay control, because each
    // intra-assignment delay costs a scheduler event at every input change.
    generate
        if (DELAY > 0.0) begin : delayed
            always @(A)
                Z <= #(DELAY) A;
        end else begin : direct
            always @(A)
                Z <= A;
        end
    endgenerate

endmodule
