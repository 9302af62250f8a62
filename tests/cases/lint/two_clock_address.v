// ---------------------------------------------------------------------------
// two_clock_address.v : address and count driven from two clocks
// ---------------------------------------------------------------------------
`default_nettype none

// Planted fault for the lint self-test. write_address is written on lines
// of its own, and each write of write_count shares its line with a read of
// write_address. Lint must report both registers as MULTIDRIVEN.
module two_clock_address (
    input  wire       clk_a,
    input  wire       clk_b,
    input  wire       step_a,
    input  wire       step_b,
    output reg  [7:0] write_address,
    output reg  [7:0] write_count
);

    always @(posedge clk_a)
        if (step_a)
            write_address <= write_address + 8'd1;

    always @(posedge clk_b)
        if (step_b)
            write_address <= 8'd0;

    always @(posedge clk_a) if (step_a) write_count <= write_address;

    always @(posedge clk_b) if (step_b) write_count <= write_address + 8'd1;

endmodule

`default_nettype wire
