// ---------------------------------------------------------------------------
// top_core_glue.v : pass engine reports for the block sequencer
// ---------------------------------------------------------------------------
`default_nettype none

module top_core_glue #(
    parameter LOG2N      = 12,
    parameter CORE_WIDTH = 26
) (
    input  wire                   clk,
    input  wire                   rst,

    // Sequencer
    input  wire                   pass_start,
    input  wire                   pass_done_take,
    output reg                    pass_done,
    output wire                   pass_parity,
    output wire                   pass_saturated,
    output reg                    pass_uncorrectable,
    input  wire                   drain_start,
    input  wire [15:0]            drain_block,
    input  wire [5:0]             drain_flags,
    input  wire                   drain_done_take,
    output reg                    drain_done,
    input  wire                   output_end_take,
    output wire                   output_end,
    output wire                   output_end_lost,
    output wire [15:0]            output_end_block,
    output wire [5:0]             output_end_flags,
    input  wire                   abandon,
    input  wire                   table_write,
    input  wire [12:0]            table_address,
    input  wire [47:0]            table_data,
    output wire                   table_ready,

    // SLOT_CLOSE as the sequencer takes it
    input  wire                   close_taken,
    input  wire [12:0]            close_lines,

    // Pass 1 and 2 engine
    input  wire                   pass_busy,
    input  wire                   pass_end,
    input  wire                   pass_two,
    input  wire [2*LOG2N+1:0]     pass_saturations,
    input  wire [LOG2N:0]         pass_parity_lines,
    input  wire                   pass_phase_late,
    input  wire                   pass_secded_corrected,
    input  wire                   pass_secded_uncorrectable,
    input  wire                   engine_table_ready,
    output wire                   engine_table_write,
    output wire [12:0]            engine_table_address,
    output wire [47:0]            engine_table_data,

    // Pass 3 engine
    input  wire                   drain_busy,
    input  wire                   drain_written,
    input  wire                   drain_sent,
    input  wire                   drain_abandoned,
    input  wire [2*LOG2N:0]       drain_saturations,
    input  wire [LOG2N:0]         drain_parity_lines,
    input  wire                   drain_table_corrected,
    input  wire                   drain_table_error,
    input  wire                   drain_take,
    input  wire                   drain_valid,
    output wire                   drain_take_out,

    // Counter events
    output wire [15:0]            lines_missing,
    output wire [CORE_WIDTH-1:0]  saturations_pass1,
    output wire [CORE_WIDTH-1:0]  saturations_pass2,
    output wire [CORE_WIDTH-1:0]  saturations_pass3,
    output wire [15:0]            parity_lines,
    output wire [15:0]            corrected,
    output wire [15:0]            uncorrectable
);

    localparam N = 1 << LOG2N;

    localparam [2*LOG2N:0] DRAIN_SAMPLES = N * N;

    // =======================================================================
    // Pass reports
    // =======================================================================
    // The engine pulses done once, and the sequencer takes the report in
    // its own phase, so the report is held until taken.
    always @(posedge clk or posedge rst)
        if (rst) begin
            pass_done          <= 1'b0;
            pass_uncorrectable <= 1'b0;
        end else begin
            if (abandon || pass_done_take)
                pass_done <= 1'b0;
            else if (pass_end)
                pass_done <= 1'b1;

            if (pass_start)
                pass_uncorrectable <= 1'b0;
            else if (pass_busy && pass_secded_uncorrectable)
                pass_uncorrectable <= 1'b1;
        end

    assign pass_parity    = (pass_parity_lines != {(LOG2N + 1){1'b0}}) | pass_phase_late;
    assign pass_saturated = pass_saturations != {(2 * LOG2N + 2){1'b0}};

    // =======================================================================
    // Drain reports
    // =======================================================================
    // A drain that the output side cut before its last line was written
    // never pulses written. It releases its exponent set at once, and the
    // rest of its reads are taken and dropped here, so the sdram side still
    // finishes the walks and reports DRAIN_DONE. A start that the engine
    // did not take (output crossing in reset) is handled alike.
    // Kept by name, so that the voter table finds them after every synthesis
    (* keep *) reg   start_seen;
    (* keep *) reg   busy_last;
    reg              sinking;
    reg [2*LOG2N:0]  drain_count;

    wire not_taken   = start_seen & ~drain_busy;
    wire drain_freed = (drain_abandoned & busy_last) | not_taken;
    wire lost_now    = drain_abandoned | not_taken;

    assign drain_take_out = drain_take | (sinking & drain_valid);

    always @(posedge clk or posedge rst)
        if (rst) begin
            start_seen  <= 1'b0;
            busy_last   <= 1'b0;
            sinking     <= 1'b0;
            drain_count <= {(2 * LOG2N + 1){1'b0}};
            drain_done  <= 1'b0;
        end else begin
            start_seen <= drain_start;
            busy_last  <= drain_busy;

            if (abandon || drain_done_take)
                drain_done <= 1'b0;
            else if (drain_written || drain_freed)
                drain_done <= 1'b1;

            if (abandon || drain_start)
                drain_count <= {(2 * LOG2N + 1){1'b0}};
            else if (drain_take_out && drain_valid)
                drain_count <= drain_count + 1'b1;

            if (abandon || drain_start)
                sinking <= 1'b0;
            else if (drain_freed)
                sinking <= drain_count != DRAIN_SAMPLES;
            else if (sinking && drain_valid && drain_count == DRAIN_SAMPLES - 1'b1)
                sinking <= 1'b0;
        end

    // Blocks at the output, oldest first. A drain starts only after the one
    // before it has written its last line, so at most two are in flight.
    reg [1:0]  entry_valid;
    reg [1:0]  entry_finished;
    reg [1:0]  entry_lost;
    reg [31:0] entry_block;
    reg [11:0] entry_flags;
    reg        head;

    wire tail = head ^ entry_valid[head];

    // sent belongs to the oldest block not yet finished
    wire sent_head = entry_valid[head] & ~entry_finished[head];

    assign output_end       = entry_valid[head] & entry_finished[head];
    assign output_end_lost  = entry_lost[head];
    assign output_end_block = entry_block[16*head +: 16];
    assign output_end_flags = entry_flags[6*head +: 6];

    always @(posedge clk or posedge rst)
        if (rst) begin
            head           <= 1'b0;
            entry_valid    <= 2'b00;
            entry_finished <= 2'b00;
            entry_lost     <= 2'b00;
            entry_block    <= 32'd0;
            entry_flags    <= 12'd0;
        end else if (abandon) begin
            // The sequencer reports every owned slot itself
            head        <= 1'b0;
            entry_valid <= 2'b00;
        end else begin
            if (output_end && output_end_take) begin
                entry_valid[head] <= 1'b0;
                head              <= ~head;
            end

            if (drain_sent)
                entry_finished[sent_head ? head : ~head] <= 1'b1;

            if (lost_now) begin
                entry_finished <= entry_finished | entry_valid;
                entry_lost     <= entry_lost | (entry_valid & ~entry_finished);
            end

            if (drain_start) begin
                entry_valid[tail]          <= 1'b1;
                entry_finished[tail]       <= 1'b0;
                entry_lost[tail]           <= 1'b0;
                entry_block[16*tail +: 16] <= drain_block;
                entry_flags[6*tail +: 6]   <= drain_flags;
            end
        end

    // =======================================================================
    // Take-table words
    // =======================================================================
    // The seed table is busy for up to 16 cycles after each word. One word
    // is held here, and table_ready tells the sequencer to take the next
    // low word only once nothing is held, so a burst waits in the crossing.
    // The voted write is registered first, because the sequencer copies sit
    // far from the transform engines.
    reg [12:0] word_address;
    reg [47:0] word_data;

    always @(posedge clk) begin
        word_address <= table_address;
        word_data    <= table_data;
    end

    // The held word and the flags outlive a cycle, and an upset would lose,
    // repeat or corrupt a table word, so they are kept in three copies. The
    // flags {ready, staged, writing} form their next value from their own
    // vote. The word copies hold only while their own copy's write waits
    // for the seed table and reload from the staged word in every other
    // cycle, so an upset in a copy is gone within the 16 busy cycles of one
    // write. They are voted at the output. The staged word above lives for
    // one cycle only and has one copy.
    wire [2:0]  flag_q     [0:2];
    wire [2:0]  flag_voted [0:2];
    wire [60:0] word_copy  [0:2];

    assign table_ready        = flag_voted[0][2];
    assign engine_table_write = flag_voted[0][0];

    assign {engine_table_address, engine_table_data} =
        (word_copy[0] & word_copy[1]) | (word_copy[1] & word_copy[2]) |
        (word_copy[0] & word_copy[2]);

    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : kept_copy
            wire staged  = flag_voted[k][1];
            wire writing = flag_voted[k][0];
            wire load    = staged & (~writing | engine_table_ready);

            // Ready is one cycle late, which the sequencer covers: its next
            // low word follows at least four message takes, 12 cycles, after
            // a write.
            wire ready_next   = ~table_write & ~staged & ~writing;
            wire writing_next = load | (writing & ~engine_table_ready);

            cdc_copy #(.WIDTH(3), .RESET_VALUE(3'b100)) flags (
                .clk    (clk),
                .rst    (rst),
                .d      ({ready_next, table_write, writing_next}),
                .q      (flag_q[k]),
                .peer_b (flag_q[(k + 1) % 3]),
                .peer_c (flag_q[(k + 2) % 3]),
                .voted  (flag_voted[k])
            );

            // Separate holds keep synthesis from merging the copies
            wire hold = writing & ~engine_table_ready;

            reg [60:0] word;

            always @(posedge clk or posedge rst)
                if (rst)
                    word <= 61'd0;
                else if (~hold)
                    word <= {word_address, word_data};

            assign word_copy[k] = word;
        end
    endgenerate

    // =======================================================================
    // Counter events
    // =======================================================================
    wire [13:0] missing = N[13:0] - {1'b0, close_lines};

    assign lines_missing     = close_taken ? {2'b00, missing} : 16'd0;
    assign saturations_pass1 = (pass_end & ~pass_two) ?
                               {{(CORE_WIDTH-2*LOG2N-2){1'b0}}, pass_saturations} : {CORE_WIDTH{1'b0}};
    assign saturations_pass2 = (pass_end & pass_two) ?
                               {{(CORE_WIDTH-2*LOG2N-2){1'b0}}, pass_saturations} : {CORE_WIDTH{1'b0}};
    assign saturations_pass3 = drain_written ?
                               {{(CORE_WIDTH-2*LOG2N-1){1'b0}}, drain_saturations} : {CORE_WIDTH{1'b0}};

    wire [LOG2N+1:0] lines = (pass_end ? {1'b0, pass_parity_lines} : {(LOG2N + 2){1'b0}}) +
                             (drain_written ? {1'b0, drain_parity_lines} : {(LOG2N + 2){1'b0}});

    assign parity_lines  = {{(14-LOG2N){1'b0}}, lines};
    assign corrected     = {14'd0, {1'b0, pass_secded_corrected} + {1'b0, drain_table_corrected}};
    assign uncorrectable = {14'd0, {1'b0, pass_secded_uncorrectable} + {1'b0, drain_table_error}};

endmodule

`default_nettype wire
