// ---------------------------------------------------------------------------
// gray_skew.sv : routed skew of a gray word at its synchronizer
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
`default_nettype none

// Zero-delay simulation moves every bit of a word at once, so a word that
// changes in several bits never reaches its reader half changed. When the
// source changes in more than one bit, this model picks the old word with
// part of the changed bits applied, preferring one that decodes as a
// forward step, and toggles strobe after the next reader edge. The
// testbench then writes value into the reader's first stage, so the reader
// sees it for one clock period before the final word.
module gray_skew #(
    parameter WIDTH = 1
) (
    input  wire             clock,
    input  wire             reset,
    input  wire [WIDTH-1:0] source,
    input  wire [WIDTH-1:0] first_stage,
    output reg              strobe = 1'b0,
    output reg  [WIDTH-1:0] value  = {WIDTH{1'b0}}
);

    integer injected = 0;
    integer forward  = 0;

    function automatic [WIDTH-1:0] decode(input [WIDTH-1:0] gray);
        integer bit_index;
        begin
            decode[WIDTH-1] = gray[WIDTH-1];
            for (bit_index = WIDTH - 2; bit_index >= 0; bit_index = bit_index - 1)
                decode[bit_index] = decode[bit_index+1] ^ gray[bit_index];
        end
    endfunction

    function automatic is_forward(input [WIDTH-1:0] from, input [WIDTH-1:0] to);
        reg [WIDTH-1:0] step;
        begin
            step       = decode(to) - decode(from);
            is_forward = step != {WIDTH{1'b0}} && !step[WIDTH-1];
        end
    endfunction

    // Every proper subset of the changed bits, largest first. With no
    // forward step among them the lowest changed bit alone is applied.
    function automatic [WIDTH:0] partial(input [WIDTH-1:0] from, input [WIDTH-1:0] to);
        reg [WIDTH-1:0] changed;
        reg [WIDTH-1:0] subset;
        begin
            changed = from ^ to;
            partial = {1'b0, from ^ (changed & (~changed + 1'b1))};
            subset  = (changed - 1'b1) & changed;
            while (subset != {WIDTH{1'b0}} && !partial[WIDTH]) begin
                if (is_forward(from, from ^ subset))
                    partial = {1'b1, from ^ subset};
                subset = (subset - 1'b1) & changed;
            end
        end
    endfunction

    reg [WIDTH-1:0] last;
    reg [WIDTH-1:0] target;
    reg [WIDTH:0]   chosen;

    initial
        forever begin
            last = source;
            @(source);

            // Settle the time step, so that a vote or a reset tree that
            // passes through several values in zero time counts once
            #(0.001);
            if (^last !== 1'bx && ^source !== 1'bx && $countones(last ^ source) > 1) begin
                target = source;
                chosen = partial(last, target);
                @(posedge clock);
                #(0.001);
                if (reset !== 1'b1 && source === target && first_stage === target) begin
                    value    = chosen[WIDTH-1:0];
                    strobe   = ~strobe;
                    injected = injected + 1;
                    forward  = forward + chosen[WIDTH];
                end
            end
        end

    final
        $display("gray_skew: %m injected %0d forward %0d", injected, forward);

endmodule

`default_nettype wire
