// ---------------------------------------------------------------------------
// mem_pass.v : pass 1 and 2 read and write movers
// ---------------------------------------------------------------------------
`default_nettype none

module mem_pass #(
    parameter LOG2N = 12
) (
    // sdram domain
    input  wire               clk,
    input  wire [2:0]         rst_stage,

    // Messages, one copy of the queue's head for each copy
    input  wire               message_rst,
    input  wire [2:0]         message_in_valid,
    input  wire [95:0]        message_in,
    output wire               message_out_valid,
    output wire [31:0]        message_out,
    input  wire               message_out_ready,

    // Controller ports, one field per copy on each side
    output wire [2:0]         read_request,
    output wire [5:0]         read_walk_slot,
    output wire [2:0]         read_walk_range,
    output wire [3*LOG2N-1:0] read_walk_index,
    output wire [2:0]         read_flush,
    input  wire [2:0]         read_accept,
    input  wire [2:0]         read_idle,
    output wire [2:0]         read_credit,
    input  wire [63:0]        read_data,
    input  wire [2:0]         read_valid,

    output wire [2:0]         write_request,
    output wire [5:0]         write_walk_slot,
    output wire [2:0]         write_walk_range,
    output wire [3*LOG2N-1:0] write_walk_index,
    output wire [2:0]         write_flush,
    input  wire [2:0]         write_accept,
    input  wire [2:0]         write_idle,
    input  wire [2:0]         write_done,
    output wire [2:0]         write_push,
    output reg  [65:0]        write_word,
    input  wire [2:0]         write_credit,
    input  wire               write_word_error,

    output wire [LOG2N-3:0]   presence_address,
    input  wire [15:0]        presence_bits,
    input  wire               presence_uncorrectable,

    output reg                parity_error,
    output wire               uncorrectable,

    // core domain
    input  wire               core_clk,
    input  wire               core_rst,
    input  wire               core_pair_mode,

    output wire               rd_valid,
    output wire               rd_line_ready,
    output wire               rd_sol,
    output wire [11:0]        rd_line_index,
    output wire [15:0]        rd_sample_re,
    output wire [15:0]        rd_sample_im,
    output wire               rd_missing,
    output wire               rd_parity_error,
    input  wire               rd_take,

    input  wire               wr_push,
    input  wire               wr_sol,
    input  wire [15:0]        wr_sample_re,
    input  wire [15:0]        wr_sample_im,
    output wire               wr_space,
    output wire               wr_error
);

    localparam STATE_BITS  = 4 * LOG2N + 26;
    localparam OUTPUT_BITS = LOG2N + 38;

    // =======================================================================
    // Controller answers, voted here
    // =======================================================================
    wire [6:0] answer_copy [0:2];
    wire [6:0] answer;

    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : answers
            assign answer_copy[k] = {read_accept[k], write_accept[k], read_idle[k], write_idle[k],
                                     write_done[k], write_credit[k], read_valid[k]};
        end
    endgenerate

    tmr_vote #(
        .WIDTH (7)
    ) vote_answer (
        .a (answer_copy[0]),
        .b (answer_copy[1]),
        .c (answer_copy[2]),
        .y (answer)
    );

    wire port_read_valid = answer[0];

    // =======================================================================
    // Message registers, one per copy
    // =======================================================================
    // The copies are placed apart, so each takes the valid flag and the
    // fields it reads (kind, slot, low bits) of its own copy of the queue's
    // head into a register of its own, in the cycle the ingest and drain
    // copies take theirs. The vote of their valid flags is not used.
    wire [8:0] message_q [0:2];
    wire [2:0] message_voted;

    generate
        for (k = 0; k < 3; k = k + 1) begin : message_copy
            cdc_copy #(.WIDTH(9), .VOTED(1)) register (
                .clk    (clk),
                .rst    (message_rst),
                .d      ({message_in_valid[k], message_in[32*k+26 +: 6], message_in[32*k +: 2]}),
                .q      (message_q[k]),
                .peer_b (message_q[(k + 1) % 3][8]),
                .peer_c (message_q[(k + 2) % 3][8]),
                .voted  (message_voted[k])
            );
        end
    endgenerate

    // =======================================================================
    // Triplicated control
    // =======================================================================
    wire [STATE_BITS-1:0]  state   [0:2];
    wire [OUTPUT_BITS-1:0] outputs [0:2];
    wire [OUTPUT_BITS-1:0] voted;

    wire read_hold;
    wire write_hold;
    wire uncorrectable_event;
    wire push;
    wire credit_next;

    assign uncorrectable = uncorrectable_event;

    generate
        for (k = 0; k < 3; k = k + 1) begin : copy
            wire [2*LOG2N+5:0] link;
            wire [2:0]         port_rst;

            /* verilator lint_off PINCONNECTEMPTY */
            rst_fanout fanout_port (
                .clk      (clk),
                .rst_in   ({3{rst_stage[k]}}),
                .rst_copy (port_rst),
                .rst      ()
            );
            /* verilator lint_on PINCONNECTEMPTY */

            // Both crossings' holds, registered in each copy before its
            // rules. The votes behind them sit beside the buffers, far from
            // the copies, and a hold seen a cycle late only delays the flush
            // by that cycle. The reset sets them, as it sets the holds. They
            // are combined after the register, so no copy shares its input
            // logic with another.
            wire [1:0] holds_seen;

            lin_copy #(
                .WIDTH (2),
                .INIT  (2'b11)
            ) hold_register (
                .clk (clk),
                .rst (port_rst[2]),
                .d   ({read_hold, write_hold}),
                .q   (holds_seen)
            );

            wire hold_seen = holds_seen[1] || holds_seen[0];

            mem_pass_copy #(
                .LOG2N       (LOG2N),
                .STATE_BITS  (STATE_BITS),
                .OUTPUT_BITS (OUTPUT_BITS)
            ) control (
                .clk                 (clk),
                .rst                 (rst_stage[k]),
                .state_0             (state[0]),
                .state_1             (state[1]),
                .state_2             (state[2]),
                .state               (state[k]),
                .message_in_valid    (message_q[k][8]),
                .message_in          ({message_q[k][7:2], 24'd0, message_q[k][1:0]}),
                .message_out_ready   (message_out_ready),
                .read_accept         (answer[6]),
                .write_accept        (answer[5]),
                .read_idle           (answer[4]),
                .write_idle          (answer[3]),
                .write_done          (answer[2]),
                .write_credit        (answer[1]),
                .pushed              (write_push[k]),
                .arrival             (port_read_valid),
                .buffer_hold         (hold_seen),
                .parity_event        (parity_error),
                .uncorrectable_event (uncorrectable_event),
                .link                (link),
                .outputs             (outputs[k])
            );

            assign {read_request[k], write_request[k], read_flush[k], read_walk_slot[2*k +: 2],
                    read_walk_range[k], read_walk_index[LOG2N*k +: LOG2N],
                    write_walk_index[LOG2N*k +: LOG2N]} = link;
            assign write_flush[k]             = read_flush[k];
            assign write_walk_slot[2*k +: 2]  = read_walk_slot[2*k +: 2];
            assign write_walk_range[k]        = read_walk_range[k];

            // Push strobe, one register per copy
            reg push_strobe;

            always @(posedge clk or posedge port_rst[0])
                if (port_rst[0])
                    push_strobe <= 1'b0;
                else
                    push_strobe <= push && !write_hold;

            assign write_push[k] = push_strobe;

            // Read credit, one register per copy
            reg credit_pulse;

            always @(posedge clk or posedge port_rst[1])
                if (port_rst[1])
                    credit_pulse <= 1'b0;
                else
                    credit_pulse <= credit_next;

            assign read_credit[k] = credit_pulse;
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

    wire             credit_ok;
    wire [1:0]       walk_slot;
    wire             flush;
    wire             accept;
    wire             substitute;
    wire [LOG2N-2:0] arrived;

    assign {message_out_valid, message_out, credit_ok, walk_slot, flush, accept, substitute,
            arrived} = voted;

    // =======================================================================
    // Local resets
    // =======================================================================
    // Each group of the mover's own registers takes a leaf of its own, voted
    // beside the group, so no reset net spans the mover
    wire pipe_rst, read_rst;

    /* verilator lint_off PINCONNECTEMPTY */
    rst_fanout leaf_pipe (
        .clk      (clk),
        .rst_in   (rst_stage),
        .rst_copy (),
        .rst      (pipe_rst)
    );

    rst_fanout leaf_read (
        .clk      (clk),
        .rst_in   (rst_stage),
        .rst_copy (),
        .rst      (read_rst)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // =======================================================================
    // Read words, missing ingest lines replaced by zero in pass 1
    // =======================================================================
    // The presence address of pair p is registered as the word arrives and
    // its bits are ready four cycles after that, so the word waits five
    // cycles beside them.
    reg [4:0]        valid_delay;
    reg [63:0]       data_delay [0:4];
    reg [1:0]        parity_delay;
    reg [2:0]        group_delay [0:4];
    reg [4:0]        substitute_delay;
    reg [LOG2N-3:0]  address_held;

    assign presence_address = address_held;

    always @(posedge clk or posedge pipe_rst) begin
        if (pipe_rst) begin
            valid_delay      <= 5'd0;
            substitute_delay <= 5'd0;
        end else begin
            valid_delay      <= {valid_delay[3:0], port_read_valid && accept};
            substitute_delay <= {substitute_delay[3:0], substitute};
        end
    end

    always @(posedge clk) begin
        address_held   <= {walk_slot, arrived[LOG2N-2:3]};
        data_delay[0]  <= read_data;
        data_delay[1]  <= data_delay[0];
        data_delay[2]  <= data_delay[1];
        data_delay[3]  <= data_delay[2];
        data_delay[4]  <= data_delay[3];
        parity_delay   <= {^data_delay[3][63:32], ^data_delay[3][31:0]};
        group_delay[0] <= arrived[2:0];
        group_delay[1] <= group_delay[0];
        group_delay[2] <= group_delay[1];
        group_delay[3] <= group_delay[2];
        group_delay[4] <= group_delay[3];
    end

    wire        word_valid = valid_delay[4];
    wire        replace    = substitute_delay[4];
    wire [63:0] word       = data_delay[4];
    wire [2:0]  group      = group_delay[4];
    wire        missing_a  = replace && !presence_bits[{group, 1'b0}];
    wire        missing_b  = replace && !presence_bits[{group, 1'b1}];

    // A missing sample is zero with its missing bit set, so its parity bit
    // is one. The parity of a sample read is taken a cycle earlier.

    assign uncorrectable_event = word_valid && replace && presence_uncorrectable;

    // The word is registered once more before the buffer's RAM, which may be
    // placed far away. A missing sample is zeroed after that register, so
    // the missing flag drives its zeroing beside the RAM and not the reset
    // pins of the whole register across the route.
    reg        store_valid;
    reg [67:0] store_word;

    always @(posedge clk or posedge pipe_rst)
        if (pipe_rst)
            store_valid <= 1'b0;
        else
            store_valid <= word_valid;

    always @(posedge clk)
        store_word <= {missing_b, missing_b | parity_delay[1], word[63:32],
                       missing_a, missing_a | parity_delay[0], word[31:0]};

    wire [67:0] store_data = {store_word[67:66], store_word[67] ? 32'd0 : store_word[65:34],
                              store_word[33:32], store_word[33] ? 32'd0 : store_word[31:0]};

    mem_read_buffer #(
        .LOG2N         (LOG2N),
        .ADDRESS_WIDTH (LOG2N)
    ) read_buffer (
        .clk              (clk),
        .rst              (read_rst),
        .hold             (read_hold),
        .accept           (accept),
        .flush            (flush),
        .write_valid      (store_valid),
        .write_data       (store_data),
        .credit_next      (credit_next),
        .core_clk         (core_clk),
        .core_rst         (core_rst),
        .pair_mode        (core_pair_mode),
        .out_valid        (rd_valid),
        .out_sol          (rd_sol),
        .out_line         (rd_line_index[LOG2N-1:0]),
        .out_data         ({rd_sample_im, rd_sample_re}),
        .out_missing      (rd_missing),
        .out_parity_error (rd_parity_error),
        .take             (rd_take)
    );

    generate
        if (LOG2N < 12) begin : line_pad
            assign rd_line_index[11:LOG2N] = {(12 - LOG2N){1'b0}};
        end
    endgenerate

    assign rd_line_ready = rd_valid && rd_sol;

    // =======================================================================
    // Write words, a row visit starts only with its 32 words at hand
    // =======================================================================
    // Words are pushed to the controller's queue under its credits. The
    // words of a visit are pushed only once all 32 are in the buffer, so the
    // queue does not run dry inside a row visit. Each word leaves with a
    // parity bit per half, checked where the controller sends it.
    wire        out_valid;
    wire        out_burst;
    wire        out_parity_error;
    wire [63:0] out_data;
    reg  [4:0]  visit_words;

    mem_write_buffer #(
        .LOG2N (LOG2N)
    ) write_buffer (
        .core_clk         (core_clk),
        .core_rst         (core_rst),
        .pair_mode        (core_pair_mode),
        .push             (wr_push),
        .push_sol         (wr_sol),
        .push_data        ({wr_sample_im, wr_sample_re}),
        .space            (wr_space),
        .push_error       (wr_error),
        .clk              (clk),
        .rst_stage        (rst_stage),
        .hold             (write_hold),
        .out_valid        (out_valid),
        .out_burst        (out_burst),
        .visit_end        (visit_words == 5'd31),
        .out_data         (out_data),
        .out_parity_error (out_parity_error),
        .take             (push)
    );

    assign push = out_valid && (visit_words != 5'd0 || out_burst) && credit_ok && !flush;

    always @(posedge clk or posedge pipe_rst) begin
        if (pipe_rst) begin
            visit_words  <= 5'd0;
            parity_error <= 1'b0;
        end else if (write_hold) begin
            visit_words  <= 5'd0;
            parity_error <= 1'b0;
        end else begin
            if (push)
                visit_words <= visit_words + 5'd1;
            parity_error <= (push && out_parity_error) || write_word_error;
        end
    end

    always @(posedge clk)
        write_word <= {^out_data[63:32], ^out_data[31:0], out_data};

    // verilator lint_off UNUSED
    wire unused = &{1'b0, message_in[89:66], message_in[57:34], message_in[25:2], message_voted};
    // verilator lint_on UNUSED

endmodule

`default_nettype wire
