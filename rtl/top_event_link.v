// ---------------------------------------------------------------------------
// top_event_link.v : event counts from one domain into ctrl
// ---------------------------------------------------------------------------
`default_nettype none

module top_event_link #(
    parameter FIELDS = 1,
    parameter WIDTH  = 16
) (
    input  wire                    source_clk,
    input  wire                    source_rst,
    input  wire [FIELDS*WIDTH-1:0] amount,

    input  wire                    ctrl_clk,
    input  wire                    ctrl_rst,
    output reg  [FIELDS*7-1:0]     remaining,
    input  wire [FIELDS-1:0]       taken
);

    localparam [WIDTH-1:0] FULL  = {WIDTH{1'b1}};
    localparam [WIDTH-1:0] CHUNK = 127;

    // =======================================================================
    // Source side
    // =======================================================================
    // Each transfer carries at most 127 events of every field, and the rest
    // wait in a saturating sum.
    reg                     acknowledge;
    reg  [FIELDS*WIDTH-1:0] pending;
    reg  [FIELDS*7-1:0]     transfer;
    wire                    request_sync;
    reg                     request;

    cdc_sync sync_request (
        .clk (source_clk),
        .rst (source_rst),
        .d   (request),
        .q   (request_sync)
    );

    wire load = request_sync != acknowledge;

    // The events are registered before the sums, because their sources sit
    // across the die. A transfer is taken off the sums one cycle after it
    // leaves, so the compare that sizes it is not in series with the adders.
    // Loads are a whole handshake apart, so no load finds a share still to
    // be taken off.
    reg  [FIELDS*WIDTH-1:0] arrived;
    reg  [FIELDS*7-1:0]     sent;

    wire [FIELDS*WIDTH-1:0] pending_next;
    wire [FIELDS*7-1:0]     chunk;

    genvar field;
    generate
        for (field = 0; field < FIELDS; field = field + 1) begin : add
            wire [WIDTH-1:0] held = pending[field*WIDTH +: WIDTH];
            wire [6:0]       part = (held > CHUNK) ? CHUNK[6:0] : held[6:0];
            wire [WIDTH:0]   sum  = {1'b0, held - {{(WIDTH-7){1'b0}}, sent[field*7 +: 7]}} +
                                    {1'b0, arrived[field*WIDTH +: WIDTH]};

            assign chunk[field*7 +: 7]                = part;
            assign pending_next[field*WIDTH +: WIDTH] = sum[WIDTH] ? FULL : sum[WIDTH-1:0];
        end
    endgenerate

    // The transfer word and the acknowledge reset together, so after a
    // reset of this side the word has settled long before ctrl sees the
    // acknowledge change.
    always @(posedge source_clk or posedge source_rst)
        if (source_rst) begin
            acknowledge <= 1'b0;
            pending     <= {(FIELDS*WIDTH){1'b0}};
            transfer    <= {(FIELDS*7){1'b0}};
            arrived     <= {(FIELDS*WIDTH){1'b0}};
            sent        <= {(FIELDS*7){1'b0}};
        end else begin
            pending <= pending_next;
            arrived <= amount;
            sent    <= load ? chunk : {(FIELDS*7){1'b0}};
            if (load) begin
                acknowledge <= request_sync;
                transfer    <= chunk;
            end
        end

    // =======================================================================
    // Ctrl side
    // =======================================================================
    // A field is handed on whole when its counter comes by. A new transfer
    // is asked for only when every field has gone and the last acknowledge
    // has come back, so the transfer word is never read while it changes,
    // after a reset of either side too.
    wire acknowledge_sync;
    reg  waiting;

    cdc_sync sync_acknowledge (
        .clk (ctrl_clk),
        .rst (ctrl_rst),
        .d   (acknowledge),
        .q   (acknowledge_sync)
    );

    wire [FIELDS*7-1:0] left;

    generate
        for (field = 0; field < FIELDS; field = field + 1) begin : take
            assign left[field*7 +: 7] = taken[field] ? 7'd0 : remaining[field*7 +: 7];
        end
    endgenerate

    wire empty  = left == {(FIELDS*7){1'b0}};
    wire agreed = acknowledge_sync == request;

    always @(posedge ctrl_clk or posedge ctrl_rst)
        if (ctrl_rst) begin
            request   <= 1'b0;
            waiting   <= 1'b0;
            remaining <= {(FIELDS*7){1'b0}};
        end else if (waiting) begin
            if (agreed) begin
                waiting   <= 1'b0;
                remaining <= transfer;
            end
        end else begin
            remaining <= left;
            if (empty && agreed) begin
                request <= ~request;
                waiting <= 1'b1;
            end
        end

endmodule

`default_nettype wire
