// ---------------------------------------------------------------------------
// lin_monitor.v : digitizer clock loss and return monitor
// ---------------------------------------------------------------------------
`default_nettype none

module lin_monitor #(
    parameter RETURN_CYCLES = 1024
) (
    input  wire       clk,
    input  wire       rst,
    input  wire       beacon,
    input  wire [7:0] loss_cycles,

    output wire       link_reset_request,
    output wire       eclk_stop,
    output wire       divider_reset,
    output wire       clock_present,
    output wire       loss_event,
    output wire       return_event
);

    localparam [1:0] OBSERVE = 2'd0;
    localparam [1:0] PRESENT = 2'd1;
    localparam [1:0] ABSENT  = 2'd2;
    localparam [1:0] RESTART = 2'd3;

    // Restart sequence steps
    localparam [4:0] DIVIDER_RESET_ON  = 5'd4;
    localparam [4:0] DIVIDER_RESET_OFF = 5'd12;
    localparam [4:0] ECLK_START        = 5'd16;
    localparam [4:0] SEQUENCE_END      = 5'd31;

    // Local reset stage
    wire [2:0] rst_copy;
    wire       rst_local;

    rst_fanout fanout (
        .clk      (clk),
        .rst_in   ({3{rst}}),
        .rst_copy (rst_copy),
        .rst      (rst_local)
    );

    // Beacon, one synchronizer per copy
    // The synchronizers and the last level take no reset, so they follow
    // the beacon through a ctrl reset. Cleared, they would show a beacon
    // that stopped high as an edge.
    wire [2:0] beacon_copy;
    wire       beacon_sync;
    wire       beacon_last;

    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : copy
            cdc_sync sync_beacon (
                .clk (clk),
                .rst (1'b0),
                .d   (beacon),
                .q   (beacon_copy[k])
            );
        end
    endgenerate

    tmr_vote vote_beacon (
        .a (beacon_copy[0]),
        .b (beacon_copy[1]),
        .c (beacon_copy[2]),
        .y (beacon_sync)
    );

    lin_triple #(
        .RESET (0)
    ) last (
        .clk      (clk),
        .rst_copy (rst_copy),
        .d        (beacon_sync),
        .q        (beacon_last)
    );

    // ------------------------------------------------------------------------
    // Triplicated state
    // ------------------------------------------------------------------------
    wire [7:0]  gap;
    wire [15:0] stable;
    wire [1:0]  state;
    wire [4:0]  step;
    wire [36:0] held;

    assign {gap, stable, state, step, link_reset_request, eclk_stop, divider_reset,
            clock_present, loss_event, return_event} = held;

    wire edge_seen    = beacon_sync ^ beacon_last;
    wire gap_exceeded = gap == loss_cycles - 8'd1 && !edge_seen;

    reg [7:0]  gap_next;
    reg [15:0] stable_next;
    reg [1:0]  state_next;
    reg [4:0]  step_next;
    reg        request_next, stop_next, divider_next, present_next, loss_next, return_next;

    always @* begin
        stable_next  = stable;
        state_next   = state;
        step_next    = step;
        request_next = link_reset_request;
        stop_next    = eclk_stop;
        divider_next = divider_reset;
        present_next = clock_present;
        loss_next    = 1'b0;
        return_next  = 1'b0;

        // Cycles since the last beacon edge, saturating
        if (edge_seen || state == RESTART)
            gap_next = 8'd0;
        else if (!gap_exceeded)
            gap_next = gap + 8'd1;
        else
            gap_next = gap;

        case (state)
            // After a ctrl reset the link is left running if its clock is
            // there, so a ctrl reset alone never disturbs ingest.
            OBSERVE: begin
                if (edge_seen) begin
                    state_next   = PRESENT;
                    present_next = 1'b1;
                end else if (gap_exceeded) begin
                    state_next   = ABSENT;
                    request_next = 1'b1;
                end
            end

            PRESENT: begin
                if (gap_exceeded) begin
                    state_next   = ABSENT;
                    request_next = 1'b1;
                    present_next = 1'b0;
                    loss_next    = 1'b1;
                end
            end

            ABSENT: begin
                if (gap_exceeded)
                    stable_next = 16'd0;
                else if (stable == RETURN_CYCLES[15:0] - 16'd1) begin
                    stable_next = 16'd0;
                    state_next  = RESTART;
                    step_next   = 5'd0;
                end else
                    stable_next = stable + 16'd1;
            end

            // Edge clock stopped, divider reset, edge clock restarted, then
            // the link_in reset is released.
            default: begin
                step_next    = step + 5'd1;
                stop_next    = step < ECLK_START;
                divider_next = step >= DIVIDER_RESET_ON && step < DIVIDER_RESET_OFF;
                if (step == SEQUENCE_END) begin
                    state_next   = PRESENT;
                    request_next = 1'b0;
                    present_next = 1'b1;
                    return_next  = 1'b1;
                    stop_next    = 1'b0;
                end
            end
        endcase
    end

    lin_triple #(
        .WIDTH (37)
    ) control (
        .clk      (clk),
        .rst_copy (rst_copy),
        .d        ({gap_next, stable_next, state_next, step_next, request_next,
                    stop_next, divider_next, present_next, loss_next, return_next}),
        .q        (held)
    );

    // verilator lint_off UNUSED
    wire unused = rst_local;
    // verilator lint_on UNUSED

endmodule

`default_nettype wire
