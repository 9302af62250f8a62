// ---------------------------------------------------------------------------
// sdram_core.v : SDRAM controller fabric logic without pin cells
// ---------------------------------------------------------------------------
`default_nettype none

module sdram_core #(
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
    input  wire               clk_read_a,
    input  wire               clk_read_b,
    input  wire [2:0]         rst_copy,

    input  wire [2:0]         ingest_request,
    input  wire [5:0]         ingest_walk_slot,
    input  wire [2:0]         ingest_walk_range,
    input  wire [3*LOG2N-1:0] ingest_walk_index,
    input  wire [2:0]         ingest_flush,
    output wire [2:0]         ingest_accept,
    output wire [2:0]         ingest_idle,
    output wire [2:0]         ingest_done,
    input  wire [2:0]         ingest_push,
    input  wire [65:0]        ingest_word,
    output wire [2:0]         ingest_credit,
    output wire               ingest_word_error,

    input  wire [2:0]         drain_request,
    input  wire [5:0]         drain_walk_slot,
    input  wire [2:0]         drain_walk_range,
    input  wire [3*LOG2N-1:0] drain_walk_index,
    input  wire [2:0]         drain_flush,
    output wire [2:0]         drain_accept,
    output wire [2:0]         drain_idle,
    output wire [2:0]         drain_done,
    input  wire [2:0]         drain_credit,
    output wire [63:0]        drain_data,
    output wire [2:0]         drain_valid,

    input  wire [2:0]         pass_read_request,
    input  wire [5:0]         pass_read_walk_slot,
    input  wire [2:0]         pass_read_walk_range,
    input  wire [3*LOG2N-1:0] pass_read_walk_index,
    input  wire [2:0]         pass_read_flush,
    output wire [2:0]         pass_read_accept,
    output wire [2:0]         pass_read_idle,
    output wire [2:0]         pass_read_done,
    input  wire [2:0]         pass_read_credit,
    output wire [63:0]        pass_read_data,
    output wire [2:0]         pass_read_valid,

    input  wire [2:0]         pass_write_request,
    input  wire [5:0]         pass_write_walk_slot,
    input  wire [2:0]         pass_write_walk_range,
    input  wire [3*LOG2N-1:0] pass_write_walk_index,
    input  wire [2:0]         pass_write_flush,
    output wire [2:0]         pass_write_accept,
    output wire [2:0]         pass_write_idle,
    output wire [2:0]         pass_write_done,
    input  wire [2:0]         pass_write_push,
    input  wire [65:0]        pass_write_word,
    output wire [2:0]         pass_write_credit,
    output wire               pass_write_word_error,

    output wire               cke,
    output wire               cs_n,
    output wire               ras_n,
    output wire               cas_n,
    output wire               we_n,
    output wire [1:0]         ba,
    output wire [12:0]        a,
    output wire [63:0]        dq_out,
    output wire               dq_drive,
    input  wire [63:0]        dq_in
);

    localparam WALK = LOG2N + 5;

    // =======================================================================
    // Walk requests of the three mover copies
    // =======================================================================
    // Fields of one copy {request, flush, slot, range, index}, ports from
    // pass write down to ingest. Each controller copy votes them itself.
    wire [12*WALK-1:0] walk_copies;

    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : request
            assign walk_copies[4*WALK*k +: 4*WALK] = {
                pass_write_request[k], pass_write_flush[k], pass_write_walk_slot[2*k +: 2],
                pass_write_walk_range[k], pass_write_walk_index[LOG2N*k +: LOG2N],
                pass_read_request[k], pass_read_flush[k], pass_read_walk_slot[2*k +: 2],
                pass_read_walk_range[k], pass_read_walk_index[LOG2N*k +: LOG2N],
                drain_request[k], drain_flush[k], drain_walk_slot[2*k +: 2],
                drain_walk_range[k], drain_walk_index[LOG2N*k +: LOG2N],
                ingest_request[k], ingest_flush[k], ingest_walk_slot[2*k +: 2],
                ingest_walk_range[k], ingest_walk_index[LOG2N*k +: LOG2N]};
        end
    endgenerate

    // =======================================================================
    // Triplicated control
    // =======================================================================
    wire [47:0] link;
    wire [29:0] queue_write;
    wire [7:0]  read_address;
    wire [1:0]  popped;
    wire [2:0]  write_select;
    wire [20:0] out;

    sdram_control #(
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
        .rst_copy      (rst_copy),
        .walk_copies   (walk_copies),
        .write_push    ({pass_write_push, ingest_push}),
        .read_credit   ({pass_read_credit, drain_credit}),
        .link          (link),
        .queue_write   (queue_write),
        .read_address  (read_address),
        .popped        (popped),
        .write_select  (write_select),
        .out           (out)
    );

    // Registered outputs of each copy, voted by the movers
    generate
        for (k = 0; k < 3; k = k + 1) begin : answer
            assign {ingest_accept[k], ingest_idle[k], ingest_done[k], ingest_credit[k]}             = link[16*k +: 4];
            assign {drain_accept[k], drain_idle[k], drain_done[k], drain_valid[k]}                  = link[16*k + 4 +: 4];
            assign {pass_read_accept[k], pass_read_idle[k], pass_read_done[k], pass_read_valid[k]}  = link[16*k + 8 +: 4];
            assign {pass_write_accept[k], pass_write_idle[k], pass_write_done[k], pass_write_credit[k]} = link[16*k + 12 +: 4];
        end
    endgenerate

    // Command to the pin registers
    assign cke      = out[20];
    assign cs_n     = !out[19];
    assign ras_n    = !out[18];
    assign cas_n    = !out[17];
    assign we_n     = !out[16];
    assign dq_drive = out[15];
    assign ba       = out[14:13];
    assign a        = out[12:0];

    // =======================================================================
    // Write queues, 16 words with a parity bit per half
    // =======================================================================
    // Each control copy's queue write {enable, address} is registered once
    // more beside the queues and voted there, because the copies are placed
    // far from the queues and one route with the vote on it does not fit the
    // clock. The word is written two cycles after the copies' push register
    // and counted by the copies in the same cycle, so the scheduler never
    // reads a slot before its write. The stages take no reset, because they
    // load the copies' cleared enables in the first cycle of reset.
    wire [29:0] write_stage;
    wire [9:0]  write_voted;

    generate
        for (k = 0; k < 3; k = k + 1) begin : write_copy
            reg [9:0] stage;

            always @(posedge clk)
                stage <= queue_write[10*k +: 10];

            assign write_stage[10*k +: 10] = stage;
        end
    endgenerate

    tmr_vote #(
        .WIDTH (10)
    ) write_vote (
        .a (write_stage[0 +: 10]),
        .b (write_stage[10 +: 10]),
        .c (write_stage[20 +: 10]),
        .y (write_voted)
    );

    wire [1:0] write_enable  = write_voted[9:8];
    wire [7:0] write_address = write_voted[7:0];

    // Pushed words, two registers to meet their write
    reg  [65:0] ingest_held;
    reg  [65:0] pass_held;
    reg  [65:0] ingest_late;
    reg  [65:0] pass_late;
    reg  [65:0] ingest_queue [0:15];
    reg  [65:0] pass_queue   [0:15];

    always @(posedge clk) begin
        ingest_held <= ingest_word;
        pass_held   <= pass_write_word;
        ingest_late <= ingest_held;
        pass_late   <= pass_held;
        if (write_enable[0])
            ingest_queue[write_address[3:0]] <= ingest_late;
        if (write_enable[1])
            pass_queue[write_address[7:4]] <= pass_late;
    end

    // Write data, aligned with the command register. Every byte votes the
    // copies' registered write select itself, so no single voter drives the
    // 66 selects.
    wire [65:0] ingest_front = ingest_queue[read_address[3:0]];
    wire [65:0] pass_front   = pass_queue[read_address[7:4]];
    wire [65:0] write_word;

    generate
        for (k = 0; k < 66; k = k + 8) begin : select
            localparam WIDTH = k + 8 > 66 ? 66 - k : 8;

            sdram_core_select #(
                .WIDTH (WIDTH)
            ) byte_select (
                .select (write_select),
                .ingest (ingest_front[k +: WIDTH]),
                .pass   (pass_front[k +: WIDTH]),
                .word   (write_word[k +: WIDTH])
            );
        end
    endgenerate

    reg [65:0] write_data;

    always @(posedge clk)
        write_data <= write_word;

    assign dq_out = write_data[63:0];

    // The word sent is checked a cycle later, and the error leaves with the
    // port's done pulse
    reg [1:0] checked;
    reg [1:0] word_error;

    wire word_bad = ^{write_data[64], write_data[31:0]} || ^{write_data[65], write_data[63:32]};

    always @(posedge clk) begin
        checked    <= popped;
        word_error <= checked & {2{word_bad}};
    end

    assign ingest_word_error     = word_error[0];
    assign pass_write_word_error = word_error[1];

    // =======================================================================
    // Read capture, one phase per channel, then re-timing
    // =======================================================================
    // The word is registered once more beside the registered read valid of
    // the copies
    reg [31:0] capture_a;
    reg [31:0] capture_b;
    reg [63:0] read_data;
    reg [63:0] read_word;

    always @(posedge clk_read_a)
        capture_a <= dq_in[31:0];

    always @(posedge clk_read_b)
        capture_b <= dq_in[63:32];

    always @(posedge clk) begin
        read_data <= {capture_b, capture_a};
        read_word <= read_data;
    end

    assign drain_data     = read_word;
    assign pass_read_data = read_word;

endmodule

// ---------------------------------------------------------------------------
// Write word select of one byte, kept as its own hierarchy
// ---------------------------------------------------------------------------
// Synthesis would merge the equal votes of the bytes into one LUT.
// verilator lint_off DECLFILENAME
(* keep_hierarchy *)
module sdram_core_select #(
    parameter WIDTH = 8
) (
    input  wire [2:0]       select,
    input  wire [WIDTH-1:0] ingest,
    input  wire [WIDTH-1:0] pass,
    output wire [WIDTH-1:0] word
);

    wire voted;

    tmr_vote #(
        .WIDTH (1)
    ) vote (
        .a (select[0]),
        .b (select[1]),
        .c (select[2]),
        .y (voted)
    );

    assign word = voted ? pass : ingest;

endmodule
// verilator lint_on DECLFILENAME

`default_nettype wire
