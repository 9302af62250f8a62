// ---------------------------------------------------------------------------
// ctl_msg_fifo.v : dual-clock control message FIFO
// ---------------------------------------------------------------------------
`default_nettype none

module ctl_msg_fifo #(
    parameter RESET_COPIES = 1,
    parameter WRITE_STAGE  = 1,
    parameter READ_STAGE   = 1,
    parameter INPUT_STAGE  = 0
) (
    input  wire                    write_clk,
    input  wire [RESET_COPIES-1:0] write_rst,
    input  wire                    write_valid,
    input  wire [31:0]             write_data,
    output wire                    write_ready,
    output wire                    write_held,
    output wire                    write_peer_reset,

    input  wire                    read_clk,
    input  wire [RESET_COPIES-1:0] read_rst,
    output wire                    read_valid,
    output reg  [31:0]             read_data,
    output wire                    read_parity_error,
    input  wire                    read_take,
    output wire                    read_held,
    output wire                    read_peer_reset,

    // Head word in three copies, for a reader that is triplicated itself
    output wire [2:0]              head_valid,
    output wire [2:0]              head_parity_error,
    output wire [95:0]             head_data
);

    // =======================================================================
    // Local resets
    // =======================================================================
    // With three resets per side, each copy of the flags and pointers takes
    // its own, and the single registers take their vote. A side with a stage
    // registers the three beside the queue, which releases it in the cycle of
    // the domain's other local stages.
    wire [2:0] write_reset_copy;
    wire [2:0] read_reset_copy;
    wire       read_reset;

    generate
        if (RESET_COPIES == 3 && WRITE_STAGE != 0) begin : write_local
            /* verilator lint_off PINCONNECTEMPTY */
            rst_fanout fanout (
                .clk(write_clk), .rst_in(write_rst), .rst_copy(write_reset_copy), .rst()
            );
            /* verilator lint_on PINCONNECTEMPTY */
        end else if (RESET_COPIES == 3) begin : write_direct
            assign write_reset_copy = write_rst;
        end else begin : write_shared
            assign write_reset_copy = {3{write_rst[0]}};
        end

        if (RESET_COPIES == 3 && READ_STAGE != 0) begin : read_local
            rst_fanout fanout (
                .clk(read_clk), .rst_in(read_rst), .rst_copy(read_reset_copy), .rst(read_reset)
            );
        end else if (RESET_COPIES == 3) begin : read_direct
            assign read_reset_copy = read_rst;
            assign read_reset      = read_rst[0] & read_rst[1] | read_rst[1] & read_rst[2] |
                                     read_rst[0] & read_rst[2];
        end else begin : read_shared
            assign read_reset_copy = {3{read_rst[0]}};
            assign read_reset      = read_rst[0];
        end
    endgenerate

    // =======================================================================
    // Queue
    // =======================================================================
    wire [2:0]  full;
    wire [2:0]  empty;
    wire [2:0]  fetch_valid;
    wire [32:0] fetch_data;
    wire        write_hold;
    wire        read_hold;

    // Ready and held leave the vote of their registers, so the users see no
    // path through the pointer compare. Ready falls for the cycle after each
    // write because the compare sees that write one cycle late, which allows
    // one message every second cycle.
    //
    // The flags are triplicated, because a false ready or valid loses or
    // repeats a message that parity does not see. Each copy forms its next
    // value and its own write into the queue from its own vote, and copy 0's
    // vote leaves.
    wire [2:0]  queue_valid;
    wire [31:0] queue_data;
    wire        queue_held;
    wire [2:0]  write_accept;

    wire [1:0] write_flag_q     [0:2];
    wire [1:0] write_flag_voted [0:2];

    assign queue_held = write_flag_voted[0][0];

    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : write_copy
            assign write_accept[k] = queue_valid[k] & write_flag_voted[k][1] & ~full[k];

            cdc_copy #(.WIDTH(2), .RESET_VALUE(2'b01)) register (
                .clk    (write_clk),
                .rst    (write_reset_copy[k]),
                .d      ({~full[k] & ~write_accept[k], write_hold}),
                .q      (write_flag_q[k]),
                .peer_b (write_flag_q[(k + 1) % 3]),
                .peer_c (write_flag_q[(k + 2) % 3]),
                .voted  (write_flag_voted[k])
            );
        end
    endgenerate

    // =======================================================================
    // Input stage
    // =======================================================================
    // A writer far from the queue hands its word to a register beside it,
    // so neither its valid nor the ready crosses that distance through logic.
    // Each stage copy holds {ready, valid, word}, and the word is voted into
    // the queue like the flags, so the stage adds no single register after
    // the writer's vote. Ready is low while a word waits or the crossing is
    // held, and it moves with the queue's held flag, which is loaded from
    // the same hold. A waiting word is dropped when the crossing becomes
    // held, like the words in the queue.
    generate
        if (INPUT_STAGE != 0) begin : input_stage
            wire [33:0] stage_q     [0:2];
            wire [33:0] stage_voted [0:2];

            assign {write_ready, queue_data} = {stage_voted[0][33], stage_voted[0][31:0]};
            assign write_held = queue_held;

            for (k = 0; k < 3; k = k + 1) begin : stage_copy
                wire waiting    = stage_voted[k][32];
                wire taken      = waiting & write_flag_voted[k][1] & ~full[k];
                wire valid_next = ~write_hold & (waiting ? ~taken : write_valid & stage_voted[k][33]);

                assign queue_valid[k] = waiting;

                cdc_copy #(.WIDTH(34)) register (
                    .clk    (write_clk),
                    .rst    (write_reset_copy[k]),
                    .d      ({~write_hold & ~valid_next, valid_next,
                              waiting ? stage_voted[k][31:0] : write_data}),
                    .q      (stage_q[k]),
                    .peer_b (stage_q[(k + 1) % 3]),
                    .peer_c (stage_q[(k + 2) % 3]),
                    .voted  (stage_voted[k])
                );
            end
        end else begin : direct
            assign queue_valid = {3{write_valid}};
            assign queue_data  = write_data;
            assign write_ready = write_flag_voted[0][1];
            assign write_held  = queue_held;
        end
    endgenerate

    // A fetch is issued only while no word is on its way to the head, so the
    // head register is never overwritten before it is taken. Each copy
    // decides its own from its own vote.
    wire [2:0] fetch;

    cdc_fifo #(
        .WIDTH         (33),
        .ADDRESS_WIDTH (3),
        .DISTRIBUTED   (1),
        .RESET_COPIES  (3)
    ) queue (
        .write_clk        (write_clk),
        .write_rst        (write_reset_copy),
        .write_enable     (write_accept),
        .write_data       ({^queue_data, queue_data}),
        .write_full       (full),
        .write_held       (write_hold),
        .write_peer_reset (write_peer_reset),
        .read_clk         (read_clk),
        .read_rst         (read_reset_copy),
        .read_enable      (fetch),
        .read_data        (fetch_data),
        .read_valid       (fetch_valid),
        .read_empty       (empty),
        .read_held        (read_hold),
        .read_peer_reset  (read_peer_reset)
    );

    // Head word: {held, valid, parity error} in three copies
    // Each copy's flags also leave unvoted, with a word register of their
    // own, so that a triplicated reader decodes each copy in its own copy of
    // the rules with no vote in front. An upset then reaches one reader copy
    // for a cycle, where the reader's vote masks it.
    wire [2:0] head_flag_q     [0:2];
    wire [2:0] head_flag_voted [0:2];

    assign {read_held, read_valid, read_parity_error} = head_flag_voted[0];

    generate
        for (k = 0; k < 3; k = k + 1) begin : head_copy
            wire [2:0] head_next = read_hold      ? 3'b100 :
                                   fetch_valid[k] ? {1'b0, 1'b1, ^fetch_data} :
                                                    {1'b0, head_flag_voted[k][1] & ~read_take,
                                                     head_flag_voted[k][0]};

            assign fetch[k] = ~empty[k] & ~fetch_valid[k] & (~head_flag_voted[k][1] | read_take);

            cdc_copy #(.WIDTH(3), .RESET_VALUE(3'b100)) register (
                .clk    (read_clk),
                .rst    (read_reset_copy[k]),
                .d      (head_next),
                .q      (head_flag_q[k]),
                .peer_b (head_flag_q[(k + 1) % 3]),
                .peer_c (head_flag_q[(k + 2) % 3]),
                .voted  (head_flag_voted[k])
            );

            // An empty head clears its word, so that an upset word rejoins
            // its peers once the head has been taken
            reg [31:0] word;

            always @(posedge read_clk or posedge read_reset_copy[k])
                if (read_reset_copy[k])
                    word <= 32'd0;
                else if (fetch_valid[k])
                    word <= fetch_data[31:0];
                else if (!head_flag_voted[k][1])
                    word <= 32'd0;

            assign head_valid[k]         = head_flag_q[k][1];
            assign head_parity_error[k]  = head_flag_q[k][0];
            assign head_data[32*k +: 32] = word;
        end
    endgenerate

    always @(posedge read_clk or posedge read_reset)
        if (read_reset)
            read_data <= 32'd0;
        else if (!read_hold && fetch_valid[0])
            read_data <= fetch_data[31:0];

endmodule

`default_nettype wire
