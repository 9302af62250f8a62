// ---------------------------------------------------------------------------
// mem_drain.v : pass 3 read mover into the core
// ---------------------------------------------------------------------------
`default_nettype none

module mem_drain #(
    parameter LOG2N         = 12,
    parameter ADDRESS_WIDTH = 9
) (
    // sdram domain
    input  wire               clk,
    input  wire [2:0]         rst_stage,

    // Messages, one copy of the queue's head for each copy
    input  wire [2:0]         message_in_valid,
    input  wire [95:0]        message_in,
    output wire               message_out_valid,
    output wire [31:0]        message_out,
    input  wire               message_out_ready,

    // Controller port, one field per copy on each side
    output wire [2:0]         request,
    output wire [5:0]         walk_slot,
    output wire [2:0]         walk_range,
    output wire [3*LOG2N-1:0] walk_index,
    output wire [2:0]         flush,
    input  wire [2:0]         accept,
    input  wire [2:0]         idle,
    input  wire [2:0]         done,
    output wire [2:0]         credit,
    input  wire [63:0]        read_data,
    input  wire [2:0]         read_valid,

    // core domain
    input  wire               core_clk,
    input  wire               core_rst,
    input  wire               core_abandon,

    output wire               dr_valid,
    output wire               dr_line_ready,
    output wire               dr_sol,
    output wire [11:0]        dr_line_index,
    output wire [15:0]        dr_sample_re,
    output wire [15:0]        dr_sample_im,
    output wire               dr_parity_error,
    input  wire               dr_take
);

    localparam STATE_BITS  = 2 * LOG2N + 12;
    localparam OUTPUT_BITS = 35;

    // =======================================================================
    // Controller answers, voted here
    // =======================================================================
    wire [3:0] answer_copy [0:2];
    wire [3:0] answer;

    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : answers
            assign answer_copy[k] = {accept[k], idle[k], done[k], read_valid[k]};
        end
    endgenerate

    tmr_vote #(
        .WIDTH (4)
    ) vote_answer (
        .a (answer_copy[0]),
        .b (answer_copy[1]),
        .c (answer_copy[2]),
        .y (answer)
    );

    wire port_accept = answer[3];
    wire port_idle   = answer[2];
    wire port_done   = answer[1];
    wire port_valid  = answer[0];

    // =======================================================================
    // Triplicated control
    // =======================================================================
    wire [STATE_BITS-1:0]  state   [0:2];
    wire [OUTPUT_BITS-1:0] outputs [0:2];
    wire [OUTPUT_BITS-1:0] voted;
    wire                   hold;
    wire                   credit_next;

    generate
        for (k = 0; k < 3; k = k + 1) begin : copy
            wire [LOG2N+3:0] link;
            wire             port_rst;

            /* verilator lint_off PINCONNECTEMPTY */
            rst_fanout fanout_port (
                .clk      (clk),
                .rst_in   ({3{rst_stage[k]}}),
                .rst_copy (),
                .rst      (port_rst)
            );
            /* verilator lint_on PINCONNECTEMPTY */

            // The buffer's hold, registered in each copy before its rules.
            // Its vote sits beside the buffer, far from the copies, and a
            // hold seen a cycle late only delays the flush by that cycle.
            reg hold_seen;

            always @(posedge clk or posedge port_rst)
                if (port_rst)
                    hold_seen <= 1'b1;
                else
                    hold_seen <= hold;

            // Message, registered in each copy
            reg        message_valid;
            reg [31:0] message_word;

            always @(posedge clk or posedge port_rst)
                if (port_rst)
                    message_valid <= 1'b0;
                else
                    message_valid <= message_in_valid[k];

            always @(posedge clk)
                message_word <= message_in[32*k +: 32];

            mem_drain_copy #(
                .LOG2N       (LOG2N),
                .STATE_BITS  (STATE_BITS),
                .OUTPUT_BITS (OUTPUT_BITS)
            ) control (
                .clk               (clk),
                .rst               (rst_stage[k]),
                .state_0           (state[0]),
                .state_1           (state[1]),
                .state_2           (state[2]),
                .state             (state[k]),
                .message_in_valid  (message_valid),
                .message_in        (message_word),
                .message_out_ready (message_out_ready),
                .accept            (port_accept),
                .idle              (port_idle),
                .done              (port_done),
                .buffer_hold       (hold_seen),
                .link              (link),
                .outputs           (outputs[k])
            );

            assign {request[k], flush[k], walk_slot[2*k +: 2], walk_index[LOG2N*k +: LOG2N]} = link;
            assign walk_range[k] = 1'b0;

            // Read credit, one register per copy
            reg credit_pulse;

            always @(posedge clk or posedge port_rst)
                if (port_rst)
                    credit_pulse <= 1'b0;
                else
                    credit_pulse <= credit_next;

            assign credit[k] = credit_pulse;
        end
    endgenerate

    tmr_vote #(
        .WIDTH (OUTPUT_BITS)
    ) vote (
        .a (outputs[0]),
        .b (outputs[1]),
        .c (outputs[2]),
        .y (voted)
    );

    wire flushing;
    wire accept_words;

    assign {message_out_valid, message_out, flushing, accept_words} = voted;

    // =======================================================================
    // Read buffer
    // =======================================================================
    // The core abandons a drain by resetting its side of the crossing. The
    // request is taken from three registers, voted, so the reset input sees
    // no glitch and no single upset.
    wire [2:0] abandon_q;
    wire [2:0] abandon_voted;

    generate
        for (k = 0; k < 3; k = k + 1) begin : abandon_copy
            cdc_copy register (
                .clk    (core_clk),
                .rst    (core_rst),
                .d      (core_abandon),
                .q      (abandon_q[k]),
                .peer_b (abandon_q[(k + 1) % 3]),
                .peer_c (abandon_q[(k + 2) % 3]),
                .voted  (abandon_voted[k])
            );
        end
    endgenerate

    wire core_side_rst = core_rst | abandon_voted[0];

    // Local reset of the buffer's sdram side and the word register
    wire read_rst;

    /* verilator lint_off PINCONNECTEMPTY */
    rst_fanout leaf_read (
        .clk      (clk),
        .rst_in   (rst_stage),
        .rst_copy (),
        .rst      (read_rst)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Words are taken into a register, gated by the control
    reg        word_valid;
    reg [63:0] word;

    always @(posedge clk or posedge read_rst)
        if (read_rst)
            word_valid <= 1'b0;
        else
            word_valid <= port_valid && accept_words;

    always @(posedge clk)
        word <= read_data;

    wire dr_missing;

    mem_read_buffer #(
        .LOG2N         (LOG2N),
        .ADDRESS_WIDTH (ADDRESS_WIDTH)
    ) read_buffer (
        .clk              (clk),
        .rst              (read_rst),
        .hold             (hold),
        .accept           (accept_words),
        .flush            (flushing),
        .write_valid      (word_valid),
        .write_data       ({1'b0, ^word[63:32], word[63:32],
                            1'b0, ^word[31:0], word[31:0]}),
        .credit_next      (credit_next),
        .core_clk         (core_clk),
        .core_rst         (core_side_rst),
        .pair_mode        (1'b0),
        .out_valid        (dr_valid),
        .out_sol          (dr_sol),
        .out_line         (dr_line_index[LOG2N-1:0]),
        .out_data         ({dr_sample_im, dr_sample_re}),
        .out_missing      (dr_missing),
        .out_parity_error (dr_parity_error),
        .take             (dr_take)
    );

    generate
        if (LOG2N < 12) begin : line_pad
            assign dr_line_index[11:LOG2N] = {(12 - LOG2N){1'b0}};
        end
    endgenerate

    assign dr_line_ready = dr_valid && dr_sol;

    // verilator lint_off UNUSED
    wire unused = &{1'b0, dr_missing, abandon_voted[2:1]};
    // verilator lint_on UNUSED

endmodule

`default_nettype wire
