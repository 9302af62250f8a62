// ---------------------------------------------------------------------------
// mem_split_register.v : copy register reset in parts by local leaves
// ---------------------------------------------------------------------------
`default_nettype none

// The register is cut into 3 * FANOUTS parts of about equal width, and each
// part is reset by a leaf register of its own, so that no reset net spans
// the copy. A leaf is one register of a copy, so an upset in it resets part
// of one copy only, which the vote of the next cycle repairs. The leaves sit
// in separate rst_fanout instances because synthesis merges equal registers
// of one module.
module mem_split_register #(
    parameter             WIDTH       = 1,
    parameter             FANOUTS     = 1,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input  wire             clk,
    input  wire             rst,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    localparam PARTS = 3 * FANOUTS;

    // Leaves
    wire [PARTS-1:0] leaf;

    genvar g;
    generate
        for (g = 0; g < FANOUTS; g = g + 1) begin : local_reset
            /* verilator lint_off PINCONNECTEMPTY */
            rst_fanout fanout (
                .clk      (clk),
                .rst_in   ({3{rst}}),
                .rst_copy (leaf[3*g +: 3]),
                .rst      ()
            );
            /* verilator lint_on PINCONNECTEMPTY */
        end
    endgenerate

    // Parts
    generate
        for (g = 0; g < PARTS; g = g + 1) begin : part
            localparam LOW  = g * WIDTH / PARTS;
            localparam HIGH = (g + 1) * WIDTH / PARTS;

            reg [HIGH-LOW-1:0] value;

            always @(posedge clk or posedge leaf[g])
                if (leaf[g])
                    value <= RESET_VALUE[LOW +: HIGH - LOW];
                else
                    value <= d[LOW +: HIGH - LOW];

            assign q[LOW +: HIGH - LOW] = value;
        end
    endgenerate

endmodule

`default_nettype wire
