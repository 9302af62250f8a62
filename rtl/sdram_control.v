// ---------------------------------------------------------------------------
// sdram_control.v : triplicated SDRAM control state with voters
// ---------------------------------------------------------------------------
`default_nettype none

module sdram_control #(
    parameter LOG2N            = 12,
    parameter READ_LATENCY     = 6,
    parameter POWERUP_CYCLES   = 12500,
    parameter REFRESH_INTERVAL = 976,
    parameter T_RCD            = 3,
    parameter T_RP             = 3,
    parameter T_RAS            = 6,
    parameter T_RRD            = 2,
    parameter T_WR             = 2,
    parameter T_RFC            = 9,
    parameter T_MRD            = 2,
    parameter READ_TO_WRITE    = 5,
    parameter PASS_RUN         = 8
) (
    input  wire               clk,
    input  wire [2:0]         rst_copy,

    input  wire [12*LOG2N+59:0] walk_copies,
    input  wire [5:0]         write_push,
    input  wire [5:0]         read_credit,

    output wire [47:0]        link,

    output wire [29:0]        queue_write,
    output wire [7:0]         read_address,
    output wire [1:0]         popped,
    output wire [2:0]         write_select,
    output wire [20:0]        out
);

    localparam STATE_BITS = 12 * LOG2N + 240 + 3 * READ_LATENCY;
    localparam PORT_BITS  = 8 + 2 + 21;

    wire [STATE_BITS-1:0] state [0:2];
    wire [PORT_BITS-1:0]  ports [0:2];

    // Each copy registers its own copy of the push strobes and read credits.
    // The port registers are voted with the rest of the state, so one bad
    // strobe adds or drops no word. The queue writes and the write select
    // leave unvoted, and the core votes them beside the queues.
    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : copy
            wire [1:0]  copy_write_enable;
            wire [7:0]  copy_write_address;
            wire [7:0]  copy_read_address;
            wire [1:0]  copy_popped;
            wire [20:0] copy_out;

            sdram_copy #(
                .LOG2N            (LOG2N),
                .READ_LATENCY     (READ_LATENCY),
                .POWERUP_CYCLES   (POWERUP_CYCLES),
                .REFRESH_INTERVAL (REFRESH_INTERVAL),
                .T_RCD            (T_RCD),
                .T_RP             (T_RP),
                .T_RAS            (T_RAS),
                .T_RRD            (T_RRD),
                .T_WR             (T_WR),
                .T_RFC            (T_RFC),
                .T_MRD            (T_MRD),
                .READ_TO_WRITE    (READ_TO_WRITE),
                .PASS_RUN         (PASS_RUN)
            ) control (
                .clk           (clk),
                .rst           (rst_copy[k]),
                .state_0       (state[0]),
                .state_1       (state[1]),
                .state_2       (state[2]),
                .state         (state[k]),
                .walk_copies   (walk_copies),
                .write_push    ({write_push[3+k], write_push[k]}),
                .read_credit   ({read_credit[3+k], read_credit[k]}),
                .link          (link[16*k +: 16]),
                .write_enable  (copy_write_enable),
                .write_address (copy_write_address),
                .read_address  (copy_read_address),
                .popped        (copy_popped),
                .write_select  (write_select[k]),
                .out           (copy_out)
            );

            assign queue_write[10*k +: 10] = {copy_write_enable, copy_write_address};
            assign ports[k]                = {copy_read_address, copy_popped, copy_out};
        end
    endgenerate

    // Vote at the consumer
    wire [PORT_BITS-1:0] voted;

    tmr_vote #(
        .WIDTH (PORT_BITS)
    ) vote (
        .a (ports[0]),
        .b (ports[1]),
        .c (ports[2]),
        .y (voted)
    );

    assign {read_address, popped, out} = voted;

endmodule

`default_nettype wire
