// ---------------------------------------------------------------------------
// mem_read_buffer.v : sdram to core buffer with word pointers
// ---------------------------------------------------------------------------
`default_nettype none

module mem_read_buffer #(
    parameter LOG2N         = 12,
    parameter ADDRESS_WIDTH = LOG2N,
    parameter CREDIT_LIMIT  = 480
) (
    // sdram domain
    input  wire             clk,
    input  wire             rst,
    output wire             hold,
    input  wire             accept,
    input  wire             flush,
    input  wire             write_valid,
    input  wire [67:0]      write_data,
    output wire             credit_next,

    // core domain
    input  wire             core_clk,
    input  wire             core_rst,
    input  wire             pair_mode,
    output wire             out_valid,
    output wire             out_sol,
    output wire [LOG2N-1:0] out_line,
    output wire [31:0]      out_data,
    output wire             out_missing,
    output wire             out_parity_error,
    input  wire             take
);

    localparam integer DEPTH = 1 << ADDRESS_WIDTH;
    localparam integer PW    = ADDRESS_WIDTH + 2;
    localparam integer N     = 1 << LOG2N;
    localparam integer LIMIT = CREDIT_LIMIT < DEPTH ? CREDIT_LIMIT : DEPTH;
    localparam integer HALF  = N / 2;

    localparam [PW-1:0] VISIT       = 32;
    localparam [PW-1:0] DEPTH_WORDS = DEPTH[PW-1:0];
    localparam [PW-1:0] LIMIT_WORDS = LIMIT[PW-1:0];

    // =======================================================================
    // Whole-crossing reset
    // =======================================================================
    wire request, acknowledge, core_request, core_acknowledge;
    wire core_peer_reset;
    wire peer_reset;
    wire core_hold;
    wire peer_holding, core_peer_holding;

    cdc_crossing_reset sdram_side (
        .clk              (clk),
        .rst              (rst),
        .peer_request     (core_request),
        .peer_acknowledge (core_acknowledge),
        .request          (request),
        .acknowledge      (acknowledge),
        .hold             (hold),
        .peer_reset_seen  (peer_reset),
        .peer_holding     (peer_holding)
    );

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

    // =======================================================================
    // Hold, registered in three copies on each side
    // =======================================================================
    // The hold is a vote of the crossing's registers and clears every
    // pointer, so it is registered before it fans out. Each side clears a
    // cycle after the hold rises and restarts a cycle after it falls.
    wire [2:0] hold_q, hold_voted;
    wire [2:0] core_hold_q, core_hold_voted;

    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : hold_copy
            cdc_copy #(.WIDTH(1), .RESET_VALUE(1'b1)) sdram_register (
                .clk    (clk),
                .rst    (rst),
                .d      (hold),
                .q      (hold_q[k]),
                .peer_b (hold_q[(k + 1) % 3]),
                .peer_c (hold_q[(k + 2) % 3]),
                .voted  (hold_voted[k])
            );

            cdc_copy #(.WIDTH(1), .RESET_VALUE(1'b1)) core_register (
                .clk    (core_clk),
                .rst    (core_rst),
                .d      (core_hold),
                .q      (core_hold_q[k]),
                .peer_b (core_hold_q[(k + 1) % 3]),
                .peer_c (core_hold_q[(k + 2) % 3]),
                .voted  (core_hold_voted[k])
            );
        end
    endgenerate

    // The RAM ports and the pointers take separate votes
    wire holding         = hold_voted[0];
    wire holding_ram     = hold_voted[1];
    wire core_holding    = core_hold_voted[0];
    wire core_fetch_hold = core_hold_voted[1];

    // =======================================================================
    // sdram side, words in and credits out
    // =======================================================================
    reg  [PW-1:0] written;
    reg  [PW-1:0] written_gray;
    reg  [PW-1:0] written_crossing;
    reg  [PW-1:0] credited;
    reg  [PW-1:0] core_fetched_gray;
    reg  [PW-1:0] fetched_crossing;
    wire [PW-1:0] fetched_gray;
    wire [PW-1:0] fetched_decoded;
    reg  [PW-1:0] fetched;

    cdc_sync #(.WIDTH(PW)) sync_fetched (
        .clk (clk),
        .rst (rst),
        .d   (fetched_crossing),
        .q   (fetched_gray)
    );

    gray_decode #(.WIDTH(PW)) decode_fetched (
        .gray   (fetched_gray),
        .binary (fetched_decoded)
    );

    // The mover gates the words it sends with its accept a few cycles ahead,
    // so the store here does not wait on the vote of its control.
    wire          store      = !holding_ram && write_valid;
    wire [PW-1:0] room       = fetched + DEPTH_WORDS - credited - VISIT;
    wire [PW-1:0] headroom   = LIMIT_WORDS - (credited + VISIT - written);
    reg           room_ok;
    reg           headroom_ok;

    // The room is judged on the pointers of a cycle before, registered. A
    // credit is never given two cycles running, so the credited count it
    // was judged on is current, and the far pointers only move on.
    // The mover's accept and flush are registered here too, in three copies
    // voted at the credit logic. A flush lasts at least two cycles, so a
    // credit given in its first cycle reaches the controller while it still
    // clears the port's credits.
    wire [1:0] control_q     [0:2];
    wire [1:0] control_voted [0:2];

    generate
        for (k = 0; k < 3; k = k + 1) begin : control_copy
            cdc_copy #(.WIDTH(2)) register (
                .clk    (clk),
                .rst    (rst),
                .d      (holding ? 2'b00 : {accept, flush}),
                .q      (control_q[k]),
                .peer_b (control_q[(k + 1) % 3]),
                .peer_c (control_q[(k + 2) % 3]),
                .voted  (control_voted[k])
            );
        end
    endgenerate

    wire          accept_held = control_voted[0][1];
    wire          flush_held  = control_voted[0][0];
    wire          flush_clear = control_voted[1][0];
    reg           credit_given;
    wire          may_credit = accept_held && !flush_held && !holding && !credit_given && room_ok
                               && headroom_ok;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            written      <= {PW{1'b0}};
            credited     <= {PW{1'b0}};
            credit_given <= 1'b0;
            fetched      <= {PW{1'b0}};
            room_ok      <= 1'b0;
            headroom_ok  <= 1'b0;
        end else if (holding) begin
            written      <= {PW{1'b0}};
            credited     <= {PW{1'b0}};
            credit_given <= 1'b0;
            fetched      <= {PW{1'b0}};
            room_ok      <= 1'b0;
            headroom_ok  <= 1'b0;
        end else begin
            room_ok      <= !room[PW-1];
            headroom_ok  <= !headroom[PW-1];
            credit_given <= may_credit;
            fetched      <= fetched_decoded;
            if (store)
                written <= written + 1'b1;
            // A flushed port forgets its credits, and so does the buffer
            if (flush_clear)
                credited <= written;
            else if (may_credit)
                credited <= credited + VISIT;
        end
    end

    // Registered by each copy of the mover, one pulse per controller copy
    assign credit_next = may_credit;

    // Written pointer for the core side, a cycle behind the words written
    // The gray word and the copy that crosses take no reset. The crossing
    // copy is held while this side holds and cleared only once the core
    // side is seen holding, so the core side never samples a clear of
    // several bits. It loads the gray word and not the pointer, which the
    // reset clears at once.
    /* verilator lint_off PROCASSINIT */
    initial written_crossing = {PW{1'b0}};
    /* verilator lint_on PROCASSINIT */

    always @(posedge clk) begin
        written_gray     <= holding ? {PW{1'b0}} : written ^ (written >> 1);
        written_crossing <= !holding     ? written_gray :
                            peer_holding ? {PW{1'b0}} : written_crossing;
    end

    // =======================================================================
    // Storage, two samples of 34 bits a word
    // =======================================================================
    wire                     fetch;
    wire [ADDRESS_WIDTH-1:0] fetch_address;
    reg  [3:0]               queued;
    reg  [2:0]               stage_valid;
    wire [67:0]              fetch_word;

    cdc_ram #(
        .WIDTH         (68),
        .ADDRESS_WIDTH (ADDRESS_WIDTH)
    ) storage (
        .write_clk     (clk),
        .write_enable  (store),
        .write_address (written[ADDRESS_WIDTH-1:0]),
        .write_data    (write_data),
        .read_clk      (core_clk),
        .read_enable   (fetch),
        .read_address  (fetch_address),
        .read_data     (fetch_word)
    );

    // =======================================================================
    // core side, fetch cursor
    // =======================================================================
    // Pass 1 and 3 lines take sample r from half r mod 2 of word r / 2.
    // Pair lines 2k and 2k + 1 take sample c from half 0 and 1 of word c, so
    // a word is done only when the second line has passed it.
    reg  [PW-1:0]    base;
    reg  [PW-1:0]    word;
    reg  [LOG2N-1:0] line;
    reg  [LOG2N-1:0] sample;
    reg  [PW-1:0]    written_seen;
    wire [PW-1:0]    written_sync_gray;
    wire [PW-1:0]    written_sync;

    cdc_sync #(.WIDTH(PW)) sync_written (
        .clk (core_clk),
        .rst (core_rst),
        .d   (written_crossing),
        .q   (written_sync_gray)
    );

    gray_decode #(.WIDTH(PW)) decode_written (
        .gray   (written_sync_gray),
        .binary (written_sync)
    );

    localparam [PW-1:0] LINE_WORDS = HALF[PW-1:0];
    localparam [PW-1:0] PAIR_WORDS = N[PW-1:0];

    wire          half       = pair_mode ? line[0] : sample[0];
    wire [PW-1:0] done_words = (pair_mode && !line[0]) ? base : word;
    wire          line_end   = &sample;

    // Whether the next word is written is decided a cycle ahead for each
    // step the cursor can take, so the fetch needs no subtraction. At the
    // end of a pair's first line the cursor goes back to the pair's first
    // word, which that line has already passed.
    wire [PW-1:0] ahead      = written_seen - word;
    wire          restart    = fetch && pair_mode && line_end && !line[0];
    wire          step       = fetch && !restart && (pair_mode || sample[0]);
    reg           one_ahead;
    reg           two_ahead;
    reg           stepped;
    reg           restarted;
    wire          available  = restarted || (stepped ? two_ahead : one_ahead);
    wire [PW-1:0] next_base  = !pair_mode ? base + LINE_WORDS : line[0] ? base + PAIR_WORDS : base;

    wire [3:0] pending = queued + {3'd0, stage_valid[0]} + {3'd0, stage_valid[1]} + {3'd0, stage_valid[2]};
    wire       pop     = take && queued != 4'd0;

    assign fetch         = !core_fetch_hold && available && pending < 4'd8;
    assign fetch_address = word[ADDRESS_WIDTH-1:0];

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            base              <= {PW{1'b0}};
            word              <= {PW{1'b0}};
            line              <= {LOG2N{1'b0}};
            sample            <= {LOG2N{1'b0}};
            written_seen      <= {PW{1'b0}};
            one_ahead         <= 1'b0;
            two_ahead         <= 1'b0;
            stepped           <= 1'b0;
            restarted         <= 1'b0;
        end else if (core_holding) begin
            base              <= {PW{1'b0}};
            word              <= {PW{1'b0}};
            line              <= {LOG2N{1'b0}};
            sample            <= {LOG2N{1'b0}};
            written_seen      <= {PW{1'b0}};
            one_ahead         <= 1'b0;
            two_ahead         <= 1'b0;
            stepped           <= 1'b0;
            restarted         <= 1'b0;
        end else begin
            written_seen      <= written_sync;
            one_ahead         <= ahead != {PW{1'b0}} && !ahead[PW-1];
            two_ahead         <= ahead > {{(PW-1){1'b0}}, 1'b1} && !ahead[PW-1];
            stepped           <= step;
            restarted         <= restart;
            if (fetch) begin
                sample <= sample + 1'b1;
                if (line_end) begin
                    line <= line + 1'b1;
                    base <= next_base;
                    word <= next_base;
                end else if (pair_mode || sample[0])
                    word <= word + 1'b1;
            end
        end
    end

    // Fetched pointer for the sdram side, held and cleared like the written
    // pointer, a cycle behind the words done
    /* verilator lint_off PROCASSINIT */
    initial fetched_crossing = {PW{1'b0}};
    /* verilator lint_on PROCASSINIT */

    always @(posedge core_clk) begin
        core_fetched_gray <= core_holding ? {PW{1'b0}} : done_words ^ (done_words >> 1);
        fetched_crossing  <= !core_holding     ? core_fetched_gray :
                             core_peer_holding ? {PW{1'b0}} : fetched_crossing;
    end

    // =======================================================================
    // core side, read pipeline and output queue
    // =======================================================================
    // The block RAM word is registered once more before the half is chosen,
    // because the RAM output arrives late in the cycle.
    // Entry {sol, line, missing, parity error, sample}
    localparam ENTRY = LOG2N + 35;

    reg  [LOG2N+1:0] tag;
    reg  [LOG2N+1:0] tag_held;
    reg  [67:0]      raw;
    reg  [ENTRY-1:0] staged;
    reg  [ENTRY-1:0] entries [0:7];
    reg  [2:0]       head;
    reg  [2:0]       tail;
    wire [33:0]      chosen = tag_held[0] ? raw[67:34] : raw[33:0];

    always @(posedge core_clk) begin
        if (fetch)
            tag <= {sample == {LOG2N{1'b0}}, line, half};
        if (stage_valid[0]) begin
            tag_held <= tag;
            raw      <= fetch_word;
        end
        if (stage_valid[1])
            staged <= {tag_held[LOG2N+1:1], chosen[33], ^chosen, chosen[31:0]};
        if (stage_valid[2])
            entries[tail] <= staged;
    end

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            stage_valid <= 3'd0;
            queued      <= 4'd0;
            head        <= 3'd0;
            tail        <= 3'd0;
        end else if (core_holding) begin
            stage_valid <= 3'd0;
            queued      <= 4'd0;
            head        <= 3'd0;
            tail        <= 3'd0;
        end else begin
            stage_valid <= {stage_valid[1:0], fetch};
            if (stage_valid[2])
                tail <= tail + 1'b1;
            queued <= queued + {3'd0, stage_valid[2]} - {3'd0, pop};
            if (pop)
                head <= head + 1'b1;
        end
    end

    wire [ENTRY-1:0] head_entry = entries[head];

    assign out_valid        = queued != 4'd0;
    assign out_sol          = head_entry[ENTRY-1];
    assign out_line         = head_entry[ENTRY-2:34];
    assign out_missing      = head_entry[33];
    assign out_parity_error = head_entry[32];
    assign out_data         = head_entry[31:0];

    // verilator lint_off UNUSED
    wire unused = &{1'b0, core_peer_reset, peer_reset, hold_voted[2], core_hold_voted[2],
                    control_voted[1][1], control_voted[2]};
    // verilator lint_on UNUSED

endmodule

`default_nettype wire
