// ---------------------------------------------------------------------------
// core_exponent_ram.v : two-port block RAM of one exponent set
// ---------------------------------------------------------------------------
`default_nettype none

module core_exponent_ram #(
    parameter WIDTH         = 22,
    parameter ADDRESS_WIDTH = 11
) (
    input  wire                     clk,

    input  wire                     a_enable,
    input  wire                     a_write,
    input  wire [ADDRESS_WIDTH-1:0] a_address,
    input  wire [WIDTH-1:0]         a_write_data,
    output reg  [WIDTH-1:0]         a_read_data,

    input  wire                     b_enable,
    input  wire                     b_write,
    input  wire [ADDRESS_WIDTH-1:0] b_address,
    input  wire [WIDTH-1:0]         b_write_data,
    output reg  [WIDTH-1:0]         b_read_data
);

    // The scrub port never writes a word that port a addresses in the same
    // cycle, so collision behaviour is left to the block.
    (* no_rw_check *)
    reg [WIDTH-1:0] memory [0:(1 << ADDRESS_WIDTH)-1];

    // All-zero words are valid code words
    integer index;
    initial
        for (index = 0; index < (1 << ADDRESS_WIDTH); index = index + 1)
            memory[index] = {WIDTH{1'b0}};

    // The output latches of the block start at zero after configuration
    initial begin
        a_read_data = {WIDTH{1'b0}};
        b_read_data = {WIDTH{1'b0}};
    end

    always @(posedge clk)
        if (a_enable) begin
            if (a_write)
                memory[a_address] <= a_write_data;
            a_read_data <= memory[a_address];
        end

    always @(posedge clk)
        if (b_enable) begin
            if (b_write)
                memory[b_address] <= b_write_data;
            b_read_data <= memory[b_address];
        end

endmodule

`default_nettype wire
