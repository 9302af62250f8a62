// ---------------------------------------------------------------------------
// mem_write_buffer.v : core to sdram buffer with word pointers
// ---------------------------------------------------------------------------
`default_nettype none

module mem_write_buffer #(
    parameter LOG2N  = 12,
    parameter MARGIN = 16
) (
    // core domain
    input  wire        core_clk,
    input  wire        core_rst,
    input  wire        pair_mode,
    input  wire        push,
    input  wire        push_sol,
    input  wire [31:0] push_data,
    output wire        space,
    output reg         push_error,

    // sdram domain
    input  wire        clk,
    input  wire [2:0]  rst_stage,
    output wire        hold,
    output wire        out_valid,
    output wire        out_burst,
    input  wire        visit_end,
    output wire [63:0] out_data,
    output wire        out_parity_error,
    input  wire        take
);

    localparam integer N    = 1 << LOG2N;
    localparam integer PW   = LOG2N + 2;
    localparam integer HALF = N / 2;

    localparam [PW-1:0] DEPTH_WORDS  = N[PW-1:0];
    localparam [PW-1:0] LINE_WORDS   = HALF[PW-1:0];
    localparam [PW-1:0] MARGIN_WORDS = MARGIN[PW-1:0];
    localparam [PW-1:0] VISIT        = 32;

    // =======================================================================
    // sdram side local resets
    // =======================================================================
    // The crossing and hold copies take one leaf register each, unvoted, and
    // the synchronizer and the two pointer groups a voted leaf each
    wire [2:0] crossing_rst;
    wire       sync_rst, pointer_rst, queue_rst;

    /* verilator lint_off PINCONNECTEMPTY */
    rst_fanout leaf_crossing (
        .clk      (clk),
        .rst_in   (rst_stage),
        .rst_copy (crossing_rst),
        .rst      ()
    );

    rst_fanout leaf_sync (
        .clk      (clk),
        .rst_in   (rst_stage),
        .rst_copy (),
        .rst      (sync_rst)
    );

    rst_fanout leaf_pointer (
        .clk      (clk),
        .rst_in   (rst_stage),
        .rst_copy (),
        .rst      (pointer_rst)
    );

    rst_fanout leaf_queue (
        .clk      (clk),
        .rst_in   (rst_stage),
        .rst_copy (),
        .rst      (queue_rst)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // =======================================================================
    // Whole-crossing reset
    // =======================================================================
    wire request, acknowledge, core_request, core_acknowledge;
    wire core_peer_reset;
    wire peer_reset;
    wire core_hold;
    wire peer_holding, core_peer_holding;

    cdc_crossing_reset core_side (
        .clk              (core_clk),
        .rst              (core_rst),
        .peer_request     (request),
        .peer_acknowledge (acknowledge),
        .request          (core_request),
        .acknowledge      (core_acknowledge),
        .hold             (core_hold),
        .peer_reset_seen  (core_peer_reset),
        .peer_holding     (core_peer_holding)
    );

    cdc_crossing_reset #(
        .RESET_COPIES (3)
    ) sdram_side (
        .clk              (clk),
        .rst              (crossing_rst),
        .peer_request     (core_request),
        .peer_acknowledge (core_acknowledge),
        .request          (request),
        .acknowledge      (acknowledge),
        .hold             (hold),
        .peer_reset_seen  (peer_reset),
        .peer_holding     (peer_holding)
    );

    // =======================================================================
    // core side, push cursor
    // =======================================================================
    // Pass 1 puts bin 2p and 2p + 1 into halves 0 and 1 of word p. Pass 2
    // puts sample c of lines 2k and 2k + 1 into halves 0 and 1 of word c, so
    // a word is complete only when the second line has reached it.
    reg  [PW-1:0]    base;
    reg  [PW-1:0]    word;
    reg  [LOG2N-1:0] line;
    reg  [LOG2N-1:0] sample;
    reg  [PW-1:0]    filled_gray;
    reg  [PW-1:0]    filled_crossing;
    reg  [PW-1:0]    fetched_gray;
    reg  [PW-1:0]    fetched_crossing;
    reg  [PW-1:0]    fetched_limit;
    reg  [LOG2N-1:0] last_sample;
    reg              space_held;
    wire [PW-1:0]    fetched_sync_gray;
    wire [PW-1:0]    fetched_sync;

    cdc_sync #(.WIDTH(PW)) sync_fetched (
        .clk (core_clk),
        .rst (core_rst),
        .d   (fetched_crossing),
        .q   (fetched_sync_gray)
    );

    gray_decode #(.WIDTH(PW)) decode_fetched (
        .gray   (fetched_sync_gray),
        .binary (fetched_sync)
    );

    wire          half      = pair_mode ? line[0] : sample[0];
    wire [PW-1:0] filled    = (pair_mode && !line[0]) ? base : word;
    wire [PW-1:0] room      = fetched_limit - word;
    wire          line_end  = &sample;
    wire          store     = push && !core_hold && !room[PW-1];
    wire [PW-1:0] next_base = !pair_mode ? base + LINE_WORDS : line[0] ? base + DEPTH_WORDS : base;

    // Space looks MARGIN samples ahead in push order. The rest of a pair's
    // first line and the whole second line need only the words of the
    // pair before to have been fetched. It is registered, which is safe
    // because a push takes one sample of the margin.
    // The last sample looked at and the last word that fits are kept in
    // registers beside the sample and the fetched pointer, so the space
    // takes two additions after them instead of four.
    localparam [LOG2N:0] FIRST_AHEAD = MARGIN - 1;
    localparam [LOG2N:0] STEP_AHEAD  = MARGIN;
    localparam [PW-1:0]  AHEAD_WORDS = MARGIN_WORDS / 2 - 1;

    wire [LOG2N:0]   ahead_sample = {1'b0, sample} + STEP_AHEAD;
    wire [LOG2N-1:0] kept_sample  = ahead_sample[LOG2N] ? {LOG2N{1'b1}} : ahead_sample[LOG2N-1:0];
    wire [LOG2N-1:0] next_last    = line_end ? FIRST_AHEAD[LOG2N-1:0] : kept_sample;
    wire [PW-1:0]    ahead_word   = pair_mode ? base + {2'b00, last_sample} : word + AHEAD_WORDS;
    wire [PW-1:0]    margin       = fetched_limit - ahead_word;

    assign space = space_held && !core_hold;

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            base          <= {PW{1'b0}};
            word          <= {PW{1'b0}};
            line          <= {LOG2N{1'b0}};
            sample        <= {LOG2N{1'b0}};
            last_sample   <= FIRST_AHEAD[LOG2N-1:0];
            fetched_limit <= DEPTH_WORDS - 1'b1;
            space_held    <= 1'b0;
            push_error    <= 1'b0;
        end else if (core_hold) begin
            base          <= {PW{1'b0}};
            word          <= {PW{1'b0}};
            line          <= {LOG2N{1'b0}};
            sample        <= {LOG2N{1'b0}};
            last_sample   <= FIRST_AHEAD[LOG2N-1:0];
            fetched_limit <= DEPTH_WORDS - 1'b1;
            space_held    <= 1'b0;
            push_error    <= 1'b0;
        end else begin
            fetched_limit <= fetched_sync + DEPTH_WORDS - 1'b1;
            space_held    <= !margin[PW-1] || (pair_mode && line[0]);
            push_error    <= push && (room[PW-1] || push_sol != (sample == {LOG2N{1'b0}}));
            if (store) begin
                sample      <= sample + 1'b1;
                last_sample <= next_last;
                if (line_end) begin
                    line <= line + 1'b1;
                    base <= next_base;
                    word <= next_base;
                end else if (pair_mode || sample[0])
                    word <= word + 1'b1;
            end
        end
    end

    // Filled pointer for the sdram side, a cycle behind the words filled
    // The gray word and the copy that crosses take no reset. The crossing
    // copy is held while this side holds and cleared only once the sdram
    // side is seen holding, so the sdram side never samples a clear of
    // several bits. It loads the gray word and not the pointer, which the
    // reset clears at once.
    /* verilator lint_off PROCASSINIT */
    initial filled_crossing = {PW{1'b0}};
    /* verilator lint_on PROCASSINIT */

    always @(posedge core_clk) begin
        filled_gray     <= core_hold ? {PW{1'b0}} : filled ^ (filled >> 1);
        filled_crossing <= !core_hold        ? filled_gray :
                           core_peer_holding ? {PW{1'b0}} : filled_crossing;
    end

    // =======================================================================
    // Storage, one RAM per half, even parity in bit 32
    // =======================================================================
    wire [32:0] stored = {^push_data, push_data};
    wire        fetch;
    reg  [PW-1:0] fetched;
    wire [32:0] half_a;
    wire [32:0] half_b;

    // Each half is kept in slices four bits wide and a whole buffer deep,
    // which map onto single block RAMs without a cascade multiplexer after
    // their outputs. The sdram side reads at 125 MHz straight from them.
    // Each RAM reads from its own copy of the fetch pointer, because one
    // register cannot reach eighteen RAMs spread over the die in a cycle.
    // A copy loads the pointer's successor, kept in a register, on each fetch
    // and clears with the pointer, so no logic lies after the long routes
    // but the fetch and the hold vote. An upset copy misreads at most one
    // word, since the next fetch reloads it.
    localparam SLICES = 9;

    reg  [LOG2N-1:0] fetched_after;
    wire             address_clear;

    wire [4*SLICES-1:0] stored_wide = {{(4*SLICES-33){1'b0}}, stored};
    wire [4*SLICES-1:0] read_a;
    wire [4*SLICES-1:0] read_b;

    genvar slice;
    generate
        for (slice = 0; slice < SLICES; slice = slice + 1) begin : storage
            wire [LOG2N-1:0] address_0, address_1;

            mem_address_copy #(.WIDTH(LOG2N)) fetch_address_0 (
                .clk   (clk),
                .clear (address_clear),
                .load  (fetch),
                .d     (fetched_after),
                .q     (address_0)
            );

            mem_address_copy #(.WIDTH(LOG2N)) fetch_address_1 (
                .clk   (clk),
                .clear (address_clear),
                .load  (fetch),
                .d     (fetched_after),
                .q     (address_1)
            );

            cdc_ram #(
                .WIDTH         (4),
                .ADDRESS_WIDTH (LOG2N)
            ) half_0 (
                .write_clk     (core_clk),
                .write_enable  (store && !half),
                .write_address (word[LOG2N-1:0]),
                .write_data    (stored_wide[4*slice +: 4]),
                .read_clk      (clk),
                .read_enable   (fetch),
                .read_address  (address_0),
                .read_data     (read_a[4*slice +: 4])
            );

            cdc_ram #(
                .WIDTH         (4),
                .ADDRESS_WIDTH (LOG2N)
            ) half_1 (
                .write_clk     (core_clk),
                .write_enable  (store && half),
                .write_address (word[LOG2N-1:0]),
                .write_data    (stored_wide[4*slice +: 4]),
                .read_clk      (clk),
                .read_enable   (fetch),
                .read_address  (address_1),
                .read_data     (read_b[4*slice +: 4])
            );
        end
    endgenerate

    assign half_a = read_a[32:0];
    assign half_b = read_b[32:0];

    // =======================================================================
    // sdram side, fetch into a short queue
    // =======================================================================
    wire [PW-1:0] filled_sync_gray;
    wire [PW-1:0] filled_sync;
    reg  [PW-1:0] filled_seen;

    cdc_sync #(.WIDTH(PW)) sync_filled (
        .clk (clk),
        .rst (sync_rst),
        .d   (filled_crossing),
        .q   (filled_sync_gray)
    );

    gray_decode #(.WIDTH(PW)) decode_filled (
        .gray   (filled_sync_gray),
        .binary (filled_sync)
    );

    reg  [3:0]  queued;
    reg  [3:0]  pending;
    reg  [2:0]  stage_valid;
    reg  [65:0] raw;
    reg  [64:0] staged;
    reg  [64:0] entries [0:7];
    reg  [2:0]  head;
    reg  [2:0]  tail;

    // Whether a word is there is decided a cycle ahead for both outcomes of
    // this cycle's fetch, so the fetch needs no subtraction. It uses the
    // filled pointer of a cycle before, which can only hold a word back.
    wire [PW-1:0] ahead      = filled_seen - fetched;
    reg           one_ahead;
    reg           two_ahead;
    reg           fetched_last;
    wire          available  = fetched_last ? two_ahead : one_ahead;
    wire          pop       = take && queued != 4'd0;
    wire [PW-1:0] ready     = ahead + {{(PW-4){1'b0}}, pending} - VISIT - {{(PW-1){1'b0}}, visit_end};
    reg           burst;

    // The queue count and the count of words fetched and not yet taken
    // (pending) are formed for both outcomes before the take is known,
    // because the take comes late from the vote of the flush. The take then
    // only selects.
    wire [3:0]    queued_kept    = queued + {3'd0, stage_valid[2]};
    wire [3:0]    queued_popped  = queued_kept - 4'd1;
    wire [3:0]    pending_kept   = pending + {3'd0, fetch};
    wire [3:0]    pending_popped = pending_kept - 4'd1;

    // The hold is a vote of the crossing's registers and clears every
    // pointer, so it is registered in three copies before it fans out. This
    // side clears a cycle after the hold rises and restarts a cycle after it
    // falls.
    wire [2:0] hold_q, hold_voted;

    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : hold_copy
            cdc_copy #(.WIDTH(1), .RESET_VALUE(1'b1)) sdram_register (
                .clk    (clk),
                .rst    (crossing_rst[k]),
                .d      (hold),
                .q      (hold_q[k]),
                .peer_b (hold_q[(k + 1) % 3]),
                .peer_c (hold_q[(k + 2) % 3]),
                .voted  (hold_voted[k])
            );
        end
    endgenerate

    // The pointers, the fetch and the address copies take separate votes
    wire holding    = hold_voted[0];
    wire fetch_hold = hold_voted[1];

    // Both successors and their gray words are formed before the fetch is
    // known, which then only selects, because the fetch reaches every RAM
    // and copy late
    wire [PW-1:0]    fetched_plus = fetched + {{(PW-1){1'b0}}, 1'b1};
    wire [PW-1:0]    fetched_next = fetch ? fetched_plus : fetched;
    wire [PW-1:0]    gray_plus    = fetched_plus ^ (fetched_plus >> 1);
    wire [PW-1:0]    gray_kept    = fetched ^ (fetched >> 1);
    wire [LOG2N-1:0] fetched_one  = fetched[LOG2N-1:0] + 1'b1;
    wire [LOG2N-1:0] fetched_two  = fetched[LOG2N-1:0] + {{(LOG2N-2){1'b0}}, 2'd2};

    assign address_clear = hold_voted[2];

    assign fetch = !fetch_hold && available && pending < 4'd8;

    // The block RAM words are registered once more before the parity check
    always @(posedge clk) begin
        if (stage_valid[0])
            raw <= {half_b, half_a};
        if (stage_valid[1])
            staged <= {(^raw[65:33]) | (^raw[32:0]), raw[64:33], raw[31:0]};
        if (stage_valid[2])
            entries[tail] <= staged;
    end

    always @(posedge clk or posedge pointer_rst) begin
        if (pointer_rst) begin
            filled_seen   <= {PW{1'b0}};
            fetched       <= {PW{1'b0}};
            fetched_after <= {{(LOG2N-1){1'b0}}, 1'b1};
        end else if (holding) begin
            filled_seen   <= {PW{1'b0}};
            fetched       <= {PW{1'b0}};
            fetched_after <= {{(LOG2N-1){1'b0}}, 1'b1};
        end else begin
            filled_seen   <= filled_sync;
            fetched       <= fetched_next;
            fetched_after <= fetch ? fetched_two : fetched_one;
        end
    end

    // Fetched pointer for the core side, held and cleared like the filled
    // pointer. Its gray word is formed from the next pointer, so it is
    // current with the pointer.
    /* verilator lint_off PROCASSINIT */
    initial fetched_crossing = {PW{1'b0}};
    /* verilator lint_on PROCASSINIT */

    always @(posedge clk) begin
        fetched_gray     <= fetch ? gray_plus : gray_kept;
        fetched_crossing <= !holding     ? fetched_gray :
                            peer_holding ? {PW{1'b0}} : fetched_crossing;
    end

    always @(posedge clk or posedge queue_rst) begin
        if (queue_rst) begin
            one_ahead    <= 1'b0;
            two_ahead    <= 1'b0;
            fetched_last <= 1'b0;
            burst        <= 1'b0;
            stage_valid  <= 3'd0;
            queued       <= 4'd0;
            pending      <= 4'd0;
            head         <= 3'd0;
            tail         <= 3'd0;
        end else if (holding) begin
            one_ahead    <= 1'b0;
            two_ahead    <= 1'b0;
            fetched_last <= 1'b0;
            burst        <= 1'b0;
            stage_valid  <= 3'd0;
            queued       <= 4'd0;
            pending      <= 4'd0;
            head         <= 3'd0;
            tail         <= 3'd0;
        end else begin
            burst        <= !ready[PW-1];
            one_ahead    <= ahead != {PW{1'b0}} && !ahead[PW-1];
            two_ahead    <= ahead > {{(PW-1){1'b0}}, 1'b1} && !ahead[PW-1];
            fetched_last <= fetch;
            stage_valid  <= {stage_valid[1:0], fetch};
            if (stage_valid[2])
                tail <= tail + 1'b1;
            queued  <= pop ? queued_popped : queued_kept;
            pending <= pop ? pending_popped : pending_kept;
            if (pop)
                head <= head + 1'b1;
        end
    end

    wire [64:0] head_entry = entries[head];

    assign out_valid        = queued != 4'd0;
    // Registered. In the last word of a visit it asks for one word more,
    // because that word may be taken in the cycle it is judged.
    assign out_burst        = burst;
    assign out_data         = head_entry[63:0];
    assign out_parity_error = head_entry[64];

    // verilator lint_off UNUSED
    wire unused = &{1'b0, core_peer_reset, peer_reset, read_a[4*SLICES-1:33],
                    read_b[4*SLICES-1:33]};
    // verilator lint_on UNUSED

endmodule

`default_nettype wire
